Power by level, group, module and mode
======================================

Sign-off gives release 1.0 260.9 mW for the whole block in the workload run: each lane
50.69 mW, the estimator 32.08 mW and the top's own cells and macros 26.06 mW, each with
the specification's SRAM figures added (14.0, 9.0 and 12.0 mW). That figure says nothing
about the modes the block spends its time in, so ``make power-modes`` measures each level
on its routed netlist in four of them. It is a measurement of release 1.0 as built. No
RTL, testbench, constraint or layout was changed.

Every figure here rests on the typical-only SRAM Liberty and the specification's SRAM
figures, and is an estimate. The SRAM model charges 1.345 pJ on each clock edge whether
or not the macro is accessed, so every macro draws about 2.64 mW of clock power plus
0.13 mW of leakage in every mode.

How sign-off gets its activity
------------------------------

Sign-off's power check (``[power]`` of each level, ``workload = "test=workload"``) runs
the top-level testbench in Verilator with the level's flattened final netlist in place of
its RTL, counts every net's transitions through DPI over the whole run (no window is
set, so from 0 to 291,970 ns, the run's 287,020 core cycles), and keeps only the bench's
instance of the level (``dut.u_lane0`` for the lane, ``dut.u_est``, and ``dut`` at the
top). It then times the level in OpenROAD at the TT corner with parasitics of its own
extraction (``parasitics/TT.spef``), annotates every pin with ``set_power_pin_activity``
and sums ``sta::instance_power`` over the leaf instances. A ``signoff run
signoff/ec_lane.toml --only power -j 3 --out build/power/signoff_ec_lane`` on the
release layout gave the recorded figure again in 21 min 28 s::

    PASS  power        3 of 3 items passed, 1284 s
    figures: power_mw=50.689

The measurement
---------------

``make power-modes`` (commit c6f14f9 for the scripts, tools/power.mk of 250086b) runs
the same testbench on all three routed netlists at once, with the scan shift
simulation's cell models, in the simulator (``tools/power.mk``).
``tests/power/window.sv`` opens a SAIF trace at the window's start and ends the run at
its end, and ``scripts/saif_window.py`` restates the trace over the window and checks
that ``clk_core`` ran at 1.01725 ns (1.018 ns in every window). ``scripts/power.tcl``
then times each instance in the router's timer with ``read_saif`` under its scope: the
top's own cells, each of the four lanes and the estimator. Every session annotated 100%
of its pins. The timer reads the level's ``final.v`` and ``final.spef``, the cells' TT
Liberty of all three flavours and the SRAM Liberty, and only the port loads and drivers
of ``final.sdc``, as sign-off does.

The first timer sessions took the routed SDC's port loads (5 fF, written in the
library's units) as 5 pF, and the top's output buffers then drew 49 mW. Commit c6f14f9
reads them in the library's units, and the figures below are from that script.

Verilator could not be used. With tracing on, version 5.046 stops on this testbench (RTL
or netlists) with ``Internal Error: tb/griffin_ec_tb.sv:5:8: ../V3Localize.cpp:210:
AstVarRef not under function``. The simulator runs the routed hierarchy at about 76 core
cycles a second, and at about 11 while it traces every pin, so the whole workload run
(287,020 cycles) would take over seven hours. Each mode is therefore measured over a
window of a few thousand cycles in a steady stretch. The four runs ran side by side on
four threads.

=========== ============= ========================= ===================== ============
mode        test          window (ns)               cycles                simulation
=========== ============= ========================= ===================== ============
workload    ``workload``  40,690.0 to 45,776.25     40,000 to 45,000,     1,857 s
                                                    inside the pass
tracking    ``tracking``  30,517.5 to 34,261.0      30,000 to 33,680,     1,130 s
                                                    one RLS interval
acquisition ``pursuit``   40,690.0 to 45,776.25     40,000 to 45,000,     1,370 s
                                                    first pass
canceller   ``workload``  18,819.1 to 22,888.1      18,500 to 22,500      823 s
=========== ============= ========================= ===================== ============

The canceller window lies after the workload's taps are loaded (cycle 18,094) and before
its pass starts its capture (about cycle 24,500, since the pass of 262,271 cycles ends
with the run). The canceller then runs 16 taps on every chain with no pass and an idle
estimator. In the acquisition window all four lanes correlate the pursuit case's
snapshot, and chain 3, which hears nothing, has a zero residual.

