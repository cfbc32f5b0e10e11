Hold padding, cell growth and the ECO revision's budgets
========================================================

The top placed 19,790 standard cells against 4,834 synthesized (pass 5), and sign-off
read 75 to 95 ps of hold slack left on the front-end inputs, each of which carried
about 350 ps (slow corner) of hold buffers. The ECO revision then had to step 107 of
those buffers down to meet its 509 ps budgets. This record follows one input,
``fe_ref_data[24]``, through the flow of pass 5 and compares it with a one-corner session
on sign-off's extraction, then counts the cells of every level by kind.

One input through the flow
--------------------------

Both views use the same constraints: the input delay counts from the register nearest
the mean clock arrival (the reference pin), with a -min of 0, 5% early and late derates
on cells and nets, 8 ps of hold uncertainty and the flow's hold margin of 10 ps. The
reference pin's clock takes the early derate and the port register's the late one, and
no reconvergence credit applies between an input's reference and its capture, so about
5% of each clock path counts against hold.

============================ ================ ================ ========= ========= ================
stage and view               reference (ps)   port register    hold fast hold slow hold buffers
                             fast / slow      fast / slow      (ps)      (ps)      added
============================ ================ ================ ========= ========= ================
clock tree, before its hold  346.2 / 631.2    394.2 / 720.3    -39.3     -62.8     2 HB4 (143 ps
repair (placement estimate)                                                        slow)
routing, before its hold     (another pin,    (global routes)  +22.7     +78.8     3 HB1
repair (global routes)       same mean)
timing ECO                                                                         1 HB1
sign-off extraction, one     318.1 / 590.2    359.2 / 671.1    +92.3     +204.2
corner (final)
============================ ================ ================ ========= ========= ================

The reference and the port registers kept about the same distance (48 and 89 ps at the
clock tree, 41 and 81 ps at the end), so neither the reference pin nor the corner moved
the result. The slow corner bound the first repair, which took two of the largest hold
cells where 73 ps (slow) would do. The routing stage then found the path 23 ps above its
margin and still added three cells, and the timing ECO one more. Its log shows the
pattern: 61 ends missed hold, and the repair added 1,495 buffers.

The cause is the place-and-route tool's hold repair, which by default also pads ends
that already meet the margin, and does so again at each stage that repairs. The flow now
asks it to repair only ends that miss the margin (``tools/layout_hooks.tcl``, through
the flow's ``::hold_repair_options``), at every stage.

Cells by kind
-------------

The router-stage repair of pass 5 also inserted 5,977 buffers in 5,373 nets, for 6,646
nets into or over the partitions that the tool wanted sharper edges on, against
crosstalk from neighbouring wires. No limit of this design asks for that, and sign-off
times without crosstalk, so the hook turns those cures off. The top's reset input then
lost the buffer that had come with them, and sign-off's electrical check asked for one
(``1 ports meet logic with no buffer or pad between: core_rst_n``), so the top's
settings keep a buffer on every port.

``python3 scripts/cell_kinds.py build/LEVEL/final.def`` counts the placed standard cells
by the names that each step gives them. Before is pass 5 (N = 4, commit 97648b7); after
is the frozen two-correlator design (commit 06c7058, N = 2, with the hooks and the
partitions' hold margin at 16 ps).

===================== ======== ======== ======== ======== ======== ========
kind                  top      top      lane     lane     est.     est.
                      before   after    before   after    before   after
===================== ======== ======== ======== ======== ======== ========
logic                 4,842    4,768    44,835   35,447   33,337   33,732
clock tree            202      206      809      728      217      220
hold buffers          2,380    890      3,989    3,624    1,063    658
port buffers          383      494      375      410      370      370
slew and load buffers 5,862    248      4        20       6        1
setup repair buffers  6,121    3,142    2,943    2,608    2,315    2,515
placed cells          19,790   9,748    52,955   42,837   37,308   37,496
synthesized           4,834    4,851    45,071   35,672   33,456   33,879
===================== ======== ======== ======== ======== ======== ========

In the partitions the growth over synthesis is mostly hold buffers and setup repair.
Of the 4,618 loads that the lane's hold buffers drive, 2,658 are scan inputs of the next
flop in a chain (1,429 in the tap banks), 1,185 the tap banks' copy from the shadow to
the active bank, 289 SRAM pins, where the macro's 50 ps hold time meets a short path,
and the rest other logic. Without the padding, sign-off read the
lane's worst hold path, a write into the received-snapshot SRAM, at +4.0 ps and the
estimator's at +5.8 ps against the flow's 10 ps margin, because the repair runs on global
routes. Both partitions now repair to 16 ps, which adds hold buffers where they are
needed and nowhere else.

After the change the base revision's 258 front-end inputs leave a one-corner session on
sign-off's extraction with 20.2 to 64.1 ps of hold slack at the fast corner (median
35.6 ps, against 75 to 95 ps before), and 51.8 ps or more at the slow corner. The
remainder over the 10 ps margin is the clock-tree stage's repair, where the slow corner
binds and the hold cells come in steps of 13 to 35 ps (fast). The ECO revision steps no
hold buffer down, where pass 6 stepped 107.

The ECO revision's budgets
--------------------------

``signoff/griffin_ec_eco.toml`` held a ``[[timing.port]]`` entry of 509 ps for the
front-end ports after the included locked entry of 407 ps, and the first entry that
matches binds. A scratch copy of the ECO constraints with ``::whatif_fe_budget`` at 450
ps passed sign-off's sdc check (``--only sdc``, 21 of 21 items), so the 509 ps entry held
nothing. The entry is gone, and ``make check-eco`` now holds the ECO constraints, as the
timer read them in flat timing (``write_sdc``), to 509 ps on all 387 front-end ports
(``scripts/check_port_budgets.py``). It fails on a constraint file at 450 ps
(``tests/cases/checks/eco_budget_low.sdc``, in ``make check-scripts``).

Not checked
-----------

The before and after columns differ in the correlator count as well as in the flow, so
the logic rows change for both reasons; the hold, slew and setup rows change mostly by
the flow. No run isolated the two hook settings from each other.
