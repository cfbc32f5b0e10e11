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
=====  ============  ============  ===============  =========  ============  ========  ====  ========  =====

Pass 1 placed the first full RTL in partitions widened from the plan (lane
120.96 x 177.12 um, estimator 99.36 x 177.12 um); its top failed only on scan ports.
Pass 2 is the first one routed at every level, in the same widened outline; the
top's misses were all scan paths that the flow timed at the core period. Pass 3
is on the derived outline (480.384 x 282.960 um) with the scan budgets of the
constraints' second round, and its layouts are the ones in the README.

Records
-------

* ``01_correlator_count.rst``: first cell counts and the choice of NUM_CORRELATORS.
* ``02_estimator_area.rst``: the estimator's area round and what it cost in cycles.
* ``03_outline_and_first_route.rst``: the derived outline, the SRAM clock fault and
  the scan budgets, and the first routed pass.
* ``04_whatif_509ps.rst``: the base revision timed against the ECO's 509 ps budgets.
