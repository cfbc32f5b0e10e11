Runs
====

Each row is one pass of the flow at one level. Setup and hold are the flow's own timing
after the stage named, at the slow and the fast corner (ps), with 5% OCV and the
specification's uncertainty; they are not sign-off figures. Area is standard-cell area
without fill and taps. A record follows the table for every run that decided something.

=====  ============  ============  ===============  =========  ============  ========  ====  ========  =====
pass   level         stage         setup slow/fast  TNS (ps)   hold          overflow  DRC   cell um2  util
=====  ============  ============  ===============  =========  ============  ========  ====  ========  =====
1      ec_lane       place         -48.8            -731       n/a           n/a       n/a   n/a       47.1%
1      ec_estimator  place         +42.6            0          n/a           n/a       n/a   n/a       50.9%
1      griffin_ec    place         -304 (scan)      n/a        n/a           n/a       n/a   n/a       n/a
2      ec_lane       route         +11.8/+162.6     0          +22.9/+8.7    0         0     8,043     48.9%
2      ec_estimator  route         -28.4/+152.0     -598       +17.4/+8.9    0         0     5,352     50.7%
2      griffin_ec    route         -384.8/+35.5     -51,344    +27.6/+10.2   0         0     2,693     n/a
3      ec_lane       route         +22.3/+203.5     0          +22.7/+7.4    0         0     7,798     49.8%
3      ec_estimator  route         +21.2/+200.9     0          +19.6/+10.3   0         0     5,385     52.2%
3      griffin_ec    route         +84.5/+369.1     0          +20.8/+9.8    0         0     2,578     n/a
4      ec_lane       route         +22.2/+197.6     0          +23.2/+7.7    0         0     7,798     49.8%
4      ec_estimator  route         +22.6/+195.7     0          +26.5/+10.3   0         0     5,435     52.7%
4      griffin_ec    route         +7.1/+372.2      0          +24.1/+9.4    0         0     2,447     n/a
5      ec_lane       route         +11.4/+201.1     0          +25.8/+9.3    0         0     7,965     50.8%
5      ec_estimator  route         +17.8/+176.4     0          +20.8/+6.5    0         0     5,382     52.2%
5      griffin_ec    route         +3.1/+348.1      0          +16.8/+6.1    0         0     2,541     n/a
5      griffin_ec    timing ECO    +23.6/+348.1     0          +32.2/+12.4   n/a       0     2,545     n/a
6      griffin_ec    ECO revision  +20.0/+241.7     0          +32.2/+12.4   n/a       0     2,557     n/a
7      ec_lane       route         +19.3/+211.3     0          +25.0/+10.4   0         0     6,470     50.7%
7      ec_estimator  route         +12.2/+196.4     0          +13.1/+10.6   0         0     5,398     51.2%
7      griffin_ec    route         +144.9/+390.3    0          +24.5/-1.8    0         0     1,762     n/a
7      griffin_ec    timing ECO    +144.9/+390.3    0          +24.5/+10.0   n/a       0     1,763     n/a
7      griffin_ec    ECO revision  +77.5/+287.6     0          +24.5/+10.0   n/a       0     1,766     n/a
8      ec_lane       route         +22.9/+207.8     0          +17.1/+11.5   0         0     6,522     51.1%
8      ec_estimator  route         +21.4/+195.5     0          +19.8/+10.9   0         0     5,492     52.1%
8      griffin_ec    route         +12.0/+376.1     0          +21.3/-5.8    0         0     1,747     n/a
8      griffin_ec    timing ECO    +30.0/+376.1     0          +38.4/+11.4   n/a       0     1,750     n/a
8      griffin_ec    ECO revision  +75.3/+284.8     0          +38.4/+11.4   n/a       0     1,753     n/a
9      ec_estimator  route         +15.0/+209.3     0          +24.2/+4.6    0         0     5,559     52.7%
9      griffin_ec    route         +158.8/+380.5    0          +19.6/+3.6    0         0     1,885     n/a
9      griffin_ec    timing ECO    +158.8/+380.5    0          +19.6/+10.1   n/a       0     1,887     n/a
9      griffin_ec    ECO revision  +76.0/+286.9     0          +19.6/+10.1   n/a       0     1,890     n/a
10     griffin_ec    route         +138.2/+386.0    0          +25.0/+2.1    0         0     1,774     n/a
10     griffin_ec    timing ECO    +138.2/+386.0    0          +30.4/+10.2   n/a       0     1,780     n/a
10     griffin_ec    ECO revision  +76.7/+263.2     0          +30.4/+10.2   n/a       0     1,782     n/a
=====  ============  ============  ===============  =========  ============  ========  ====  ========  =====