Results by mode
---------------

Totals in mW, with the specification's SRAM figures added as sign-off adds them:

=========== ========= ======== ======== ======== ======== ========= =======
mode        top own   lane 0   lane 1   lane 2   lane 3   estimator block
=========== ========= ======== ======== ======== ======== ========= =======
workload    26.36     52.11    52.07    52.13    51.86    32.16     266.70
tracking    23.46     45.85    45.95    46.21    46.03    39.87     247.38
acquisition 25.37     45.28    45.31    45.25    42.54    32.18     235.94
canceller   23.59     45.92    45.89    45.96    45.86    32.18     239.40
=========== ========= ======== ======== ======== ======== ========= =======

By group, in mW, for lane 0, the estimator and the top's own cells. SRAM is the macro
models' Liberty power and spec the added specification figure. Gates are the clock
gates, clock the clock tree's buffers and the SRAM clock buffers, and buffers the other
buffers and inverters. Registers include the scan flops.

=========== ========= ===== ===== ========= ====== ====== ===== ========
mode        level     spec  SRAM  registers gates  clock  logic buffers
=========== ========= ===== ===== ========= ====== ====== ===== ========
workload    lane 0    14.0  19.48 7.15      0.07   2.70   5.50  3.20
workload    estimator 9.0   16.63 4.36      0.00   2.08   0.06  0.04
workload    top own   12.0  8.45  1.95      0.02   1.18   0.31  2.46
tracking    lane 0    14.0  19.45 5.04      0.04   2.10   3.27  1.95
tracking    estimator 9.0   16.80 7.60      0.00   2.99   2.38  1.10
tracking    top own   12.0  8.32  1.49      0.01   1.10   0.01  0.53
acquisition lane 0    14.0  19.46 5.55      0.07   2.70   2.22  1.28
acquisition estimator 9.0   16.63 4.38      0.00   2.08   0.06  0.04
acquisition top own   12.0  8.42  1.73      0.02   1.18   0.26  1.77
canceller   lane 0    14.0  19.45 5.07      0.04   2.10   3.28  1.99
canceller   estimator 9.0   16.63 4.40      0.00   2.08   0.04  0.03
canceller   top own   12.0  8.33  1.51      0.01   1.11   0.02  0.63
=========== ========= ===== ===== ========= ====== ====== ===== ========

