Release 1.4: the estimator's factor of lambda^-1 and its tracking bit
=====================================================================

Release 1.4 mends two faults that were found by driving the release 1.3 RTL at the ports
of ``griffin_ec``. Both are in the estimator. The estimator and the top are laid out
again, the lane is release 1.3's, and ``REVISION`` reads 0x0000_1400.

Faults and mends
----------------

Each test below fails on the release 1.3 RTL and passes on release 1.4 (testbench logs of
both RTL versions, run by the simulator in Verilator):

====================================== ========================================================== ======================
fault                                  failing line on release 1.3                                test
====================================== ========================================================== ======================
tone at ``LAMBDA`` 0xE8D8              ``STATUS reads 1000840a after 940000 cycles and 1589       bench ``tone_band``
                                       updates of chain 0``, then taps up to 134,594 LSB off      (``make tone-band``)
factors at every ``LAMBDA``            ``factors checked at 65,536 LAMBDA values, 65536 wrong``   ``tb_est_matrix``
tracking bit through a pass            ``tracking bit high in 909 of 910 STATUS reads with        ``make status-hold``
                                       TRACK_EN cleared during a pass``
====================================== ========================================================== ======================

``ec_est_matrix`` scaled an entry of P whose row and column both take lambda^-1/2 by the
first-order lambda^-1 = 2^17 - ``LAMBDA``, which is not the square of the first-order
lambda^-1/2 = 2^16 + ((2^16 - ``LAMBDA`` + 1) >> 1): at 0xE8D8 they are 71,464 against a
square of 71,598.05. Where one tap of a pair sat at the ceiling and the other below it,
the pair's scale matrix [[lambda^-1, lambda^-1/2], [lambda^-1/2, 1]] had a negative
determinant. A tone leaves P nearly singular on its two taps, and this scaling then made P
indefinite. lambda^-1 is now ceil(f^2 / 2^16) of the rounded f, summed from f's two bytes
over three register stages after the command starts, long before the rank-one update
reads it. f is held at 92,681 below ``LAMBDA`` 0x2BEE, so that its square still fits the
multiplier's signed 18-bit operand. The scaled matrix is S P S plus the excess (less than
2^-16) times the block of P on the scaled slots, which is positive semidefinite.

The bit-exact model found the fault at 0xE8D8 after 1,586 to 1,597 updates whenever the
regressor met the tone at only some of its eight phases (every 36, 38 or 74 samples), and
rarely when it met all eight (every 37 samples: 1 of 12 starts and seeds). One tracked
chain is captured every 37 samples on the RTL, and the first form of the bench test, with
one chain, passed on release 1.3 at 24 seeds and 48 start offsets. With two chains each
chain is captured every 74 samples, and the release 1.3 RTL fails at the 1,589th update.

The controller cleared the tracking bit only in its idle, step and pick states, so a pass
waiting for its engines kept it at 1. It now falls in any state once no chain can be
tracked and no update is in progress. ``make bench-faults`` holds both tests to these
faults on copies of the RTL made by sed (``lambda_factor`` and ``tracking_idle``), and
both copies fail as they must.

The model's factors follow the RTL, so the generated cases were written again.
``limit_above`` now rounds ``TOLERANCE`` and ``JUMP`` up to a whole LSB instead of a
multiple of 4, because with multiples of 4 the muted case's ceiling-only rule moved a tap
41 LSB against the generator's 1.5 x 28. The limits are tighter than release 1.3's:
muted_tracking 63 and 25 (was 64 and 24), narrowband_tracking 38 and 47 (was 40 and 44).

``model/lambda_sweep.py`` gives the specification's figures: in 4,727 runs the guards
acted only at ``LAMBDA`` 0, from the eighth update, and with ``--step`` the taps follow a
step of the echo to within 32 to 36 LSB at the reset ``LAMBDA`` and 6 to 8 LSB at 0xFE00.

Layout
------

