Release 1.3: four faults at the ports, the flat SRAM derate and the top's clock spread
======================================================================================

Release 1.3 mends four faults that were found by driving the release 1.2 RTL at the ports
of ``griffin_ec``, derates every SRAM macro by 10% in flat timing, and clears the two
misses of the release 1.2 run. Every level is laid out again, and ``REVISION`` reads
0x0000_1300.

Faults and mends
----------------

Each test below fails on the release 1.2 RTL and passes on release 1.3 (testbench logs of
both RTL versions, run by the simulator in Verilator):

========================================== ===================================================== =========================
fault                                      failing line on release 1.2                           test
========================================== ===================================================== =========================
tracking with the cancel enable at 0       ``chain 2 taps moved by up to 2520 LSB while its      bench ``tracking``
                                           lane's cancel enable was low``
taps after a core reset                    ``336 lane tap words are not zero after a core reset  bench ``resets``,
                                           after tracking``                                      ``make bank-reset``
tracking bit between updates               ``tracking bit low in 10 of 3000 STATUS reads while   ``make status-hold``
                                           chains 1111 track``
pursuit-done bits after ``START_PASS``     ``pursuit done reads 0 after START_PASS of chain 0,   ``make status-hold``
                                           expected 1``
========================================== ===================================================== =========================

The lane had given the regressor its output residual, which is the receive word while the
cancel enable is 0, so every update of a bypassed chain ran with e = y. The canceller now
always subtracts the echo of the active taps, registers that error for the acquisition
unit and selects the receive word for the output only after rounding (32 more flops for
the error and 32 for the delayed receive word). A core reset clocks both tap banks, which
loaded the write bus; the bus now reads 0 in reset, and the lane's reset lasts at least
two cycles, so the shadow bank clears in the first and the active bank in the second. The
estimator cleared its tracking bit in its idle state between updates, and cleared the
pursuit-done bits for a pass as well as for an acquisition.

A check of the tap words after ``LOAD_TAPS`` and a core reset alone passes on release 1.2
too, because a load ends with zeroed fill entries on the write bus, so the failing checks
come after tracking. The tracking bit's check depends on where the reads fall: 14 of its
4,500 reads hit the gap on release 1.2 with the committed seed.

Flat timing read only the top's constraints, which derated the 256x128 macros alone by
10%, so the other 30 macros kept the cells' 5%. The top's functional and shift files now
derate every ``fakeram`` cell. Flat timing also chose the port budgets' reference
register before it read the parasitics, and now reads them first.

Layout
------

The first layouts of the mended RTL passed flat timing (+19.4 ps setup at SS, +7.4 ps hold
at FF) and the port register spread (14.1 ps), with the top's spare flops kept out of the
tree's clusters and hung on leaves after it is built. A whole ``make signoff`` of those
layouts then failed the top's slew check in both revisions:

::

   fail slew/func/SS: 24 pins over; worst spare_005_xor2/B 0.3545 ns (at most 0.32)

Bank ``spare_005`` had started in the 6.9 um channel between ``u_lane0`` and ``u_lane1``,
where its row did not fit. Legalization stacked 13 of its cells in the channel and put its
TIELO 82 um away, at the west column. The spare stage now places a bank in one row where
the row clears every macro and partition with its halo, else as one column of cells, else
in the nearest clear row. The partitions' banks that had overlapped an SRAM halo moved as
well, so every level changed. The next top then failed sign-off's clock slew:

::

   fail slew/func/TT: 113.13 ps (at most 60), spare_009_flop/CLK; 1 of 1981 pins over

The flop had been hung on the leaf whose driver stood nearest, which lay far from every
sink. A spare flop now takes the leaf of its nearest flop that is not a spare, and one
more than 20 um from every such flop gets a leaf buffer of its own. Seven of the 32 do
(21 to 84 um, in the channels between partitions). The first release attempt then failed
the spare report, which counts every instance named ``spare_*`` as a spare, on those
buffers, so they are named ``leaf_buffer_spare_NNN_flop``. Sign-off's timing, clock and
electrical checks of both revisions then passed.

Flow figures of the final layouts (pass 8 in the table):

================= ============ ================ ============ ========== ============
level             stage        setup slow/fast  hold         cell um2   util
================= ============ ================ ============ ========== ============
``ec_lane``       route        +22.9/+207.8     +17.1/+11.5  6,522.0    51.1%
``ec_estimator``  route        +21.4/+195.5     +19.8/+10.9  5,491.9    52.1%
``griffin_ec``    route        +12.0/+376.1     +21.3/-5.8   1,746.7
``griffin_ec``    timing ECO   +30.0/+376.1     +38.4/+11.4  1,749.6
ECO revision      ECO revision +75.3/+284.8     +38.4/+11.4  1,752.8
================= ============ ================ ============ ========== ============

The ECO revision's script ran unchanged and added 34 cells, moved 1 and resized 9
(allowance 311). The top's worst setup path at sign-off, +8.8 ps, is the reference
broadcast from ``u_sequencer.bc_data[24]`` to ``u_lane3``, the farthest lane.

