First whole sign-off runs
=========================

Every level was taken from its routed layout through one whole ``signoff run`` in both
modes, first the lane and the estimator on the layouts of commit 3d8c3ce
(``make signoff``), after partial runs on the layouts of commit 919fa0f had shown what
to fix. Four faults came out of them.

Gate-level runs failed from random starts
-----------------------------------------

Every gatesim run of both partitions failed from the first random start and from all
ones, at the first register read::

    BENCH FAIL: response header e7280814 does not match the request to 000 (t=76000)
    BENCH FAIL: response header 00000000 does not match the request to 520 (t=2240000)

The same bench failed on the RTL built with random initial state, so the netlists were
not at fault. Before the first ``cfg_clk`` edge the configuration port's valid and its
reset synchronizer hold power-up values, and the testbench's host took the word on
``cfg_out`` as a response, which put every later response one word late. The host now
takes words only while ``cfg_rst_n`` is high, as the interface asks of any host. A
second start failed on the snapshot stream's empty-pop assertion in the first core
cycle, again on random state; the assertion now waits for a reset to have been seen.

Static drop at the estimator's support lists
--------------------------------------------

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1163 % (at most 1), 7.81 mV at g_support[1].u_support.u_macro (4.12, 35.712)
            fail drop/VSS: 1.2959 % (at most 1), 9.07 mV at g_support[1].u_support.u_macro (4.12, 35.712)

The 32x46 support-list macros are 6.08 um wide, so one M5 strap of the 5.4 um core grid
crossed each of them and carried the whole macro current. Elsewhere the drop stayed under
1.7 mV. M5 straps every 1.08 um over each memory, joined to M6, brought it to 0.48%.

Slew at an estimator hold buffer
--------------------------------

An earlier partial run read one hold buffer's output at 327 ps against the 320 ps
limit, where the flow's estimate had it under. Routing now repairs slew and
capacitance with 10% margin, and once more after hold repair; the electrical check
passes at every level.

Estimator mutants
-----------------

The estimator's own draw (its modules only) caught 18 of 30 (bar 26) and 13 of 20 in
control (bar 14). The testbench gained checks for those survivors: settings read back
after other blocks' writes, the taps found after a load, a saturating update, a peak
tie that the lower candidate must win, and a pursuit case whose chains need one, two
and three old atoms and one and two residual sweeps. On the chained design of pass 5
the draw catches 25 of 30 and 18 of 20. The five general survivors change nothing that
a short run reaches (a shifter's overflow path, a compare below -2^31, a clear of a
register that is already zero, a write in a cycle without a valid word), and the miss
stays in ``signoff/pending``.

=========================  ============  ============
check                      before        after
=========================  ============  ============
gatesim, lane              0 of 12       12 of 12
gatesim, estimator         0 of 12       12 of 12
ir, estimator              1.30%         0.48%
slew, estimator            327 ps        within limit
mutants, estimator draw    18 of 30      25 of 30
=========================  ============  ============

On commit 3d8c3ce the lane passed its whole run (SIGNOFF PASS, 27 checks), the
estimator failed only its mutant draw, and the top passed every check but the levels
check, which the estimator's run held open, and the mutant draw of that commit's
bench.

Pass 5
------

One ``make signoff`` on commit 1f504a7 (chained residual sweeps) ran all three levels
whole, with the partitions side by side and the top beside the project's checks::

    SIGNOFF PASS ec_lane: 27 passed
    SIGNOFF OPEN ec_estimator (not signed off): 26 passed; open: mutants
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.004664 ns (at least 0), scan_in[9] to u_lane2/scan_in[1]
    SIGNOFF FAIL griffin_ec (not signed off): 27 passed; failed: slack; open: levels

The top's one miss is a scan input in the functional mode, where the configuration
leaves 50 ps outside the port; the flow had closed the top at +3.1 ps, and sign-off's
extraction read 7.8 ps less on that path. Every project check passed: flat timing
(+5.5 ps setup, +6.1 ps hold), 24 scan chains, the four-state reset check, port
registers within 17.3 ps of the mean arrival, channels, utilization, SLVT share, and
the acquisition, tracking and reacquire runs. Each level's figures are in
``signoff.csv``. The layout pictures of this pass are doc/griffin_ec_layout.png,
doc/ec_lane_layout.png and doc/ec_estimator_layout.png (``make image-LEVEL``).

The project's equivalence step in CI (``make ci-equiv``) ended without an answer on
this lane (exit 2, no relation found for the registers that an x of the reference
reaches), while sign-off's own equiv and rtl checks of the same lane passed, and the
same step passed on the commits before the chained sweeps. Naming the reset did not
help within the checker's 1,800 s budget. The reference holds x where the RTL leaves a
value open, such as the delay line read outside its seven words for a header that the
estimator never sends. With ``golden_x: dont_care`` the lane is proved equal in 20 s
(commit ba4fd3b), and a netlist with one XOR cell swapped for an XNOR still fails it
(exit 1).

Timing ECO of the top
---------------------

The top's miss was closed by a scripted stage on its routed database
(``flow/eco_timing.tcl``, commit 55bb078): repair to a 20 ps setup margin, the wires of
the 174 nets on new or resized cells destroyed and routed again, and the final views
rewritten. No partition input changed, so their runs of pass 5 stand, and the top's
whole run, flat timing, clock and floorplan checks and scan shift were repeated::

    SIGNOFF OPEN griffin_ec (not signed off): 28 passed; open: levels

==========================  ==============  ==============
top, func                    route           timing ECO
==========================  ==============  ==============
flow setup / hold (ps)       +3.1 / +6.1     +23.6 / +12.4
sign-off setup (ps)          -4.7            +15.5
sign-off hold (ps)           +7.9            +12.2
flat setup / hold (ps)       +5.5 / +6.1     +11.4 / +9.3
router violations            0               0
==========================  ==============  ==============

The what-if run at the ECO revision's 509 ps budgets (``make whatif``) now misses setup
by 12.7 ps on 17 reference inputs, where pass 3 met it by 47.4 ps. Each such input
carries about 350 ps of hold buffers, which the top's hold repair added against the
0 ps minimum input delay, so the ECO revision will have to trim them.
