Mutants at two correlators
==========================

With ``NUM_CORRELATORS`` set to 2, a correlation pass takes 262,271 cycles instead of
131,214, and the bench run ``+test=shift`` no longer did what ``08_shifter_clamp_test.rst``
built it for. Its four-tap pursuit needed two residual sweeps for the three taps at delay 0,
the first sweep's rounding left the residual at 1 LSB, and the later picks no longer tied,
so the case could not be generated for two correlators. The run also hit its watchdog at
900,000 cycles, four passes taking about 1,050,000.

A three-tap case
----------------

Four passes cost 14 s of simulation at two correlators, so the case now reaches the clamp
with three atoms and three passes. Each chain hears reference 0 at delay 0. After the first
tap the residual is exactly zero and the pursuit takes candidates 1 and 2 by the tie rule.
Reference 0 is noise in the first half of the period (6,000 rms), reference 1 a sign
sequence of 520 in the second half with 0.2% of reference 0 added, and reference 2 is 59
times reference 1 plus 0.5% of reference 0, a tone that sets the Schur complement to 2, and
an imaginary part of 1 LSB on 40 samples of the second half. Its weights on the first two
atoms are then near full scale and nearly real, and the one imaginary rank-one term above
the diagonal is -10, which the shift of -25 takes to -335,544,320, inside 32 bits. The
generator prints::

    shift: tone amplitude 1+27j, bordering of reference 2 with Schur complement 2, column shift -20, rank-one shift -25, imaginary term above the diagonal [-10]

Two taps at one delay fit one residual sweep at two correlators as at four, so the
generator now checks the picks at both counts. An inverted sign compare at any of bits 23
to 50 of the count clamps that term, and in the model it changes 14 of the 24 tap values.

Reference 3 is j times reference 0, so the first pass also ties candidates 0 and 3 on
every chain. On chain 3 the real parts of the two correlations differ in bit 5 of their
low byte's square, so an error there breaks the tie the other way (the top's mutant 28 at
four and two correlators).

After the acquisition the run adds three short checks, each for a survivor of the first
draws at two correlators. It refuses a ``LOAD_TAPS`` with eight slots on reference 2,
whose count the estimator's mutant 96 kept at zero. It loads three taps on every reference
with delay 1 in the third entry, which the lane's mutant 28 no longer recognized as delay
1. It then starts a pass on chains 1 and 2 after a load that ended on chain 3, and checks
that the sequencer goes busy for the capture, idle, and busy again for the pass: with the
estimator's mutant 91 the capture wait kept chain 3 in its mask and never ended. The shift
watchdog is 600,000 cycles, which the bench stretches to about 1,200,000 at two
correlators.

=======================================  ======================  ============================
figure                                   before                  after
=======================================  ======================  ============================
``+test=shift`` at two correlators       no case (picks differ)  BENCH PASS, 117 checks
passes and core cycles                   4, about 1,050,000      3, 837,877
run time in the sign-off bench           n/a                     10.3 s idle, 12.8 s loaded
mutants 3 and 21 applied by hand         n/a                     fail ``shift``, 18 failures each
mutant 91 applied by hand                n/a                     fails ``shift``
=======================================  ======================  ============================

The hand-applied shifter mutants change only ``u_matrix.u_shift_im``, through a parameter
on a scratch copy of the RTL. Both fail with every chain's taps off by 75,384 to 107,061
LSB::

    bench: chain 2 largest tap error 107061 LSB (tolerance 0)
    bench: 99 checks, 18 failures, 817205 core cycles

Draws at two correlators
------------------------

Each level ran ``signoff run ... --only bench,mutants`` at two correlators, twice. The
first runs had the RTL before the tracking change and the first form of the three-tap
case. The second runs have the RTL as frozen at two correlators (commit 06c7058, with
tracking during commands) and the run as it stands. The tracking change renumbered the
estimator's draw from mutant 21 on (21 is now 22, 22 is 23, 23 is 24, 91 is 92, 96 is 99,
102 is 105). The figures at four correlators are those of the README's ``make signoff``.

=============  ============  ==================  ==================  ============================
level          draw          four correlators    two, first runs     two, frozen RTL
=============  ============  ==================  ==================  ============================
ec_estimator   general (30)  27                  27                  27 (13, 23, 24 survive)
ec_estimator   control (20)  18                  17                  19 (105 survives)
ec_lane        general (30)  29                  29                  30
ec_lane        control (20)  17                  17                  17 (100, 101, 104 survive)
griffin_ec     general (30)  28                  27                  28 (11, 12 survive)
griffin_ec     control (20)  17                  17                  17 (93, 94, 105 survive)
=============  ============  ==================  ==================  ============================

