Survivors in the lane's modules
===============================

Six mutants of the sign-off draws of commit 06c7058 sit in the lane's modules and were
neither caught nor proved (``09_mutants_at_two_correlators.rst``): the lane's 100, 101
and 104 and the top's 11, 93 and 94. The draw is keyed on the RTL text, which is frozen,
so the numbers hold. Each one was read in the mutated netlist of its level
(``mutants/mutated.v`` of the sign-off run) and followed through the RTL to the ports.
One is now caught. The other five change state that the estimator's own link messages
never carry to a port, and no proof at the top's ports was attempted.

A check for the chained sweep on lane 0
---------------------------------------

The top's mutant 11 inverts the case match of ``OP_RESIDUAL`` for
``u_lane0.u_link_rx.residual_chained``. The register then takes bit 11 of every other
header, which is 0 in every header that the estimator sends before a residual sweep, so
lane 0 sweeps a chained tap at the lower group's delay. The earlier record said no case
sends such a sweep. The pursuit case does: at two correlators the recompute after chain
0's second tap chains delay 10 with delay 60::

    pursuit: N = 2, recompute after tap 2, chain 0: sweep 1: d10 r0 + d60 r0

The chained tap is 43 dB below the first, so the wrong residual leaves the third pass's
peak, the taps (which come from the projection) and the last recompute's exponent
unchanged, and the run passed. Only the exponent during the third pass moves, from 8 to
7, which the model shows when its chained term is taken at the lower delay.

The generator now writes every lane's exponent during each pass of the pursuit case at
two, three and four correlators (``tests/cases/pursuit/pass_exponents.hex``), and the
pursuit run reads all four lanes' ``STATUS`` once in each pass. It finds a pass as the
first time that the top's sequencer is busy once the estimator's taps found have held
for 40,000 cycles. The residual sweeps of an iteration end well inside that, and a pass
takes 262,144 cycles. The run adds 26 checks and no core cycles. On the netlist that
sign-off mutates, built with the new testbench under Verilator::

    $ bench +test=pursuit +signoff_mutant=11
    BENCH FAIL: lane 0 block exponent 7 during pass 3, model case has 8 (t=590015000)
    bench: 121 checks, 1 failures, 1351311 core cycles

The same binary without a mutant passes with 121 checks, as do the RTL's pursuit run and
the reacquire run, which also acquires the pursuit case (213 checks). The top's sign-off
mutant check with the new testbench (``signoff run signoff/griffin_ec.toml --only
bench,mutants -j 4``, commit 17be189) then catches 29 of the 30 general mutants, 11
among them with the same line, against 28 before::

    PASS  bench        12 of 12 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 1340 s
            note: survivor 12 (all): rtl/est/ec_est_shift.sv:38: bit 0 of a constant inverted ...
            note: survivor 93 (control): rtl/lane/ec_lane_taps.sv:40: '~rst_n' stuck at 0, ...
            note: survivor 94 (control): rtl/lane/ec_lane_link_rx.sv:138: the case match for 'OP_GRAM: begin' stuck at 1 ...
            note: survivor 105 (control): rtl/est/ec_est_control.sv:1183: the case match for 'S_RESIDUAL_SCAN: begin' stuck at 1, ...

=====================  =================  =================
top draw               before (06c7058)   after (17be189)
=====================  =================  =================
general (30)           28 (11, 12)        29 (12)
control (20)           17 (93, 94, 105)   17 (93, 94, 105)
=====================  =================  =================

The partitions' checks with the same testbench (``signoff run signoff/LEVEL.toml --only
bench,mutants -j 4``) keep their draws and survivors: the lane 30 of 30 and 17 of 20
(100, 101 and 104 survive), the estimator 27 of 30 and 19 of 20 (13, 23, 24 and 105).

Survivors that stay open
------------------------

Each of the other five changes an internal state that the estimator's message order
hides. Each differs from the original at its own module's ports (the equivalence checker
in ``09_mutants_at_two_correlators.rst``), and by the readings below a lane input that the
estimator never sends shows it at the lane's ports too, so the level whose ports bound
them is the top. No proof at the top was attempted.

===== ============================================ ============================================
draw  change                                       why no port shows it
===== ============================================ ============================================
lane  ``tap_write`` of the link receiver high in   Every cycle rewrites the last TAP_WRITE's
100   every cycle out of reset                     entry with that message's own fields, which
                                                   is a no-op once the message ends, and entry
                                                   7 is never sent. After a core reset it
                                                   writes the retained entry into the emptied
                                                   shadow bank, but the next commit to the lane
                                                   comes only after a LOAD_TAPS or acquisition,
                                                   which writes all 28 entries first.