Pass 1 placed the first full RTL in partitions widened from the plan (lane
120.96 x 177.12 um, estimator 99.36 x 177.12 um); its top failed only on scan ports.
Pass 2 is the first one routed at every level, in the same widened outline; the
top's misses were all scan paths that the flow timed at the core period. Pass 3
is on the derived outline (480.384 x 282.960 um) with the scan budgets of the
constraints' second round. Pass 4 (commit 3d8c3ce) routes with 10% slew margin and adds
memory straps in the estimator, and is the first to go through whole sign-off runs
(``05_whole_signoff.rst``). Pass 5 (commit 1f504a7) carries the chained residual sweeps
(``06_chained_sweeps.rst``) with the dense straps kept to the support lists, and its
top gains a timing ECO on the routed layout (commit 55bb078). Pass 6 is the ECO revision
of the top (``07_eco_revision.rst``), a script on pass 5's final top, and comes with the
seventh bench run (``08_shifter_clamp_test.rst``). Pass 7 is the design frozen at two
correlators a lane (commit 06c7058) on its own derived outline (457.920 x 267.840 um),
with the flow's hold repair limited to ends that miss the margin
(``10_hold_padding_and_cell_growth.rst``, ``11_two_correlators.rst``); its layouts, built
by ``make signoff`` in a clean clone, and the sign-off runs of the README's commit are
the ones in the README. Release 1.0 (commit 93d54de, ``16_release_1_0.rst``) rebuilt
the same layouts in a clean clone, and its sign-off figures equal pass 7's, as do release
1.0.1's (commit 516d970, ``19_release_1_0_1.rst``). Pass 8 is release 1.3 (commit
160fd66, ``24_release_1_3.rst``), with the port faults mended, spare banks kept clear of
the macros and the top's spare flops out of the tree's clusters. Pass 9 is release 1.4
(``25_release_1_4.rst``), with the estimator's factor and tracking bit mended; its lane is
pass 8's, unchanged. Pass 10 is release 1.5's top (``26_release_1_5.rst``), with its spare
stage placed timing-driven and the port register balance in its timing ECO; its lane and
estimator are pass 9's, unchanged.

Whole sign-off runs write their main figures to ``signoff.csv`` here (``make signoff``),
and each run's record check compares with the last.

Records
-------

* ``01_correlator_count.rst``: first cell counts and the choice of NUM_CORRELATORS.
* ``02_estimator_area.rst``: the estimator's area round and what it cost in cycles.
* ``03_outline_and_first_route.rst``: the derived outline, the SRAM clock fault and
  the scan budgets, and the first routed pass.
* ``04_whatif_509ps.rst``: the base revision timed against the ECO's 509 ps budgets.
* ``05_whole_signoff.rst``: the first whole sign-off runs, and the faults they found.
* ``06_chained_sweeps.rst``: two delay groups in one residual sweep, and the acquisition
  time it saved.
* ``07_eco_revision.rst``: the ECO revision, from the what-if misses to a layout that meets
  the 509 ps budgets.
* ``08_shifter_clamp_test.rst``: the bench run that reaches the estimator shifter's
  overflow clamp, and the mutant draw it closed.
* ``09_mutants_at_two_correlators.rst``: the mutant draws at two correlators, the shift
  case that reaches the clamp there, and which survivors were proved equal (two of 12).
* ``10_hold_padding_and_cell_growth.rst``: why the top placed four times its synthesized
  cells, the hold padding that the flow no longer asks for, and the ECO revision's
  budgets.
* ``11_two_correlators.rst``: the design at two correlators against four, level by
  level.
* ``12_handoff_views.rst``: the hand-off views held to their layouts, the models' OCV and
  pin capacitance, repeatable GDS streams and the committed views.
* ``13_tracking_intervals.rst``: the RLS interval beside a load, a pass and a sixteen-tap
  acquisition at the top, and where the sign-off bench's time goes.
* ``14_lane_survivors.rst``: the six survivors in the lane's modules, the pursuit run's
  exponent check that catches the top's mutant 11, and why the other five stay open.
* ``15_estimator_survivors.rst``: the four survivors in the estimator's control, why no
  run can catch them, and the lemmas that prove three of them equal.
* ``16_release_1_0.rst``: the release run, its verdicts and sign-off lines.
* ``17_handoff_constraints.rst``: stand-alone hand-off constraints, the shift files' reference
  pins behind a clock gate, and the check against sign-off's timer.
* ``18_parent_test.rst``: both hand-off revisions placed, routed and timed in a parent, and
  why the test times with propagated clocks.
* ``19_release_1_0_1.rst``: the release run of 1.0.1, its verdicts, hand-off checks and CI.
* ``20_power_by_mode.rst``: each level's power by group and module in the workload,
  tracking, acquisition and canceller modes, on the routed netlists, against sign-off's
  figures, and the savings it points to.
* ``21_sram_clock_gating.rst``: each SRAM macro clocked through a gate enabled by its
  access, the clock tree stage that drives it, and the power and timing it gave.
* ``22_release_1_1.rst``: the whole sign-off that recorded the gated design's figures,
  the release run of 1.1, its verdicts, hand-off checks and the new checks of the gated
  clocks.
* ``23_release_1_2_candidate.rst``: spare cells and the metal revision register, the four
  faults that sign-off and the project's checks found in them, the release run of 1.2 and
  the two checks it failed, and the state of metal revision 1.
* ``24_release_1_3.rst``: the four port faults of release 1.2 and their tests, the flat
  SRAM derate, the spare bank and spare flop faults that the first whole sign-off of the
  new layouts found, and the release run of 1.3.
* ``25_release_1_4.rst``: the estimator's factor and tracking-bit faults of release 1.3 and
  their tests, the spare bank placed inside a partition, and the release run of 1.4.
* ``26_release_1_5.rst``: the two faults of release 1.4 that no test saw and their tests,
  the port register clock balance in the timing ECO, the spare stage placed timing-driven,
  and the release run of 1.5.
