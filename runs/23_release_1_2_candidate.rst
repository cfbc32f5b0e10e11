Spare cells, the metal revision and the release 1.2 run
=======================================================

Release 1.2 adds spare cells to every level and a metal-programmable ``REVISION`` register
to the top, so that a late change can be made in the metal layers alone. The plan is in
doc/spec.rst ("Spare cells" and "Revision register"). One ``make release`` of commit
8ecb522 in a clean clone with an empty build folder signed off both partitions and the
base revision of the top, and failed on the ECO revision's record check and on two of the
project's own checks, so release 1.2 is not signed off.

Spare cells
-----------

The spare stage (``flow/spares.tcl``) runs after the power grid. It places the level
roughly, covers every register with banks of 14 cells, legalizes the banks and holds them.
``make spare-report`` on the final layouts gave:

================ ===== ===== ============ ============= =============== ===========
level            banks cells share of     largest       largest dense   utilization
                             logic cells  distance (um) distance (um)   with spares
================ ===== ===== ============ ============= =============== ===========
``ec_lane``      45    630   1.46%        23.8 (35)     11.9 (20)       50.97%
``ec_estimator`` 41    574   1.49%        28.6 (35)     16.9 (20)       52.15%
``griffin_ec``   34    476   4.55%        56.5 (80)     37.6 (40)       5.78%
================ ===== ===== ============ ============= =============== ===========

Bounds are in parentheses. The spares add 70.2, 64.0 and 53.0 um2 and below 0.1 uW of
leakage at TT. The scan chains take the spare flops (lanes 1,898 to 1,899 flops a chain,
estimator 1,485 to 1,486, top 604 to 605 and 157), and the scan shift simulation passed
all 32 chains in the release run.

Four faults were found on the way, each by a check:

* The top's hold at FF fell to -3.4 ps at a snapshot macro's write data
  (``u_snapshot.g_macro[1].u_sram.u_macro/wd_in[88]``). The flow put the macro's gated
  clock at 441.1 ps, sign-off's extraction at 462.1 ps. The timing ECO now repairs hold at
  the SRAM clock pins with 20 ps more uncertainty, which gave +8.2 ps, and repairs the slew
  of its new hold buffers, three of which sign-off read 7 ps over the 320 ps limit.
* Sign-off's grid check found 1,148 spare supply pins on no net, because a later
  ``global_connect`` passes dont_touch cells by. The stage now connects them first.
* Sign-off's equivalence left six of the top's spare flops undecided, because they took
  the clock of a register behind the snapshot's clock gate. Spare flops now take the clock
  of the nearest register that no gate drives.
* The metal revision test found bit 0 read by two inputs of one AO331x1, so a metal change
  moves every pin that reads a tie's net.

Metal revision
--------------

``make revision-swap`` moves bit 0's readers onto the TIEHI beside its TIELO in a copy of
the routed top netlist and reads ``REVISION`` in a four-state simulation of the whole
routed hierarchy: 0x0000_1200 from the netlist and 0x0000_1201 from the copy (2 passed,
about 40 s). The bench's resets run reads ``REVISION`` after each reset.

The release run
---------------

``make release`` of 8ecb522 in /var/cache/griffin-ec/release/r12 (sign-off 1.6d, 10:07 to
12:46 UTC) rebuilt every level byte for byte equal to the working layouts and ran sign-off
with ``--release``:

=================== ============================== =========================================
level               verdict                        failed
=================== ============================== =========================================
``ec_lane``         SIGNOFF PASS, 30 checks
``ec_estimator``    SIGNOFF PASS, 30 checks
``griffin_ec``      SIGNOFF PASS, 31 checks
``griffin_ec_eco``  SIGNOFF FAIL, 31 passed        record: ``eco_cells_changed`` 41, recorded
                                                   as 32
=================== ============================== =========================================