The top ten modules by power (mW, with each macro's specification figure), named by the
first two levels of the instance name. Cells whose names lost the hierarchy in synthesis
or were added by repair and the clock tree are listed as "(no module)".

* Lane 0, workload: (no module) 12.01; ``u_acq.u_correlations`` 6.79;
  ``u_canceller.g_ref[3]`` 5.05; ``g_ref[0]`` 5.01; ``g_ref[2]`` 4.99; ``g_ref[1]`` 4.95;
  ``u_acq.u_residual`` 4.83; ``u_acq.u_received`` 4.79; ``u_acq`` 0.90;
  ``u_acq.g_corr[0]`` 0.77.
* Lane 0, tracking and canceller: (no module) 7.68 and 7.73; ``u_acq.u_correlations``
  6.79; the four ``u_canceller.g_ref`` 4.93 to 5.08; ``u_acq.u_residual`` and
  ``u_acq.u_received`` 4.79 each; ``u_acq`` 0.74 and 0.73; ``u_canceller`` 0.61 and 0.60.
* Lane 0, acquisition: ``u_acq.u_correlations`` 6.79; (no module) 6.74;
  ``u_acq.u_residual`` 4.83; ``u_acq.u_received`` 4.79; the four ``u_canceller.g_ref``
  4.68 to 4.70; ``u_acq`` 0.90; ``u_acq.g_corr[0]`` 0.76.
* Estimator, workload, acquisition and canceller: the four ``g_gram[k].u_gram`` 4.79
  each; ``g_support[0]`` and ``g_support[1]`` 3.29 each; (no module) 2.53 to 2.56;
  ``u_control`` 2.18; ``u_peak`` 0.97 to 1.01; ``u_regs`` 0.34.
* Estimator, tracking: (no module) 6.85; ``g_gram[0]`` to ``g_gram[3]`` 4.81 to 4.86;
  ``g_support[1]`` and ``g_support[0]`` 3.29 each; ``u_control`` 2.17;
  ``u_matrix.u_mac1`` 1.66; ``u_peak`` 1.01.
* Top, every mode: the three ``u_snapshot.g_macro[k]`` 6.79 to 6.91 each; (no module)
  1.60 to 3.90; ``u_strip`` 0.65 to 0.80; ``u_sequencer`` 0.17, and 0.57 to 0.64 in a
  pass; ``u_config.u_bus`` 0.18; ``u_regs`` 0.09.

Comparison with sign-off
------------------------

=================== =========== ================ =========================================
level               sign-off    workload window  difference
=================== =========== ================ =========================================
``ec_lane``         50.69       52.11 (lane 0)   +1.42 mW, +2.8%
``ec_estimator``    32.08       32.16            +0.08 mW
``griffin_ec`` own  26.06       26.36            +0.30 mW
block               260.90      266.70           +5.80 mW; sign-off counts lane 0 four times
=================== =========== ================ =========================================

Three causes were separated on the lane. The timer session itself agrees with sign-off:
given sign-off's own activity file and parasitics, ``scripts/power.tcl`` gives 36.616 mW
of cells against sign-off's 36.689 mW (-0.2%). The parasitics add +0.26 mW: with
``final.spef`` the same activity gives 36.879 mW, because the router's extraction gives
slightly more wire capacitance than sign-off's TT extraction. The rest, about +1.2 mW, is
the window. Sign-off averages the whole run, whose first 24,500 cycles (8.5%) are reset,
configuration, the tap load and the canceller alone (lane 0 at 45.92 mW in the canceller
window), while this window lies inside the pass. By group the window adds 0.40 mW of
registers, 0.51 mW of logic and 0.39 mW of buffers to sign-off's 6.75, 4.99 and 2.81 mW,
and the SRAM models and clock gates agree within 0.01 mW (19.48 and 0.07 mW). The lanes
differ from one another by at most 0.27 mW in the workload, so counting lane 0 four times
costs sign-off under 0.3 mW. The estimator is idle in the workload and agrees closely.

Candidate savings
-----------------

From the tables, with the cause of each. None was tried, and each figure is an estimate
on the typical-only SRAM model.

=================================================== ============= ====================
cause                                               saving (mW)   modes
=================================================== ============= ====================
lane snapshot and correlation SRAMs clocked         7.9 a lane,   canceller, tracking
outside a pass (``u_received``, ``u_residual``,     31.7 in all
``u_correlations``, 2.64 mW of clock pin each)
estimator's six SRAMs clocked while it is idle      15.9          canceller, workload,
(four 256x64, two 32x46)                                          a pass
top's three snapshot SRAMs clocked outside a        7.9           canceller, tracking
capture and a pass
estimator's registers (``u_control`` 2.18,          6.5           canceller, workload,
``u_peak`` 1.25) and clock tree clocked while idle                a pass
lane canceller registers (1,693 flops, 3.41 mW)     up to 3.0 a   every mode
clocked every cycle, where much of the pipeline     lane, 12 in
moves once a sample (one cycle in eight)            all
lane acquisition registers (2,675 flops) clocked    0.8 a lane,   canceller, tracking
outside a pass                                      3.3 in all
=================================================== ============= ====================

The tap registers (``u_taps``, 2,520 flops) already draw nothing between commits, behind
their clock gates. The reference history SRAMs (four a lane, 2.78 mW each) are read for
the taps and written once a sample; the share of cycles without an access was not
measured, so what gating their clocks would save is not known. The canceller saving is
an upper bound, since the flops' clock pin power was not split from their data power.

What was not measured
---------------------

* The whole workload run at gate level, which would take over seven hours in the simulator; the
  window lies inside the pass instead, and the comparison above accounts for the
  difference on the lane.
* Glitch power, since the simulation has no cell delays, as in sign-off.
* The scan shift mode, the ECO revision's top and any corner but the typical one.
* Any SRAM behaviour beyond the Liberty model, which charges each clock edge alike; an
  access-dependent model would move every SRAM figure here.
* The "(no module)" cells, 6.7 to 12.0 mW a lane, which lost their hierarchy in
  synthesis or were added by the layout; they are counted in the groups but not in any
  module.
* Sign-off's power check was rerun for the lane only. The estimator and top figures are
  the recorded ones of the release run.