The first top of release 1.4 stopped in the spare stage::

   Error: spares.tcl, 264 spares: no place clear of the macros for a bank at 96.422, 131.019 um

The stage starts a bank at each register of its rough placement that has no bank within
the radius, and that rough placement had left 88 of the top's registers over the
partitions. One bank so started inside ``u_lane0``, where no row at the point, no column
within 20 um and no row within 100 um above or below was clear. A last choice, the clear
row place nearest to the point over the whole core, put that bank 51.5 um away, and the
top routed, but the first release run (commit 5f73f31) then failed the spare report::

   spare_report: FAIL dense registers beyond 40 um of a bank centre: 3 (u_sequencer.word_read[5]$_DFF_P_ 71.85 um, u_sequencer.word_data[10]$_DFF_P_ 70.88 um, u_sequencer.word_data[9]$_DFF_P_ 66.02 um)

Those registers stand in the channel between ``u_lane0`` and ``u_lane1``. The stage now
counts a register that lies over a macro or a partition at the nearest point just outside
it and clear of the others, where legalization will move it, before it chooses the banks
(commit 1bb61b1). The top then has 27 banks, and ``make spare-report`` gives 57.6 um
largest and 37.7 um dense (bounds 80 and 40 um). No register of the lane or the
estimator lies over a macro in their rough placements, so their layouts are unchanged,
and the lane's routed database is the same file as release 1.3's. That release run was
stopped after both partitions had passed sign-off with ``--release``, and every other
project check had passed.

Flow figures of the final layouts (pass 9 in the table):

================= ============ ================ ============ ========== ============
level             stage        setup slow/fast  hold         cell um2   util
================= ============ ================ ============ ========== ============
``ec_estimator``  route        +15.0/+209.3     +24.2/+4.6   5,558.6    52.7%
``griffin_ec``    route        +158.8/+380.5    +19.6/+3.6   1,885.1
``griffin_ec``    timing ECO   +158.8/+380.5    +19.6/+10.1  1,886.7
ECO revision      ECO revision +76.0/+286.9     +19.6/+10.1  1,889.9
================= ============ ================ ============ ========== ============

The figures of ``runs/signoff.csv`` were recorded by one sign-off run a level with
``--record`` and the checks that give them (size, placement, routing, power, slack,
constrained and exceptions, and frozen and goals for the ECO revision): the estimator's
on the layouts of commit 361186b, the top's on those of commit 1bb61b1. A run limited so
counts the top's own cells alone in ``power_mw``, so the two top rows were set to the
whole block: 20.709 + 4 x 39.662 + 16.317 = 195.675 mW (ECO revision 20.859 and
195.825 mW). The ECO revision's limited run fails its goals check, only because it
measures no bench figures, but it writes ``eco_cells_changed`` (37: 36 cells added and 1
moved). A run without goals leaves the last value in the record: the first record of the
new top kept the earlier top's 43 until a run with goals wrote 37.

The release run
---------------

``make release`` of commit 568e5b0 in /var/cache/griffin-ec/release/r14b (a clean clone
with an empty build folder, sign-off 1.6d, 06:41 to 08:07 UTC) rebuilt every level byte
for byte equal to the recorded layouts. Every sign-off run passed with ``--release``, and
every record check held its level to the recorded figures:

=================== ================================ =======================================
level               verdict                          not applicable
=================== ================================ =======================================
``ec_lane``         SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``ec_estimator``    SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``griffin_ec``      SIGNOFF PASS, 31 checks          frozen, antenna, faults
``griffin_ec_eco``  SIGNOFF PASS, 32 checks          antenna, faults
=================== ================================ =======================================

The project checks failed on one item, in both revisions::

   check_clocks: griffin_ec: port registers FAILED, 388 registers at 631.8 to 699.0 ps, mean 662.9 ps, largest distance 36.1 ps at u_strip.port_ref_data[27]$_DFF_P_/CLK, limit 30 ps