Project checks on these layouts: flat timing +21.4 ps setup at SS and +10.9 ps hold at
FF in both revisions and modes; the 388 port registers at 653.7 to 675.4 ps, at most
16.8 ps from their mean; the spare report 21.6, 30.5 and 59.0 um largest distance (bounds
35, 35 and 80 um), dense 13.0, 15.5 and 39.7 um (bounds 20, 20 and 40 um).

The release run
---------------

The first release attempt, of commit 160fd66 with ``--record`` added, stopped at once at
every level, because sign-off refuses to record in a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its project checks found the spare report fault above. The figures were then recorded on
the layouts of commit fd963dd, built in a clean clone, by one sign-off run a level with
``--record`` and the checks that give the recorded figures (size, placement, routing,
power, slack, constrained and exceptions, and frozen and goals for the ECO revision). A
run limited so counts the top's own cells alone in ``power_mw`` (20.066 mW), so the two top
rows of ``runs/signoff.csv`` were set to the whole block from the same runs' figures,
20.066 + 4 x 39.662 + 16.235 = 194.949 mW (ECO revision 195.093 mW), and committed as
f417015.

``make release`` of commit bb1cbcb in /var/cache/griffin-ec/release/r13b (a clean clone
with an empty build folder, sign-off 1.6d, 01:08 to 02:40 UTC) rebuilt every level byte
for byte equal to the recorded layouts and passed:

=================== ================================ =======================================
level               verdict                          not applicable
=================== ================================ =======================================
``ec_lane``         SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``ec_estimator``    SIGNOFF PASS, 30 checks          frozen, antenna, levels, faults
``griffin_ec``      SIGNOFF PASS, 31 checks          frozen, antenna, faults
``griffin_ec_eco``  SIGNOFF PASS, 32 checks          antenna, faults
=================== ================================ =======================================

Every record check held its level within 2% of the recorded figures, for example::

   194.95, recorded as 194.95 (within 3.9)
   3686, recorded as 3680 (within 73.6)

Every project check passed (flat timing, floorplan, threshold voltages, acquisition,
the muted, narrowband and reacquire runs, the tracking intervals, ``bank-reset``,
``status-hold``, scan shift of all 32 chains, the four-state check, the SRAM unit check,
clock arrivals, the spare report, the revision swap, the ECO revision's checks and the
views). Both hand-off folders were written, their constraints timed within 1.98 ps of
sign-off's timer in all 24 runs, and the parent test passed in both revisions.

Sign-off figures, release 1.1 / release 1.3 (release runs):

================== =============== =============== =============== ==============
level              setup (ps)      hold (ps)       power (mW)      IR drop
================== =============== =============== =============== ==============
``ec_lane``        +27.7 / +29.7   +9.2 / +10.0    40.16 / 39.66   0.35 / 0.45%
``ec_estimator``   +17.8 / +28.1   +11.6 / +6.4    16.16 / 16.23   0.34 / 0.33%
``griffin_ec``     +168.2 / +8.8   +5.6 / +11.4    197.17 / 194.95 0.82 / 0.81%
``griffin_ec_eco`` +69.6 / +62.1   +5.6 / +11.4    197.33 / 195.09 0.82 / 0.81%
================== =============== =============== =============== ==============

Power is the whole block at the top, on the typical-only SRAM model, so it is an
estimate. The top's setup slack is the reference broadcast to ``u_lane3``. The mutant
draws passed their bars: lane 30 of 30 and 17 of 20, estimator 27 of 30 and 18 of 20,
top 29 of 30 and 17 of 20 in both revisions. The estimator's survivor 108 is new in this
draw. It sets the write-back's entry counts (``rank``) to 7 when a write-back ends, where
the fill has already left every count at 7, and both kinds of write-back clear them before
use, so it changes nothing that the RTL can reach (by reading, not proved). The top's
survivor 93 now removes the reset from the clock enable of lane 1's shadow entry 17,
which the resets run saw only after the saturation case, where that entry holds no tap.
After the release run the resets run also reads every lane's tap registers after its
first core reset, with sixteen taps a chain loaded (commit 6962ae8). A copy of the RTL
with entry 17's reset enable removed by hand fails it::

   BENCH FAIL: lane register 131 reads 6a800000 after a core reset with sixteen taps a chain loaded, expected 0

and the RTL passes it. No sign-off mutant draw has run with the new check.

CI (``.ci/run`` in a clean clone of bb1cbcb with an empty HOME, beside the release run)
passed 17 of 17 steps in 1,118 s.

The lemmas that prove the estimator's survivors 23 and 105 and the top's 105 equal
(``tests/unit/est/mutant_lemma.sh``) were run again on release 1.3's control module and
held (``PROVED: lemma residual_left_lane2 holds in ec_est_control``, and likewise
``scan_slot_reset`` and ``scan_delay_every_state``).

Not run on release 1.3: ``make power-modes``, and the metal revision 1 scripts, which are
written against the release 1.2 layouts.