The ECO script ran unchanged on the new base and changed 41 cells (allowance 289), so the
figure, not the layout, was stale: it was recorded after this run. The project's checks
failed on two items:

* ``make flat-timing``: hold at FF -7.0 ps in the functional and shift modes on 11
  front-end inputs, the worst ``fe_rx_data[89]`` into ``u_strip.port_rx_data[89]``.
  Setup at SS is +17.3 ps. Sign-off's own hold of the top, with the partitions as views,
  is +6.1 ps.
* ``make check-clocks``: the 388 port registers arrive at 681.8 to 732.3 ps (late
  derate), two of them 30.2 ps from the mean of 712.0 ps against the 30 ps allowed.

Both come from the top's clock tree, which now also drives the spare flops: the port
registers' clocks spread wider and their mean arrival moved from 662.2 to 681.4 ps at SS
(``cfg_clk`` from 213.6 to 269.0 ps). Every other project check passed, and the run
stopped before the hand-off folders.

Sign-off figures, release 1.1 / release 1.2 (release runs):

================== =============== =============== =============== ==============
level              setup (ps)      hold (ps)       power (mW)      IR drop
================== =============== =============== =============== ==============
``ec_lane``        +27.7 / +36.6   +9.2 / +8.6     40.16 / 39.76   0.35 / 0.56%
``ec_estimator``   +17.8 / +11.6   +11.6 / +6.8    16.16 / 16.26   0.34 / 0.35%
``griffin_ec``     +168.2 / +113.4 +5.6 / +6.1     197.17 / 195.89 0.82 / 0.81%
``griffin_ec_eco`` +69.6 / +80.8   +5.6 / +7.2     197.33 / 196.05 0.82 / 0.81%
================== =============== =============== =============== ==============

Power is the whole block at the top, on the typical-only SRAM model, so it is an estimate.
The mutant draws passed their bars: lane 30 of 30 and 17 of 20, estimator 27 of 30 and 19
of 20 (one more than release 1.1, where survivor 10 stood), top 29 of 30 and 17 of 20.

Metal revision 1
----------------

The patch (``eco/metal_1/patch.tcl``) is written by query and routed by
``flow/metal_eco.tcl``, which holds every other net's wiring and routes the touched nets on
M2 to M4. The first mapping took its gates from the two banks nearest the count. The net
between the banks met an end-of-line conflict on M2 or left M4 for M5 to M7 in four tries
(either NAND2 of the second bank, both NAND2 in the nearer bank, the banks swapped, and
another second bank), and with M5 allowed it still reached M6. The mapping that landed
keeps the whole patch in the nearest bank (``spare_009``, 6.0 um from the count): NOR2
pairs for bits 0 to 3, the AOI21 with one input on both AND pins and the OAI21 with B on
the bank's TIEHI for bits 4 to 7, a NAND2 for each half, the INV and the XOR2 (with one
input on the TIEHI) to make them positive, and the AO22 for the hold term's new input.
On the release 1.2 base database its 33 pin moves routed with no router marker, no
wiring fault, no other net changed and no layer above M4 changed. The shapes changed are
on M1, V1, M2, V2, M3, V3 and M4. The stage's flow timing is unchanged at +109.1 ps setup
at SS and +9.4 ps hold at FF. Neither revision's patched layout has been signed off, and
the ECO revision's patch, the sign-off configurations and the GDS comparison are not
built.

The parent test's mean arrivals (``tests/parent/notes.py``) are release 1.2's, but
doc/integration.rst still gives release 1.1's clock arrivals and hand-off figures.

CI (``.ci/run`` in a clean clone of commit b15a95b with an empty HOME, which holds every
file that CI reads as main has it now) passed 17 of 17 steps in 871 s, with the new step
that checks the lane's placed spares.

Not run: the hand-off folders, their constraint check and the parent test of release
1.2 (the run stopped before them), CI on the release commit itself, and any sign-off of
metal revision 1.
