Gated SRAM clocks
=================

The power measured by mode (``20_power_by_mode.rst``) put about 100 mW of release 1.0's
260.9 mW into the SRAM models' clock pins. The kit's SRAM model charges 1.345 pJ on every
clock edge whatever the chip enable, 2.64 mW a macro at 983.04 MHz, and all 37 macros were
clocked in every cycle. Each wrapper now clocks its macro through ``ec_clock_gate``
enabled by the macro's chip enable, with ``scan_en`` as its test enable, and keeps its
read-valid flag on the free clock, so the macro sees an edge only in an access cycle. The
saving rests on the typical-only SRAM model and is an estimate (design review G7).

Layout
------

The wrapper's ``ICGx1`` cannot drive a macro clock pin. Three trials, flow timing after
routing (setup at SS, hold at SS and FF, ps):

============================================== ================== ========================
trial                                          lane               estimator
============================================== ================== ========================
release 1.0 (pass 7)                           +19.3 / +25.0 +10.4 +12.2 / +13.1 +10.6
``ICGx1`` left on the pin                      +18.9 / +14.7 +10.2 -117.3 / +15.4 +3.7
``ICGx4`` beside the pin, fed from its leaf    +28.8 / +14.4 -4.5  +13.1 / +19.1 +10.0
``ICGx4`` beside the pin, fed ahead of its leaf +20.8 / +10.1 +9.1 +6.8 / +21.9 +10.7
============================================== ================== ========================

With ``ICGx1`` the estimator's Gram macros were clocked at 292.8 ps of slew and their read
paths missed by 117.3 ps. A strong gate fed from its own leaf clocks the macro a gate delay
after the flops, and the lane's history macros then missed hold on their address by 4.5 ps
at FF. The clock tree stage (``flow/cts.tcl``) now swaps each SRAM gate for ``ICGx4``,
places it beside the clock pin and feeds it from the input of its leaf buffer, as it
already did for the macros' own leaf buffers. It stops on a gate it cannot swap, a shared
gate or one without a tree buffer ahead of it, and logs each move (7 of 7 in a lane, 6 of
6 in the estimator, 3 of 3 at the top). The top routed at +151.6 ps of setup and
+23.6 / +10.3 ps of hold after its timing ECO, and the ECO revision's script ran unchanged
on the new base: 24 cells added and 8 moved of 9,654 (0.3%, allowance 289), setup
+78.5 ps.

Sign-off's checks on these layouts
----------------------------------

Partial sign-off runs on the layouts of commit 136d165 (the later commits of the clock tree
stage add checks and log lines and give the same databases):

================ ======================= ======================= =====================
check            lane                    estimator               top
================ ======================= ======================= =====================
power_mw         40.155 (50.689)         16.162 (32.076)         20.393 own (26.06)
slack            +27.7 / +9.2 ps         +17.8 / +11.6 ps        not run
                 (+30.5 / +10.2)         (+24.2 / +9.5)
electrical,      pass                    pass                    not run
clocks
mutants          not run                 26 of 30, 19 of 20      not run
bench (RTL)      not run                 11 of 11                12 of 12, same figures
================ ======================= ======================= =====================

Release 1.0's figures are in brackets. The top's partial run counts no partition power,
so the whole block is estimated from the parts: 4 x 40.155 + 16.162 + 20.393 =
197.18 mW, 24.4% below 260.90 mW and under the 221.7 mW target. The estimator's SRAM
models fell from 16.63 to 0.78 mW, the lane's from 19.47 to 8.50 mW (the four history
macros are accessed in most cycles, 1.71 mW each), and the top's snapshot macros from
8.44 to 2.93 mW. The lane and the estimator now carry a ``power_mw`` goal at these
figures plus 2% (40.96 and 16.49 mW).

The estimator's mutant draw changed with the RTL and met its bars exactly at 26 of 30.
Its survivors are 13, 23 and 105 as before, 24 (a bit of the matrix's overflow clamp
stuck at 0) and 10, a support macro's gate clocked on the inverted clock, which a
zero-delay simulation cannot tell from the right edge (design review G9).

By mode
-------

``make -j2 power-modes`` on the same layouts, in mW, windows as in ``20_power_by_mode.rst``:

=========== ================= ================ =========
mode        release 1.0       gated            change
=========== ================= ================ =========
workload    266.70            204.82           -23.2%
tracking    247.38            181.47           -26.6%
acquisition 235.94            153.21           -35.1%
canceller   239.40            169.99           -29.0%
=========== ================= ================ =========

In the workload window a lane takes 41.7 to 42.0 mW (SRAM models 8.92, registers 7.0 to
7.1, clock buffers 2.94), the estimator 16.23 and the top's own cells 21.03.

Not run
-------

When this record was written, no whole sign-off run or release run had judged the gated
design (both have since passed, ``22_release_1_1.rst``), so it was not signed
off, and release 1.1 was not named. Not yet run on it then: the lane's and the top's mutant
draws outside CI, gate-level simulation, equivalence, crossings, DRC, LVS, IR drop,
flat timing, the acquisition and tracking-interval scripts, the scan shift and
four-state checks, and the hand-off checks. Because the power figures move by more than
2%, the record check needs a whole ``make signoff`` with its figures written to
``runs/signoff.csv`` before a release run. The top's ``power_mw`` goal waits for the
top's whole run. The register gating that the measurement also points to (the
estimator's registers and tree while idle, 6.5 mW) was not tried, since the target is met
without it.

CI
--

The gated wrapper makes the RTL bench slower (the bench's note gave 113 s at the top in
CI, against 88 s before). ``.ci/run`` on the merge (commit 60cb5df) passed 15 of 15 but
took 1,378 s on an idle machine, over the 20 minutes that CI aims at. With the bench lane
at 12 jobs (commit 8c5a8af), which the mutants use once the flow lane has ended, it
passed 15 of 15 in 977 s, with HOME empty and only PATH in the environment.
