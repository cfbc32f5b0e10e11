Correlator count and first cell counts
======================================

The first synthesis of every level came out near twice the cell estimates of the
plan, so the correlator count was set from measured lane sizes before the layout was
sized. Every count below is from synthesis of the lane alone at the slow corner with
the flow's libraries (LVT, RVT and SLVT), 3 threads and a 1017.25 ps clock, on the RTL
after the lane's area round (commit "Cut the lane by 2,300 cells").

========================  =========  =========  =========  =========  =========
NUM_CORRELATORS            2          3          4          5          6
========================  =========  =========  =========  =========  =========
cells, first RTL          39,464     42,185     48,195     52,734     56,080
cells, after area round   36,644     41,741     45,916     48,888     50,710
registers                 7,275      7,980      8,677      8,992      9,281
estimated slack (ps)      +1         +4         +4         +6         +4
========================  =========  =========  =========  =========  =========

No count comes near the plan's 24,000 cells a lane. Eight complex 18x16 multipliers
(four in the canceller, because every reference can hold a delay-0 tap that must be
multiplied in the receive cycle, and four correlators, because the sweeps need full
products) take about 22,600 cells, and the two tap banks 2,520 registers.

N = 2 is nearest the estimate, but it was not chosen. The requirement bounds the
acquisition at 2,300,000 cycles with four correlators, and at N = 2 the shipped netlist
would take about 4.41 million cycles (model/budget.py), so the bound would be tested
only on a netlist that is never built. N stays at the planned 4, and the specification
carries the table above.

The estimator came out at 45,422 cells in its first synthesis (plan 19,000, locked
limit 38,000) and at 33,365 after its area round, which moved the row accumulators
into spare Gram macro words and kept one complex multiplier. The top's own logic is
4,900 cells against an estimate of 11,000.

Not checked: the cell count of a lane at N = 2 after placement.
