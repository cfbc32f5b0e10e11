Two correlators a lane against four
====================================

The correlator count was 4 until pass 6, kept because the requirement states its
acquisition bound for four correlators. The specification's sizing rule sets the count,
within the accepted 2 to 6, to the one whose synthesized lane comes nearest the planned
24,000 cells, and the planned size is corrected where the design is still off. By the
lane's own synthesis that count is 2 (35,672 cells against 45,071 at 4,
``01_correlator_count.rst``). Pass 7 freezes the RTL at N = 2 (commit 06c7058), with the
outline derived again from its synthesis, and measures the acquisition bound on a copy
of the RTL built with N = 4.

The same commit carries the fixes of the change's review (doc/design_review.rst, T1 to
T9), of which one changed the estimator: chains outside a command are now tracked while
it runs, which added 287 cells there. The flow of pass 7 also repairs hold only where an
end misses its margin (``10_hold_padding_and_cell_growth.rst``), so the placed counts and
the hold figures below change for both reasons.

Comparison
----------

Pass 5 and 6 figures are from the ``make signoff`` run of commit 97648b7, pass 7 figures
from the run of commit 06c7058 (both in ``signoff.csv``), and the acquisition from
``make acquisition``.

================================ ======================= =======================
figure                           N = 4 (passes 5 and 6)  N = 2 (pass 7)
================================ ======================= =======================
lane cells, synthesized          45,071                  35,672
lane cells, placed               52,955                  42,837
estimator cells, synthesized     33,456                  33,879
estimator cells, placed          37,308                  37,496
top cells, synthesized           4,834                   4,851
top cells, placed                19,790                  9,748
placed in all (four lanes)       268,918                 218,592
lane outline (um)                85.104 x 241.920        77.760 x 226.800
estimator outline (um)           57.456 x 241.920        62.208 x 226.800
die (um)                         480.384 x 282.960       457.920 x 267.840
die area (um^2)                  135,929.5               122,649.3
setup, lane / est. / top         +16.1 / +18.8 / +15.5   +30.5 / +24.2 / +157.3
setup, ECO revision              +15.7                   +79.9
hold, lane / est. / top          +8.7 / +4.0 / +12.2     +10.2 / +9.5 / +8.8
flat setup / hold                +11.4 / +9.3            +12.2 / +10.0
power (mW), lane / est. / block  53.5 / 32.1 / 272.9     50.7 / 32.1 / 260.9
power (mW), top's own            26.7                    26.1
IR drop, lane / est. / top       0.43 / 0.46 / 1.04%     0.55 / 0.39 / 1.03%
ECO cells added and moved        159 and 18 (593 max)    38 and 5 (292 max)
acquisition at N = 4             2,239,349               2,239,349 (copy)
acquisition as shipped           2,239,349               4,358,571
correlation pass                 131,214 x 4             262,271 x 2
================================ ======================= =======================

Slack is sign-off's worst in ps (setup at the slow corner, hold at any). Placed counts
leave out taps and fill.

The block's power is the top's ``power_mw`` at sign-off, for the top-level testbench's
workload at the typical corner. It is the whole block, not the top's own cells and
macros, because sign-off counts each partition copy at its own run's ``power_mw`` (the
partitions' timing models carry no power). The top's own power is that figure less four
lanes and the estimator: 260.895 - 4 x 50.689 - 32.076 = 26.06 mW at N = 2, and
272.887 - 4 x 53.538 - 32.081 = 26.65 mW at N = 4 (``signoff.csv`` of the two runs). At
N = 2 the top's ``power/instances.tsv`` adds up to the same 26.06 mW: 5.62 mW of standard
cells and 8.44 mW of snapshot SRAMs by their Liberty, plus the specification's
4 mW for each of the three 256x128 macros (12.00 mW, ``macro_mw`` in
``signoff/griffin_ec.limits.toml``), which sign-off adds to the Liberty figure. The SRAM
figures make both numbers estimates.

Sign-off lines
--------------

The pass 7 runs ended with these lines::

    SIGNOFF PASS ec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ec_estimator: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS griffin_ec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS griffin_ec_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: every level and check passed

and the acquisition check with::

    check_acquisition: PASS, 2,239,349 cycles against 2,300,000 (2.6% margin)
    check_acquisition: PASS, the worst case gives 4,375,326 cycles, +0.39% from ACQ_CYCLES (at most 1%)

What changed and why
--------------------

Six complex multipliers now take 13,600 of the lane's cells where eight took about
22,600, and the lane's die is 14% smaller. The estimator's cells rose slightly, by the
tracking change, and its die is wider by one step because the outline script sizes it
from its synthesized area. The top's own logic is unchanged, and its placed count fell
by half, mostly by the flow change. With the smaller lanes the die fell from 135,929.5 to
122,649.3 um^2.

Each correlation pass takes 262,144 cycles instead of 131,072, so the shipped design's
worst-case 16-tap acquisition is 4,375,326 cycles (measured 4,358,571), against the
requirement's 2.3 million, which is met by the four-correlator copy (2,239,349). The
sign-off bench's runs grew from about 28 s to 43 s, over the 40 s that sign-off
suggests for its gate and mutant runs.

Not checked
-----------

No layout at N = 4 was built with the pass 7 flow, so the table does not separate the
correlator count from the flow change. The four-correlator copy is simulated only, not
synthesized or laid out.
