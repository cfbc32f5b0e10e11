Release 1.5: two bench gaps and the port register clocks
========================================================

Release 1.5 adds the two tests that release 1.4's bench lacked, balances the top's port
register clocks in the timing ECO, and lays out the top again. The lane and the estimator
are release 1.4's. ``REVISION`` reads 0x0000_1500.

Two faults that no test saw
---------------------------

Each of these one-line changes to the release 1.4 RTL passed every step of CI:

================================ ===================================================== ==============================
change                           why no test saw it                                    test now
================================ ===================================================== ==============================
``ec_top_regs``: ``CORE_RESETS`` the resets run compared the register under a mask of bench ``resets``: the word
reads ``{24'd1, core_resets}``   0xFF                                                  whole, count modulo 256 in
                                                                                       [7:0], 0 above
``ec_est_control``: the energy   every reference but the last one was judged below     bench ``track_change``
sum takes ``!energy_valid[3]``   ``ENERGY_FLOOR`` and forgot nothing; no run changed
                                 the echo while tracking with the floor below every
                                 reference
================================ ===================================================== ==============================

The second fault was run in the sign-off list's ``tracking`` and in ``muted_tracking``,
``narrowband_tracking``, ``track_during_acq`` and ``tone_band`` on a copy of the RTL: all
passed. A probe in the controller showed why: with the fault the energy sum collects the
squarer's output in the idle cycles after the regressor words, so the last reference
judged is above the floor with a sum of about 1.5e8 and every other reference below it.
Those references' P entries are then never scaled by lambda^-1/2, which acts like
``LAMBDA`` 1: the taps still converge on a fixed echo, and the ceiling still bounds P, so
the existing checks pass.

``track_change`` (in the sign-off list, about 4 s) tracks chains 0 and 1, four taps each,
one on every reference, at ``LAMBDA`` 0xF000 (1/16 forgotten an update) with uniform
samples of 8,000 and noise of 3 LSB:

1. 24 updates on the first echo, then a step of 2,000 to 2,600 LSB in every tap. With
   ``ENERGY_FLOOR`` 0x10000 the taps must lie within 24 LSB of the new echo after 128
   updates.
2. ``ENERGY_FLOOR`` 0xFFFF_FFFF, above every reference's energy, and a step back. After
   64 updates the taps must still lie more than 500 LSB from the first echo, because
   nothing is forgotten.

Seeds 1 to 5 gave 3 to 5 LSB in step 1 and 718 to 817 LSB in step 2 on the release 1.5
RTL. The faulty copy gave 633 LSB in step 1 and failed. The second step fails on an
estimator that forgets while every reference lies below the floor.

``make bench-faults`` makes both faults by sed (``core_resets_bits``, ``energy_valid``)
beside the four earlier ones. On the files of commit d7418fc all six copies failed as
they must::

   faults: core_resets_bits: resets failed, as it must: BENCH FAIL: CORE_RESETS reads 00000101, bits [31:8] are not 0 (t=16583000)
   faults: energy_valid: track_change failed, as it must: BENCH FAIL: the taps lie 633 LSB from the echo 128 updates after its step, more than 24 (t=107587000)
   faults: 6 of 6 faulty copies failed as they must

Port register clocks
--------------------

Release 1.4's port registers lay at 631.8 to 699.0 ps at SS, up to 36.1 ps from their mean
against the specification's 30 ps. The tree builder had balanced them on placement's wire
estimate, which read the same registers at 704.6 to 724.2 ps, 20 ps apart. On the
extracted layout the branch into the west of the strip (``clknet_13_1__f`` and then
``clknet_14_0__f`` or ``clknet_14_1__f`` ahead of the leaves) is a buffer level deeper than
the one into its middle (``clknet_11_2__f``), and its leaf inputs were clocked 50 to 59 ps
later (580 against 631 to 640 ps). ``clknet_14_0__f`` also drives snapshot macro 0's clock
gate and a spare flop's leaf buffer, so its leaves were 9 ps later than those of
``clknet_14_1__f``.

The timing ECO (``flow/eco_timing.tcl``) now measures the port registers on the extracted
layout before its repair. While any lies more than ``port_register_distance`` (20 ps) from
their mean, it takes the latest one as the mark and puts BUFx4 buffers ahead of every tree
buffer whose port registers begin more than 40 ps before it, as many as bring their mean
nearest to 20 ps before the mark (33 ps a buffer in the first round, then what the last
round's buffers gave), routes the new nets and extracts again, for at most three rounds.
It reports each round in ``reports/port_balance.rpt``. Run on release 1.4's routed top
(commit e750a88 rebuilt in a separate folder)::

   round 1: 388 port registers on 27 tree buffers at 631.8 to 699.0 ps, mean 662.9 ps, largest distance 36.1 ps
   round 2: 388 port registers on 27 tree buffers at 663.9 to 699.0 ps, mean 682.8 ps, largest distance 18.8 ps
   round 2: one buffer added 32.5 ps on average
   18 buffers added

with setup at +157.5 ps and hold at +25.8 / +10.2 ps after the ECO's repair. An earlier
form of the rule, which aimed at a 20 ps range instead of a distance from the mean, took 76
buffers in three rounds to reach 11.0 ps and cost 67 ps of setup, and its next form did not
converge on the release 1.5 top (33 ps range after three rounds), because every round moved
the latest register by 3 ps.

The release 1.5 top
-------------------

``REVISION`` 0x15 changes the top's netlist, so the top was synthesized and laid out again.
Its first layout (commit 15c308f) read the port registers at 665.8 to 705.8 ps, 20.5 ps
from their mean, so the balance added no buffer. Its figures were recorded and a release
run of that commit began: both partitions passed sign-off with ``--release``, every
project check that had ended passed but one, and the run was stopped, because the spare
report failed::

   spare_report: FAIL dense registers beyond 40 um of a bank centre: 4 (u_sequencer.word_data[7]$_DFF_P_ 46.63 um, u_sequencer.word_data[8]$_DFF_P_ 46.36 um, u_sequencer.word_data[6]$_DFF_P_ 41.88 um, u_sequencer.bc_pos[4]$_DFF_P_ 41.44 um)

The spare stage chooses its banks on a plain rough placement, and the placement stage's
timing-driven placement then took these sequencer registers from the channel at x = 215 um
to the one at x = 131 um (``u_sequencer.word_data[8]`` from 214.7, 88.6 um to 131.1,
84.5 um). A smaller dense radius (25 um in place of 30) did not help (43.28 um). The spare
stage now places timing-driven where the level asks for it
(``spare_placement_timing_driven``), and the top does: ``make spare-report`` then gives
37.99 um largest and 32.40 um dense (bounds 80 and 40 um). The lane's and the estimator's
spare databases came out byte for byte the same, so their layouts are release 1.4's.

The timing ECO's measurement of this top::

   round 1: 388 port registers on 27 tree buffers at 669.6 to 696.0 ps, mean 680.4 ps, largest distance 15.6 ps
   0 buffers added

and the project's clock check read the same in both revisions (15.6 ps). Five spare flops
lie more than 20 um from every flop of their clock and hang on leaf buffers of their own;
the farthest, ``spare_002_flop``, 92.5 um away, is clocked at 770.6 ps at SS, 83.6 ps after
the mean ``clk_core`` arrival at the top's flops (687.0 ps).

Flow figures of the top (pass 10 in the table):

================= ============ ================ ============ ==========
level             stage        setup slow/fast  hold         cell um2
================= ============ ================ ============ ==========
``griffin_ec``    global route -88.3/+310.1     -38.4/-38.2  1,705.9
``griffin_ec``    route        +138.2/+386.0    +25.0/+2.1   1,773.8
``griffin_ec``    timing ECO   +138.2/+386.0    +30.4/+10.2  1,780.2
ECO revision      ECO revision +76.7/+263.2     +30.4/+10.2  1,782.3
================= ============ ================ ============ ==========

The ECO revision adds 29 cells and moves none (allowance 307).

The figures of ``runs/signoff.csv`` were recorded by one sign-off run a revision with
``--record`` and the checks that give them (size, placement, routing, power, slack,
constrained and exceptions, and frozen and goals for the ECO revision) on the layouts of
commit 1a5a56f: setup +150.9 ps (base) and +78.3 ps (ECO revision), hold +6.0 and
+6.1 ps, ``eco_cells_changed`` 29. A run limited so counts the top's own cells alone in
``power_mw``, so the two top rows were set to the whole block: 20.328 + 4 x 39.662 +
16.317 = 195.294 mW (ECO revision 20.474 and 195.440 mW), estimates on the typical-only
SRAM model. The ECO revision's limited run fails its goals check, only because it
measures no bench figures. The records of the first layout (commit 15c308f) were replaced.

The release run
---------------

``make release`` of commit fb241b9 in a clean clone with an empty build folder (sign-off
1.6d, 11:12 to 13:56 UTC) rebuilt every level byte for byte equal to the recorded layouts.
Every sign-off run passed with ``--release``, and every record check held its level to the
recorded figures:

=================== ================================ =======================================
level               verdict                          not applicable
=================== ================================ =======================================
``ec_lane``         SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``ec_estimator``    SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``griffin_ec``      SIGNOFF PASS, 31 checks          frozen, antenna, faults
``griffin_ec_eco``  SIGNOFF PASS, 32 checks          antenna, faults
=================== ================================ =======================================

``make signoff`` ended with ``signoff: every level and check passed``. Its project checks:
flat timing +15.0 ps setup at SS and +4.6 ps hold at FF in both revisions and modes; the
floorplan, threshold voltage (top 4.4%, ECO revision 5.1% SLVT) and port budget checks;
the acquisition, muted, narrowband, reacquire, ``track-commands``, ``bank-reset``,
``status-hold`` and ``tone-band`` runs; scan shift of the base revision's 24 chains and of
the ECO revision's; the four-state check, the SRAM unit check, the clock check (port
registers 15.6 ps in both revisions, channels), the spare report, the revision swap
(``REVISION`` 0x0000_1500 and, swapped, 0x0000_1501) and the views. Sign-off's own
``port_skew_ns`` reads 16.3 ps (release 1.4: 32.5 ps).

Mutant draws: lane 30 of 30 and 17 of 20 (survivors 100, 101, 104), estimator 27 of 30 and
19 of 20 (13, 23, 24 and 105), top 29 of 30 and 18 of 20 in both revisions (12, 94 and
105), as on release 1.4. Coverage of lines and branches: lane 98.9% / 95.8%, estimator
98.4% / 95.7%, top 98.5% / 96.0%. Static drop: lane 0.45%, estimator 0.34%, top 0.81%.
The sign-off bench's nine runs took 95, 82 and 82 s of the lane's, the estimator's and the
top's runs, on a machine shared with CI.

The hand-off folders were written, and the constraint check then failed on the top's
functional mode at SS, in both revisions; its other 22 sessions passed::

   FAIL griffin_ec func slow: group fe_inputs hold 56.02 ps, reference 53.18 ps
   FAIL griffin_ec func slow: group fe_residual hold 141.29 ps, reference 144.13 ps
   FAIL griffin_ec func slow: group scan hold 93.94 ps, reference 91.10 ps
   PASS griffin_ec func fast: within 1.70 ps of the reference, router's shell within 36.71 ps, setup 386.16 ps, hold 10.25 ps
   FAIL griffin_ec_eco func slow: group fe_inputs hold 56.03 ps, reference 53.18 ps

The tolerance is 2 ps; release 1.3's files were within 1.98 ps. The three groups are off
by the same 2.84 ps, inputs and scan one way and outputs the other, as a shift of the
clock reference would do. The functional files count every ``clk_core`` budget from
``u_strip.g_lane[3].rx_word[26]$_DFF_P_/CLK``, the register that the project's
constraints name when the generator reads them, in one session with the slow and the fast
corner loaded, while sign-off's timer counts from its nearest register,
``u_strip.fe_res_data[10]$_DFF_P_/CLK``. ``make release`` stopped at the check, so the
parent test (``make handoff-check``) did not run.

Two probes on copies of the release run's base folder, checked with
``scripts/check_handoff_sdc.py --levels griffin_ec --modes func``:

* With every ``clk_core`` reference pin of the functional file changed to sign-off's
  slow-corner choice, ``u_strip.fe_res_data[10]``, the slow session passed and the fast
  one failed by 5.1 to 5.5 ps (``group fe_residual setup 413.65 ps, reference 419.17
  ps``), so sign-off's nearest register differs between the corners.
* The generator's rule for scan shift, the register nearest the mean at both corners
  among those behind no clock gate, picked ``u_strip.port_rx_data[28]``, whose mean is
  over 919 registers (638.35 ps at SS) and lies 20 ps from the mean of all of them, so
  it does not serve the functional file.

One reference pin serves every corner in the file, so it must lie near the mean of all
the clock's registers at both corners, for the early arrival that hold counts as well as
the late one that setup counts; the present choice is made on one arrival only. That
choice is the next step, and the probes are not a test of it.

CI passed 17 of 17 steps in 1,087 s on commit fb241b9, beside the release run.