The right-hand column is from runs with the shift run's last check, the pass on chains 1
and 2, which came after the RTL freeze. The ``make signoff`` run of commit 06c7058, without
that check, caught 18 of the estimator's 20 control mutants (92 survived as well) and the
same counts elsewhere. The bars are 26 and 14, and every draw passes them::

    PASS  mutants      2 of 2 items passed, 901 s
            note: survivor 13 (all): rtl/est/ec_est_control.sv:604: u_control.rx_word_valid[0] stuck at 1 in 'rx_word_valid[track_chain]', ...
            note: survivor 23 (all): rtl/est/ec_est_control.sv:1139: the value after 'if (active == '0 || taps_now + 5'd1 >= command_max_taps) begin' stuck at 0 ...
            note: survivor 24 (all): rtl/est/ec_est_matrix.sv:1008: u_matrix.scaled_im[26] stuck at 0 in 'scaled_im < -52'sh80000000', ...
            note: survivor 105 (control): rtl/est/ec_est_control.sv:686: g_gram[0].u_gram.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_control.scan_slot

Of the first runs' survivors, ``+test=shift`` now catches the estimator's 91 and 96 (92 and
99 in the frozen draw), the lane's 28 and the top's 28. It is also the first run to fail for
the shifter's mutants 3 and 22, which only its bordering reaches.

Equivalence of the survivors
----------------------------

The survivors went to ``tools/mutant_equiv/``, which proves a hand-written patch of one
module against the original with the equivalence checker (``prove.sh``), and where the
checker found no relation between the registers, to a miter of both copies under
property-directed reachability (``tests/unit/est/mutant_miter.sh``). Both scripts were
first seen to fail on the estimator's mutant 3, which does change the shifter's outputs:
the equivalence checker found a difference at ``over32`` (its log is in
``tools/mutant_equiv/README.rst``), and the miter ended with::

    SBY  3:00:15 [prove] DONE (FAIL, rc=2)

================  ===========================================  ======================================================
mutant            change                                       outcome
================  ===========================================  ======================================================
estimator 24      ``scaled_im[26]`` stuck at 0 in the compare  equivalent: ec_est_matrix proved equal to its original
(23 before)       with -2^31 of ``scaled_over``                in both proofs, about 10 s each
estimator 23      ``residual_left`` cleared in the stopping    not settled: the checker found no relation (1,515 s
(22 before)       branch of ``S_RESIDUAL_START``               before the tracking change, 1,397 s after, and 1,355 s
                                                               in mode ``reset``, whose search also found no run in
                                                               which the designs part), the miter had no answer in
                                                               3,600 s
estimator 13      ``rx_word_valid[0]`` stuck at 1 in           not settled: ec_est_control differs at ``vec_data``
                  ``vec_write``                                when a lane sends a regressor header while its word
                                                               count is not zero
estimator 105     lost reset of ``scan_slot``                  not settled: differs at ``result_index``, in the read
(102 before)                                                   ahead of a residual sweep's last word, whose data is
                                                               not used
top 12            sign-bit count of bit 27 is 22 in            equivalent by the miter on the shifter with its
                  ``u_shift_im``                               48-bit output open (2.5 s); the checker found no
                                                               relation
top 105           ``scan_delay`` updated in every state        not settled: the checker found no relation in 2,704 s,
                                                               the miter had no answer in 3,600 s
top 11, 93, 94,   header, reset and strobe changes in the      not settled: each module differs at its own ports
lane 100, 101,    lane's link receiver, tap bank, sweep        (``residual_chained``, ``shadow_delay``, ``gram_ref``,
104               engine and canceller                         ``tap_write``, ``le_data``, a history macro's
                                                               ``ce_in``)
================  ===========================================  ======================================================

The first three rows are the changes that ``08_shifter_clamp_test.rst`` held by reading.
Only the compare of bit 26 is proved. The clear of ``residual_left`` is a no-op only if the
word is zero whenever a recompute starts, which the module's ports do not guarantee: the
support words are inputs there, so a split group's second scan could miss and leave the
word set. By reading, mutant 13 writes in the cycle of a regressor header from lane 0, and
puts the header bits into the vector slot that the previous message's word count names.
The payload that follows overwrites that slot when it is in use.

What is still open
------------------

- The bench runs take 42 to 51 s together at two correlators, over the 40 s that sign-off
  asks for. ``+test=shift`` takes 837,877 cycles (10.3 s on an idle host), nearly all of it
  three correlation passes, the least that a bordering with an off-diagonal rank-one term
  needs. ``+test=pursuit`` takes 1,351,311 cycles and ``+test=track_during_acq`` was added.
- The estimator's mutants 13, 23 and 105, the top's 11, 93, 94 and 105 and the lane's 100,
  101 and 104 are neither caught nor proved. The top's 11 needs a chained residual sweep on
  lane 0 at two correlators, which no case sends.
- The hand-applied mutants were built on scratch copies of the RTL, the shifter's through a
  parameter and mutant 91 through its patch in ``tools/mutant_equiv/``, not from sign-off's
  own netlist of the mutant. Each patch restates a netlist-level change in RTL, read off
  sign-off's mutated netlist where the text was not plain.
- The equivalence checker starts from two cycles of reset with any power-up state. The
  miter starts every register at zero, so its proof of the top's mutant 12 covers that
  start only.
- The tracking change replaced five of the estimator's 55 drawn and redrawn mutants with
  five in the new tracking logic. The lane's and the top's draws are the same in both runs.
