Outline and first routed pass
=============================

The partitions came out about twice the plan's cell count, and at the plan's widths
(lanes 63 um, estimator 47 um, 177 um tall) the lane's cells alone were 110% of its
free core. Widening the partitions instead gave a 630 x 219 um top (2.87:1) against
the rectangle near 1.7:1 that the specification asks for. The outline is now derived by
``flow/outline.py`` from the synthesized cell areas, the growth measured through the
clock tree and routing (lane 1.18, estimator 1.16) and the utilization targets, with
one height for every partition, chosen so that the die is 1.70:1. The 2 um macro halos
count as free core, as the utilization definition (standard cells over core less macro
area) has it. Counting them as blocked routed the lanes at 45.6%.

=====================  ====================  ====================
item                   first placement       derived outline
=====================  ====================  ====================
die (um)               666 x 219 (3.04:1)    480.384 x 282.960 (1.70:1)
lane (um)              120.96 x 177.12       85.104 x 241.92
estimator (um)         99.36 x 177.12        57.456 x 241.92
channels (um)          6                     6.48, north 10.80
=====================  ====================  ====================

Two faults of the first clock tree stage were found on the way. The stage hung each SRAM
clock pin on the nearest flop leaf, which could be behind a clock gate, and the sign-off
rtl check then found the lane SRAMs' clocks different from the RTL. Each SRAM now gets
its own copy of an ungated leaf buffer. At the top, the flow's SDC timed the scan ports
at the core period across up to 450 um of die, and repair grew the top's cells from
1,929 to 2,849 um2 chasing paths that sign-off never times. The scan ports now have
budgets that split the period between the partitions' scan pins and the top's wire.

Pass 3 of the run table (build/flow/records.txt, flow timing with both corners loaded):

==============  ============  ==============  =============  ========  ====  ========  =====
level           setup (ps)    TNS (ps)        hold (ps)      overflow  DRC   cell um2  util
                slow / fast                   slow / fast
==============  ============  ==============  =============  ========  ====  ========  =====
ec_lane         +22.3/+203.5  0               +22.7/+7.4     0         0     7,798     49.8%
ec_estimator    +21.2/+200.9  0               +19.6/+10.3    0         0     5,385     52.2%
griffin_ec      +84.5/+369.1  0               +20.8/+9.8     0         0     2,578     7.6%
==============  ============  ==============  =============  ========  ====  ========  =====

The hierarchy timed flat (``make flat-timing``) gives +21.2 ps setup at the slow corner
and +7.4 ps hold at the fast corner in the functional mode. Sign-off's timing group on
these layouts (``signoff run signoff/LEVEL.toml --only timing``) passes slack,
corners, parasitics and electrical on the lane (func setup +31.9 ps at SS, hold +5.2 ps
at FF) and every timing check on the top (setup +118.0 ps, hold +9.5 ps, timed by the
partitions' views). Not run in this pass: whole sign-off, DRC and LVS on the GDS,
static IR drop, and the estimator's timing group. The SRAMs have no drawn
layout in the kit and are empty in the GDS. One estimator pin is over its slew limit
at the slow corner (327 ps against 320).