(ECO revision 632.7 to 699.3 ps, 36.0 ps). The late registers are the
``u_strip.port_ref_data`` registers on leaf ``clknet_leaf_57_clk_core``, which shares its
driver's net with leaf 55, where a spare flop 83.7 um from every flop hangs through a leaf
buffer of its own, and with the clock gate of snapshot macro 0. Release 1.3's tree gave
16.8 ps, and the top of the first release run of 1.4 (commit 5f73f31, with the earlier
spare placement) passed this check. Sign-off's clock check passed, and its own
``port_skew_ns`` reads 32.5 ps. Because ``make signoff`` failed, ``make release`` stopped
before the hand-off folders, their constraint check and the parent test, and ``make
check-eco`` stopped before the ECO revision's scan shift. Every other project check
passed: flat timing (+15.0 ps setup at SS, +4.6 ps hold at FF, both revisions and
modes), the floorplan and threshold voltage checks, the acquisition, muted, narrowband,
reacquire, ``track-commands``, ``bank-reset``, ``status-hold`` and ``tone-band`` runs,
scan shift of the base revision's 24 chains, the four-state check, the SRAM unit check,
the clock channels, the spare report, the revision swap and the views.

Sign-off figures, release 1.3 / release 1.4 (release runs):

================== =============== =============== =============== ==============
level              setup (ps)      hold (ps)       power (mW)      IR drop
================== =============== =============== =============== ==============
``ec_lane``        +29.7 / +29.7   +10.0 / +10.0   39.66 / 39.66   0.45 / 0.45%
``ec_estimator``   +28.1 / +21.3   +6.4 / +9.8     16.23 / 16.32   0.33 / 0.34%
``griffin_ec``     +8.8 / +152.6   +11.4 / +6.9    194.95 / 195.68 0.81 / 0.81%
``griffin_ec_eco`` +62.1 / +74.5   +11.4 / +6.9    195.09 / 195.82 0.81 / 0.81%
================== =============== =============== =============== ==============

Power is the whole block at the top, on the typical-only SRAM model, so it is an
estimate. The estimator's worst setup path runs between two Gram macros and is an
estimate too. The mutant draws passed their bars: lane 30 of 30 and 17 of 20, estimator
27 of 30 and 19 of 20, top 29 of 30 and 18 of 20 in both revisions. The estimator's
survivors are 13, 23 and 24 and, in the control draw, 105; its 108 is now proved
equivalent by the draw itself. The top's are 12, 94 and 105; its 93 is caught.

``tools/mutant_equiv/prove.sh scaled_over_bit26`` proved the estimator's 24 equivalent
on release 1.4's ``ec_est_matrix`` (``EQUIVALENT: mutant scaled_over_bit26 changes no
output of ec_est_matrix``). ``tests/unit/est/mutant_lemma.sh`` proved
``residual_left_lane2``, ``scan_slot_reset``, ``scan_delay_every_state`` and
``residual_witness`` on release 1.4's control module. ``packed_support``, which the scan
lemmas assume, was not proved: the PDR engine ran out its budget at 1,800 s and at
3,600 s beside release runs, and at 3,300 s on an otherwise idle machine, where it had
passed in 267 s on the control module of ``15_estimator_survivors.rst``. The proofs of the
estimator's 23 and 105 and the top's 105 are therefore conditional on it. The bad-input
lemma ``scan_slot_last_read`` ended at its budget with PDR (1,800 and 3,300 s) and as
UNKNOWN with k-induction (``LEMMA_ENGINE=smtbmc``), so it was not seen to fail by a
counterexample on this module.

CI (``.ci/run`` in a clean clone of 568e5b0 with an empty HOME, beside the release run)
passed 17 of 17 steps in 878 s, and on commit 5f73f31 in 963 s.

Not run on release 1.4: the hand-off folders, ``make check-handoff-sdc``, ``make
handoff-check``, the ECO revision's scan shift, ``make power-modes``, and the metal
revision 1 scripts, which are written against the release 1.2 layouts.