lane  the DONE that answers a commit is sent with  The estimator takes the first DONE, and the
101   the regressor's length, 2 + taps words       extra ones end within 18 cycles, before the
                                                   chain's next capture (35 cycles at least).
                                                   They can mark the lane's reply early only
                                                   for a command on that chain that starts
                                                   right after its update, and that wait also
                                                   needs the sequencer's end. A scratch copy of
                                                   the correlation run that writes START_PASS
                                                   while a 16-tap chain is tracked alone
                                                   printed the same log with and without the
                                                   mutant, the measured pass included.
lane  ``view0_history`` of reference 2 sees the    At a commit whose new bank has reference 2's
104   shadow entry valid in the commit cycle       entry 0 invalid with a stale delay of 2 or
                                                   more, the history macro makes one more read.
                                                   Its word meets a zero coefficient, and it
                                                   reaches the regressor buffer only in a
                                                   capture window that opens within a sample of
                                                   the commit, which the estimator never sends.
top   ``~rst_n`` left out of the clock enable of   Entry 17 of lane 1's shadow bank keeps its
93    lane 1's shadow entry 17                     value through a core reset. Only a commit
                                                   shows the shadow bank, and every commit
                                                   after a reset follows a write of all 28
                                                   entries, because the reset clears the
                                                   estimator's taps and tracking needs taps
                                                   that only LOAD_TAPS or an acquisition gives.
top   lane 0 stores ``gram_ref`` from every        Residual and TAP_WRITE payload words
94    payload word, not only from GRAM messages    overwrite the Gram sweep's references, but
                                                   every Gram sweep follows its own GRAM
                                                   message, which writes the references of its
                                                   active slots, and inactive slots are
                                                   disabled.
===== ============================================ ============================================

Mutants 93 and 100 are the reset and strobe changes that a reset test would be expected
to reach. The resets run already resets the core three times in live traffic with taps
loaded, and sends a request and a sample in the first cycle after each reset. Mutant 93
then leaves lane 1's entry 17 valid in the emptied shadow bank, and mutant 100 would do
the same for an entry that an RLS update wrote just before the reset. The estimator's
next commit to that lane always follows a write of the whole bank, so no further reset
case can show either one, and none was added. The resets run on a scratch copy of the RTL
with mutant 93 applied by hand (``tools/mutant_equiv/shadow_entry_reset.patch``) and a
print of lane 1's entry 17 shows it::

    probe: cycle 16309 lane 1 reset 0, shadow entry 17 valid 1, active 1
    probe: cycle 21166 lane 1 reset 1, shadow entry 17 valid 1, active 0
    probe: cycle 35748 lane 1 writes shadow entry 17 valid 1
    probe: cycle 35801 lane 1 commit, shadow entry 17 valid 1

The entry stays valid through the run's three core resets, where the original clears it,
and the first commit after them comes 53 cycles after LOAD_TAPS has written the entry
again. The run passes.

Run times
---------

Only the pursuit run changed, and its core cycles did not. Its wall time was taken with
``tests/bench/run.sh`` builds of the testbench before (commit 58608ea) and after the
change, one run at a time and alternating, on a shared machine whose load average stayed
between 7 and 13 (no idle spell came in the time), so the shortest runs are the guide:

=====================  ===========  ============================  ============================
run                    core cycles  before, six runs (s)          after, six runs (s)
=====================  ===========  ============================  ============================
pursuit                1,351,311    14.8 shortest, 16.6 to 21.6   14.5 shortest, 16.5 to 22.3
=====================  ===========  ============================  ============================

The run polls the estimator's ``STATUS`` as before and adds one read of the top's
``STATUS`` and four lane reads in each of the five passes. In the top's sign-off bench
above, four runs at a time under load, the pursuit run took 26.0 s and all eight runs
50 s, against the 43 s that the README gives.

What was not run
----------------

- No equivalence proof of the five open mutants. Each differs at its own module's ports
  and at the lane's (``tap_write``, ``le_data``, a history macro's ``ce_in``,
  ``shadow_delay`` and ``gram_ref`` in ``09_mutants_at_two_correlators.rst``), and the
  reasons above rest on the estimator's message order, which only a proof of the whole
  top could take in.
- The reasons in the table are readings of the RTL and of the mutated netlists. Only
  mutants 93 and 101 were also simulated on scratch copies, and those copies are not
  committed.
- The pursuit run's wall time was not taken on an idle machine.
