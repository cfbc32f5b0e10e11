Griffin-EC integration notes
============================

Griffin-EC is a hardened ASAP7 block, 457.920 x 267.840 um, that the front-end ASIC
carries twice, once per polarization. It holds four lane partitions, one estimator
partition and the top's own logic with three snapshot SRAMs, and it ships in two
revisions built from the same RTL. Ports, registers and the behaviour seen at them are
described in doc/interface.rst.

Unless a figure names another run, it comes from the release run of commit fb241b9
(release 1.5, ``make release`` in a clean clone with an empty build folder): the layouts
in ``build/LEVEL/``, the sign-off reports in ``build/signoff/LEVEL/`` (``report.json``
and the tools' reports beside it), and the project's checks in
``build/signoff/checks.log`` and ``build/checks/``. That run passed sign-off at every
level in both revisions, and every project check of ``make signoff``, but the hand-off
constraint check then failed on the top's functional mode at SS (see ``make
check-handoff-sdc`` below), so release 1.5 is not signed off, and the parent test did not run. The top's
clock arrivals and port slack below come from the sign-off runs with ``--record`` on the
same layouts (``runs/26_release_1_5.rst``), which equal the release run's figures. The
parent test's figures, and the reset path delays, come from the release run of commit
bb1cbcb (release 1.3), where the text says so. A few figures from
earlier release runs are kept where the text says so. SRAM timing and power rest on the
kit's typical-only SRAM models and the specification's SRAM power figures, and the
figures that rest on them are marked as estimates.

Revisions
---------

The base revision follows the front end's current floorplan and the ECO revision its
final one. A script makes the ECO revision from the base revision's routed database,
and the two differ only where the table says.

=============================== ============================ ============================
item                            base revision                ECO revision
=============================== ============================ ============================
front-end floorplan             the front end's current one  the front end's final one
residual pin group              from M7 track 3125, chain 0  from M7 track 4375, chain 3
                                westmost                     westmost
front-end port budgets          407 ps (40% of the period)   509 ps (50% of the period)
changes in the layout           none                         36 cells added and 1 moved
                                                             (0.3% of 10,891), 294 nets
                                                             routed again
placed standard cells           10,891                       10,927
worst setup slack, SS           +152.6 ps (``fe_rx_data``    +74.5 ps (``fe_rx_data``
                                in)                          in)
worst hold slack, FF            +6.9 ps (``cfg_in_data``     +6.9 ps (the same path)
                                into ``u_config``)
SLVT share                      2.5%                         3.2%
power of the whole block        195.7 mW (estimate)          195.8 mW (estimate)
hand-off file names             ``griffin_ec.*``             ``griffin_ec_eco.*``
=============================== ============================ ============================

Every other pin, the supply straps, the clock tree, the scan chains and both partitions
are the same in the two revisions. The supply pins and every signal pin outside the
residual group compare equal between the two final DEF files. The cell is named
``griffin_ec`` in both revisions' GDS, LEF, Liberty, netlist and SPEF, so you read one
revision at a time.

Placing the block
-----------------

Place the block unrotated and unmirrored (R0), with the front-end pins facing the front
end on the south edge. Its pins sit on the kit's standard tracks counted from the
block's own origin: M7 at x = 0.016 + 0.064 t, M6 at y = 0.016 + 0.064 t and M4 at
y = 0.012 + 0.048 t (um). If your tracks follow the same rule from your own origin,
put the block's origin on a multiple of 0.064 um in x and of 0.192 um in y, so that
every pin lands on one of your tracks.

The abstract obstructs M1 to M7 and every threshold-voltage layer over the whole
outline. You can route over the block on M8 and M9 only, and you reach every signal
pin from outside the outline on its own layer and track. The north and east edges
carry no pins.

Inside the outline, no cell stands within the core margin of 1.080 um of the edge. The
block keeps no halo of its own outside its outline, so leave room at the south edge for
the 388 M7 wires and at the west edge for the 120 M4 and M6 wires.

Pins
----

The front-end pins are on M7 at the south edge, in the front end's pin order, one pin
every sixth M7 track (0.384 um). Each pin is 0.032 um wide and reaches 0.070 um into the
block from the edge. Within a bus, bit 0 is westmost and the valid follows bit 127,
except in the ECO revision's residual group.

.. list-table::
   :header-rows: 1
   :widths: 28 8 22 22 20

   * - pins
     - count
     - base revision
     - ECO revision
     - order, west to east
   * - ``fe_ref_data``, ``fe_ref_valid``
     - 129
     - tracks 312 to 1080 (x = 19.984 to 69.136)
     - as base
     - data [0] to [127], then the valid
   * - ``fe_rx_data``, ``fe_rx_valid``
     - 129
     - tracks 1562 to 2330 (x = 99.984 to 149.136)
     - as base
     - data [0] to [127], then the valid
   * - ``clk_core``
     - 1
     - track 2812 (x = 179.984)
     - as base
     -
   * - ``fe_res_data``, ``fe_res_valid``
     - 129
     - tracks 3125 to 3893 (x = 200.016 to 249.168)
     - tracks 4375 to 5143 (x = 280.016 to 329.168)
     - base: data [0] to [127], then the valid. ECO: data [96] to [127], [64] to [95],
       [32] to [63], [0] to [31], then the valid

In the ECO revision the residual group starts exactly 1,250 tracks (80 um) further east.
Its chains run 3, 2, 1, 0 from west to east, starting at tracks 4375, 4567, 4759 and 4951,
with the bits of each chain ascending, so ``fe_res_data[0]`` is at x = 316.880 um. A
residual bit moves between 43.1 and 116.9 um, and ``fe_res_valid`` moves 80 um.

The configuration, reset and scan pins are on the west edge, one pin every 0.768 um,
from south to north in the order listed. An M6 pin is 0.070 x 0.032 um and an M4 pin
0.084 x 0.024 um, each starting at the edge.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 18 34

   * - group
     - layer
     - first pin
     - pitch
     - order, south to north
   * - reset and scan
     - M4
     - ``core_rst_n`` at y = 40.044 (M4 track 834)
     - 0.768 um (16 M4 tracks)
     - ``core_rst_n``, ``scan_en``, ``scan_in[0]`` to ``[23]`` (y = 41.580 to 59.244),
       ``scan_out[0]`` to ``[23]`` (y = 60.012 to 77.676)
   * - configuration
     - M6
     - ``cfg_clk`` at y = 120.016 (M6 track 1875)
     - 0.768 um (12 M6 tracks)
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_data[0]`` to ``[31]`` (y = 121.552 to
       145.360), ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_out_data[0]`` to ``[31]``
       (y = 147.664 to 171.472), ``cfg_out_valid``, ``cfg_out_ready`` (y = 173.008)

Coordinates are pin centres in um from the block's south-west corner, as written in
``build/griffin_ec/final.def`` and ``build/griffin_ec_eco/final.def``. The floorplan check
(``scripts/check_floorplan.py``) found all 388 front-end pins on their tracks in both
revisions and all 120 west pins on the west edge on M4 and M6.

Supplies
--------

The block has one supply, ``VDD`` at 0.70 V typical, and one ground, ``VSS``. Both are
brought out as M7 straps that run north to south across the block, and these straps are
the only supply pins.

======== ===================================== ========= ========== ======= ===================
net      straps (x of the centre, um)          width     pitch      count   extent in y (um)
======== ===================================== ========= ========== ======= ===================
VDD      8.520 to 454.600                      0.544 um  10.880 um  42      1.071 to 266.769
VSS      3.080 to 449.160                      0.544 um  10.880 um  42      1.071 to 266.769
VDD      131.408 and 285.136                   0.544 um             2       26.436 to 258.924
VSS      216.016, 369.808 and 452.880          0.544 um             3       29.136 to 261.624
======== ===================================== ========= ========== ======= ===================

The five shorter straps stand in the channels east of ``u_lane0``, one in each. That
gives 44 pin shapes on ``VDD`` and 45 on ``VSS`` in the LEF and the DEF of both revisions.

Connect your M8 supply straps to every one of these straps through V7. The block's
static IR drop below was computed with every M7 strap held at the ideal supply over its
whole length, so your grid must feed each strap, and the drop in your own grid down to
the straps counts against your own budget, not the block's.

Inside the block, ``flow/pdn.tcl`` builds the grid from M1 and M2 rails (0.018 um) under
the cell rows, M5 straps (0.120 um every 5.4 um), M6 straps (0.288 um every 5.4 um) and
the M7 straps above. Each partition brings its supplies up on 0.288 um M6 straps across
its width, 41 on ``VDD`` and 42 on ``VSS``, 5.4 um apart, and the top's M7 straps cross
them with V6 arrays at a cut pitch of 0.34 x 0.08 um, wider than the default so that the
cuts meet the deck's V6 spacing. The SRAMs' supply pins are M4 bars joined by the M5
straps above them.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail, shared as 1% in each partition and 2% in the top,
because the drops of the two levels add. Each level was analysed at the typical corner
(0.70 V) with its sign-off workload power, from ideal supplies at its own supply pins (the
partitions' M6 straps and the top's M7 straps). The top's analysis draws every partition's
power through the top's grid. The figures are estimates.

================= ====== ======== ======== ========
level             limit  ``VDD``  ``VSS``  worst
================= ====== ======== ======== ========
``ec_lane``       1%     0.25%    0.45%    3.15 mV
``ec_estimator``  1%     0.21%    0.33%    2.28 mV
``griffin_ec``    2%     0.81%    0.79%    5.65 mV
ECO revision      2%     0.81%    0.79%    5.65 mV
================= ====== ======== ======== ========

The worst stack is the top's drop and a lane's, 1.26% (8.80 mV) of the 3%. The figures are
``ir_drop_pct`` and ``ir_drop_mv`` in each level's ``report.json``, split by rail in
``ir/VDD.log`` and ``ir/VSS.log``.

Power
-----

The block draws 194.9 mW in the base revision and 195.1 mW in the ECO revision, about
278 mA at 0.70 V, while the top-level testbench runs its sustained workload
(``+test=workload``, 292,187 ns) on the final netlists at TT (0.70 V, 25 C). These are
estimates. The timing models carry no power, so add the block's figure to your own power
analysis yourself.

=================== ====== ============ ============= ============= =========== ===========
level               copies standard     SRAMs,        SRAMs, the    one copy    in the
                           cells        Liberty       specification             block
=================== ====== ============ ============= ============= =========== ===========
``ec_lane``         4      17.16        8.51          14.00         39.66       158.65
``ec_estimator``    1      6.45         0.78          9.00          16.23       16.23
top's own, base     1      5.13         2.93          12.00         20.07       20.07
top's own, ECO      1      5.28         2.93          12.00         20.21       20.21
whole block, base                                                               194.95
whole block, ECO                                                                195.09
=================== ====== ============ ============= ============= =========== ===========

Figures are in mW. Sign-off's ``power_mw`` of a level is the sum of its instances' power
(``power/instances.tsv``) and, for each SRAM, the specification's figure (4 mW per
256x128, 2 mW per 256x64, 1.5 mW per 256x32, 0.5 mW per 32x46, the ``macro_mw`` entries of
``signoff/*.limits.toml``), which sign-off adds to the SRAM's Liberty power. At the top,
the partitions' timing models carry no power. A whole sign-off run counts each partition
copy with its own run's ``power_mw``, so the top's figure is then the whole block. These
figures come from sign-off runs of selected checks, in which the top's ``power_mw`` counts
its own cells alone, so the whole block is that figure plus four lanes and the estimator
(20.066 + 4 x 39.662 + 16.235 = 194.949 mW). Note that the lane's run takes the activity
of ``u_lane0``, and all four lanes are counted at it.

Because each SRAM's clock is gated by its access (see "Clocks and timing"), a macro's
clock pin sees an edge only in a cycle that reads or writes it. Against release 1.0,
whose macros were clocked in every cycle, the SRAMs' Liberty power fell from 19.47 to
8.51 mW in a lane, from 16.63 to 0.78 mW in the estimator and from 8.44 to 2.93 mW in
the top's snapshot, and the whole block from 260.9 to 194.9 mW. The kit's SRAM model
charges its clock power on every edge at its clock pin, whatever the chip enable,
while a real macro gates internally on its chip enable, so every figure that involves an
SRAM is an estimate. In scan shift the gates' test enable clocks every macro on every
edge, and no power figure above covers that mode.

Clocks and timing
-----------------

=============== ============= ================================================
clock           period        notes
=============== ============= ================================================
``clk_core``    1017.25 ps    983.04 MHz, 8 cycles per sample
``cfg_clk``     4 ns          250 MHz, asynchronous to ``clk_core``
both, shift     10 ns         100 MHz in scan shift, with ``scan_en`` = 1
=============== ============= ================================================

The block is timed at SS (0.63 V, 100 C) with 5% OCV, and for hold also at FF (0.77 V,
0 C). The setup uncertainty is 30 ps on ``clk_core`` and 120 ps on ``cfg_clk``, the hold
uncertainty 8 ps. The SRAMs get a 10% derate, because their one view serves every
corner. The two clocks share no path except through the block's synchronizers.

Each SRAM wrapper clocks its macro through a clock gate (``ec_clock_gate``) that the
macro's access enables, with ``scan_en`` as its test enable. The clock tree stage swaps
each of these gates for an ``ICGx4`` placed beside the macro's clock pin and fed from the
input of the macro's leaf buffer. The macros are still clocked later than most flops. At
the top, with the 5% late derate, the three snapshot macros are clocked at 712.0 to 733.1
ps at SS against 631.8 to 725.9 ps at the top's flops other than the spares
(``scripts/check_clocks.py``). The top's thinnest hold at an SRAM input, +22.9 ps at FF on
the write data of ``u_snapshot.g_macro[0]``, is captured on the later macro clock. Like
every SRAM path, it is an estimate. The top's worst hold slack, +6.9 ps at FF in both
revisions, is on ``cfg_in_data[3]`` into the configuration port, and is also the block's
(the estimator's is +9.8 ps and the lane's +10.0 ps). The gates are inside the wrappers, and nothing at the
ports depends on them.

Port budgets
~~~~~~~~~~~~

The block assumes these delays outside its ports. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 14 30 16

   * - ports
     - clock
     - delay, max and min
     - mode
   * - front-end buses and valids (387 ports), in and out
     - ``clk_core``
     - 407 ps and 0, 509 ps and 0 in the ECO revision
     - functional
   * - configuration stream (``cfg_in_*``, ``cfg_out_*``), in and out
     - ``cfg_clk``
     - 1,800 ps and 0
     - functional
   * - ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk_core``
     - 50 ps and 0
     - functional
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``cfg_clk``
     - 1,600 ps and 0
     - functional
   * - every port but the clocks and resets
     - its domain's clock
     - 4,000 ps and 0 (40% of 10 ns)
     - shift
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - 1,000 ps inside the block, hold not checked
     - both

The scan ports carry only a short functional budget because scan data moves in shift
alone. The reset bound runs from the port through the synchronizers' clear to
``fe_res_valid``, ``cfg_in_ready`` and ``cfg_out_valid``. The longest of these paths
arrived 350.1 ps after the edge at the pin at SS and 189.4 ps at FF in the base revision
and 352.7 and 191.2 ps in the ECO revision, in both modes (``make handoff-sdc`` in the
release run of 1.3, ``build/handoff_sdc/timing/openroad/``); it was not measured on
release 1.4.

The delays do not count from the edge at the ``clk_core`` pin. Each delay names as its
reference pin the register whose clock arrival is nearest the mean arrival of the top's
own registers on that clock. Read the delays from the hand-off folder's
``constraints/griffin_ec.func.sdc`` and ``constraints/griffin_ec.shift.sdc``
(``griffin_ec_eco.*`` in the ECO revision), which write every reference pin out and
stand alone. The repository's files under ``constraints/``, from which they are written,
source the sign-off helper ``/opt/signoff/sdc.tcl`` to find that register and run only
in the project's flow. Your registers that launch into the
block or capture from it must therefore be clocked about one tree latency of the block
later than the edge at its ``clk_core`` pin. Give your clock tree the mean arrival below
as the block's insertion delay, at the same corner. The timing models start their
clock-to-output and check arcs at the ``clk_core`` and ``cfg_clk`` pins with the block's
tree included, so your timing with the models shows any difference. The models are
written without the functional SDC's port driver, and they leave out its bounds on the
paths between ``clk_core`` and ``cfg_clk``, which can only make a model tighter than the
block.

Time the block with propagated clocks at its ``clk_core`` and ``cfg_clk`` pins. Each
model also describes the block's tree by ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on these pins. Under an ideal clock a timer puts the
block's registers at the ideal latency and takes these arcs off the clock-to-output
and check arcs, so the block's pin then sees the edge a whole tree early. The arcs give
a range rather than the mean arrival that the budgets count from, so such timing does
not hold the block to its budgets either. These are the arcs of the base revision's
models in ``release/base`` for a rising edge at zero input transition, in ps. The ECO
revision's are within 0.5 ps of them.

======= ======================= =======================
corner  ``clk_core``, min, max  ``cfg_clk``, min, max
======= ======================= =======================
SS      575.28, 850.15          268.30, 330.34
FF      313.20, 444.64          146.47, 181.60
======= ======================= =======================

On release 1.0's base revision, timed on the parent layout of the parent test below,
ideal clocks without latency gave the front-end paths 52 to 84 ps more setup and hold
slack at SS than propagated clocks with the mean arrival on the parent's registers.
Ideal clocks with the mean arrival added on the parent's registers gave -6.2 ps of setup
on ``fe_rx_data`` and -475.0 ps of hold on ``fe_res_data``, because the tree was then
counted twice. The parent test of release 1.3 times with propagated clocks only.

Clock arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clock arrivals of the base revision in functional mode, in ps after the edge
at the clock pin (``timing/func/CORNER/sta.tsv`` of the sign-off run with ``--record``
on the same layouts, with the 258 input and 130 output registers that
``scripts/check_clocks.py`` found on the front-end paths; the mean is over the top's 1,793
``clk_core`` registers other than the spares, and the ``cfg_clk`` mean over its 156):

======= ================== ================ ================ =============== ===============
corner  mean of the 1,793  258 input        130 output       largest         ``cfg_clk``,
        ``clk_core``       registers        registers        distance from   mean of 156
        registers                                            the mean        registers
======= ================== ================ ================ =============== ===============
SS      658.5              644.4 to 668.2   643.0 to 659.1   15.5            255.5
TT      465.7              453.8 to 470.2   451.6 to 462.7   14.1            183.0
FF      354.8              344.1 to 356.3   341.8 to 350.8   13.0            141.2
======= ================== ================ ================ =============== ===============

The ECO revision's clock tree is the base revision's, and its figures differ by 0.1 ps at
most. With the 5% late derate, ``scripts/check_clocks.py`` reads the 388 port registers
at 669.6 to 696.0 ps, up to 15.6 ps from their own mean, against the specification's
30 ps. The timing ECO measures them on the extracted layout and would put buffers ahead
of early tree buffers where any lay more than 20 ps from the mean; on this layout it
needed none (``reports/port_balance.rpt``).

Slack left at the ports
~~~~~~~~~~~~~~~~~~~~~~~

This is the worst slack of the paths through each port group against the budgets above,
from sign-off's functional timing (``timing/func/CORNER/sta.tsv``). A positive figure is
time that the block does not need, and you can give it to your own paths only by
agreeing new budgets.

=========================== ============ ============ ============ ============
ports                       setup, SS,   setup, SS,   hold, FF,    hold, FF,
                            base         ECO          base         ECO
=========================== ============ ============ ============ ============
front-end inputs            +176.5 ps    +78.3 ps     +21.8 ps     +21.9 ps
residual outputs            +235.5 ps    +103.4 ps    +60.3 ps     +81.1 ps
configuration inputs        +1,297.6 ps  +1,297.6 ps  +43.7 ps     +43.7 ps
configuration outputs       +1,519.5 ps  +1,519.5 ps  +97.5 ps     +97.5 ps
=========================== ============ ============ ============ ============

The table takes each endpoint's worst path, from the sign-off runs with ``--record`` on
the release's layouts. The block's thinnest hold, +6.0 ps at FF, lies inside it, from
the ``fe_rx_data`` port registers to the lane words of ``u_strip``.

The residual of a sample leaves the block 9 cycles after its receive word arrives,
within the uplink receiver's limit of 12.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted asynchronously. The
top synchronizes each into both clock domains with a two-flop synchronizer that asserts
at once and releases on the second edge of its clock, so you need not release a reset on
a clock edge, but both clocks must run for the release to take effect.

A core reset alone clears every register of the core domain, the taps included, so the
host must program the block again afterwards. ``fe_res_valid`` falls as soon as
``core_rst_n`` is asserted, and front-end words presented during the reset are dropped.
Counting the first rising edge of ``clk_core`` at which ``core_rst_n`` is sampled high as
edge 1, the first sample accepted is the one whose valids are high at edge 3 (edge 4 if
the release falls in the synchronizer's setup window). A configuration reset alone
clears the packet port and both halves of the crossing handshake, and returns
``CORE_RESETS`` to 0. The core keeps running. ``cfg_in_ready`` is low while either reset
is asserted. The rules seen at the ports are in the interface description.

The timing models carry no arcs for ``core_rst_n`` and ``cfg_rst_n``, neither a recovery
or removal check nor a path to an output, because both resets are retimed inside the
block. You must apply their bound yourself. The block's constraints allow 1,000 ps from
either reset pin to the synchronizers' clear and to the three outputs that the clear
drops, and in the release run of 1.3 the longest of these paths took 352.7 ps at SS and
191.2 ps at FF (ECO revision; base 350.1 and 189.4 ps); release 1.4's were not measured.
Bound your own reset paths to both pins to 640 ps at SS, which left the block 7.3 ps of
margin on release 1.3, for example with
``set_max_delay 640`` to the two pins, so that an assertion reaches both domains and the
outputs within 1,000 ps of your reset source. No hold or removal check applies at the pins.

Hold both resets deasserted (high) while you shift scan chains. The four-state check
(``tests/xcheck/run.sh``) found no control output unknown after either reset.

Scan
----

Scan is full, with 24 chains, and no chain mixes clocks. In scan shift both clocks run at
100 MHz with ``scan_en`` held at 1, and the clock gates then pass the clock. This
includes the SRAM clock gates, whose test enable clocks every macro on every edge in
shift. Hold ``scan_en`` at 0 in functional mode. The top stitches each partition's
chains to its own ports.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 18 26

   * - ``scan_in`` bits
     - chains
     - domain
     - flops a chain
     - ``scan_out``
   * - [4c+3:4c]
     - 4
     - lane c (c = 0 to 3), ``clk_core``
     - 1,913 and 1,914
     - inverted on chain 4c
   * - [19:16]
     - 4
     - estimator, ``clk_core``
     - 1,505
     - inverted
   * - [22:20]
     - 3
     - top, ``clk_core``
     - 602 and 603
     - inverted on chain 22
   * - [23]
     - 1
     - top, ``cfg_clk``
     - 157
     - inverted

The kit's scan flops have only an inverted output, so a chain of an odd number of flops
returns its pattern inverted. The lengths and inversions are those of the scan shift
simulation (``tests/scan/run.py``), which shifted a random pattern through all 24
chains of each revision's routed netlists, with both clocks in phase, ``scan_en`` at 1,
both resets high, each bit applied on the falling edge and ``scan_out`` read before the
next rising edge. It also found all 37 macros clocked on every one of its 2,170 core
clock edges. The longest chain loads in 19.1 us at 100 MHz. Twelve flops of the top,
the reset synchronizers and the first stage of each configuration synchronizer, are on
no chain.

Halos and keep-outs
-------------------

Inside the block these clearances are the same in both revisions. The floorplan check
holds the macro halos and the clock check the channels.

===================================== ===============================================
item                                  clearance
===================================== ===============================================
SRAM macro halo, every level          2.0 um (no macro with a larger halo)
core margin, every level              1.080 um from the outline
partitions' supply connection         0.5 um round each partition, which keeps the top's
                                      M6 straps clear of the partitions' edges
plain channels between partitions     6.912 um, and 6.912 um from ``u_lane3`` to the east
                                      edge (limit 12 um)
north channel                         10.800 um (limit 12 um)
west column                           50.112 um, with the three snapshot macros, not a
                                      channel
===================================== ===============================================

Outside the block, keep your cells and wires on M1 to M7 off the whole outline, as the
abstract's obstructions require.

The ECO revision and its script
-------------------------------

The ECO revision comes with the script that turns the base revision's database into it,
``flow/eco_revision.tcl`` (``make eco_revision``). The ECO folder holds it under
``eco_script/``, with every repository file that it sources or reads at the same relative
path: ``flow/open.tcl``, ``flow/record.tcl``, the settings of both revisions and of the
outline, the layout hooks and the ECO revision's flow SDC with the functional files it
sources. The platform's own files are not copied. It reads the base revision's final
database (``build/griffin_ec/eco_timing.odb``) and parasitics
(``build/griffin_ec/final.spef``), with the margins of ``flow/settings/griffin_ec_eco.tcl``
(75 ps of setup and 20 ps of hold in its own timing), and runs these steps:

1. On every front-end input path that misses setup at 509 ps with that margin, it steps
   the hold buffers down one size at a time, while the path keeps its hold margin.
2. It moves the 129 residual pins to their ECO tracks and routes their nets again.
3. On the residual output paths, now longer, it steps hold buffers down in the same way.
4. Where a net still breaks a slew or load limit, or a path comes within the margin of its
   budget, it repairs with new buffers and resized cells, with every register held out
   of the repair and every cell of the base revision locked in place while the new ones
   are legalized, and routes the changed nets. It repeats this at most three times.

In the layout of release 1.5, step 1 stepped down 5 hold buffers on the inputs that missed
509 ps with the margin, and step 3 stepped down 57 on the residual outputs. The first
repair round took the worst setup slack from -151.9 ps to +76.7 ps, outside the 75 ps
margin, so no second round ran. It added 29 buffers and moved no cell. The script writes its counts to
``build/griffin_ec_eco/reports/eco_revision_changes.txt``, where "resized" counts only the
stepped hold buffers. Sign-off's frozen check counts every change against the base
revision's DEF and found 130 resized cells in the sign-off run with ``--record`` on the release's layouts.

The script stops with an error if the router leaves a violation, if a cell is removed,
or if more than 3% of the base revision's standard cells (307 of 10,242, taps and fill left
out) are added or moved. No register is added, moved or resized, so the clock tree and
the scan chains are the base revision's.

Running the script on a new base database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the base revision changes, rebuild the ECO revision from the new base as follows.
Keep ``FLOW_THREADS`` at 8, the count that built the layouts, because every layout stage
keys on it and would run again with another.

1. Build the new base revision to its final database. ``make eco_timing-griffin_ec``
   writes ``build/griffin_ec/eco_timing.odb`` and ``final.spef``, and ``make eco_revision``
   also brings them up to date first.
2. Run ``make eco_revision``. It writes ``build/griffin_ec_eco/final.def``, ``final.v``,
   ``final.sdc``, ``final.spef`` and ``final.gds``, copies ``synth.v`` and
   ``scan_chains.txt`` from the base, and logs each step as an ``eco:`` line in
   ``build/griffin_ec_eco/logs/eco_revision.log``. The allowance follows from the new
   base's cell count, and the log prints it first.
3. Run ``make check-eco``. It holds the ECO revision to its pin tracks, the SLVT share,
   509 ps on all 387 front-end ports, 30 ps at the port registers and the scan shift of
   all 24 chains, with the partitions as they are.
4. Run ``make signoff-griffin_ec_eco`` after the partitions' sign-off runs, because its
   levels check reads their runs in ``build/signoff/``. Its frozen check compares ports, clock tree, logic and outline with
   ``build/griffin_ec/final.def``.
5. Write the views with ``make views-griffin_ec_eco`` and ``make handoff-eco``.

Sign-off binds the locked 407 ps front-end entry ahead of any later one, so it does not
hold the ECO revision's constraints to 509 ps. ``make check-eco`` does. ``make whatif`` times the base
revision against the 509 ps budgets before you start.

Views
-----

Each revision is handed over as GDS, a LEF abstract, Liberty timing models at the slow,
typical and fast corners, a netlist, SPEF and the SDC of the functional and scan shift
modes, for the top and for both partitions. ``make handoff`` copies the base revision's files into
``build/handoff/base``, and ``make handoff-eco`` copies the ECO revision's into
``build/handoff/eco``. Both targets first bring the layouts and views up to date. Each
folder holds a ``MANIFEST.txt`` that names the commit, the revision and the layout thread
count, and lists every file in the folder with its sha256. A commit followed by "with
local changes" means that the tree was not clean, and such a folder must not be released.

The abstracts and timing models are also committed, in ``release/base`` and
``release/eco`` (``make release-views``), and sign-off holds them equal to the ones the
flow builds. The hand-off folders take these same files, so their sha256 in the manifest
equals that of the committed copy. The GDS is written without dates, so two streams of
one layout are equal byte for byte and a manifest can be compared between rebuilds.

``make check-views`` holds the views to the layouts they came from: each abstract to its
final DEF, the ECO revision's residual pins to the base revision's, each timing model to
the router's own timing of the routed level at the same corner, and each GDS to its DEF.
The checks and their tolerances are listed in ``scripts/README.rst``.

=============== ======================================= ========================================
view            file in the hand-off folder             written from
=============== ======================================= ========================================
layout          ``LEVEL.gds``                           the final DEF merged with the cells'
                                                        and partitions' drawings
abstract        ``LEVEL.lef``                           the final database
timing models   ``LEVEL_slow.lib``,                     the final database and its SPEF, one
                ``LEVEL_typical.lib``,                  corner at a time
                ``LEVEL_fast.lib``
netlist         ``LEVEL.v``                             the final database
parasitics      ``LEVEL.spef``                          the final database
constraints     ``constraints/LEVEL.func.sdc``,         the final database and SPEF with the
                ``constraints/LEVEL.shift.sdc``         mode's own SDC, as the timer read it
=============== ======================================= ========================================

LEVEL is ``griffin_ec``, ``ec_lane`` or ``ec_estimator``. In the ECO revision the top's
files are named ``griffin_ec_eco`` (``griffin_ec_eco.lef``, ``griffin_ec_eco_slow.lib`` and
so on, with ``constraints/griffin_ec_eco.func.sdc`` and ``constraints/griffin_ec_eco.shift.sdc``).
The ECO revision's folder also holds the ECO script with the files it sources under
``eco_script/``. The cell in both revisions' abstracts and models is ``griffin_ec``, so you read one revision at a time. The
partitions' files are the same in both folders. ``make views-griffin_ec`` and ``make
views-griffin_ec_eco`` write the top's abstract and models into ``build/griffin_ec`` and
``build/griffin_ec_eco``.

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.
The top's models read the partitions' models of the same corner. The models carry the
block's clock tree, so a clock-to-output arc starts at the ``clk_core`` or ``cfg_clk`` pin
and includes the tree's latency. They are written without the port driver of the
functional SDC. Their setup and hold arcs include the block's 5% OCV, while their
clock-to-output arcs do not, so the chip top's own derate applies to those. No arc
includes clock uncertainty, which the chip top's constraints add. An output pin's
capacitance in a model stands for the block's own wire to the pin, and the chip top's
timer adds it to the load it sees. It is at most 4.0 fF in the partitions (the
estimator's ``scan_out[3]``) and 0.25 fF at the base revision's top, but 5.6 to 28.7 fF
on the ECO revision's residual outputs, whose drivers stay where they were while their
pins moved. The
models leave out the bounds that the functional SDC puts on paths between
``clk_core`` and ``cfg_clk``, which can only make a model tighter than the block. The
top's abstract blocks M1 to M7 over the whole outline, so the chip top reaches the
signal pins from the block's edge and the supply straps from M8.

The hand-off SDC files are written by ``make handoff-sdc`` with the timer's
``write_sdc`` on each final database and its SPEF, with the clocks propagated and both
the slow and the fast corner loaded, so one file serves every corner. They hold the
clocks, uncertainty, derates (the SRAMs' by library cell), case analysis, drivers and
loads, the bounds between the clocks and on the resets, and every port delay with its
reference pin. They source nothing, name no path of the build machine and read no
variable, and their first line names the script and make target that wrote them. In
scan shift the test enable holds every clock gate open, which OpenSTA times as no edge,
so the shift files count from a register behind no clock gate and from the mean of
those registers.

``make check-handoff-sdc`` reads each folder alone in OpenSTA's ``sta``, with the kit's
Liberty of each corner, and holds every level, mode and corner to sign-off's own timing
of the same layout within 2 ps: the worst setup and hold slack and, for each port group,
its slack, arrival and count of timed endpoints (``scripts/README.rst``). In the release
run of 1.3 both folders passed all 24 runs, within 1.98 ps. In the release run of 1.5 the
top's functional mode at SS missed in both revisions: hold slack of the ``fe_inputs``,
``fe_residual`` and ``scan`` groups 2.84 ps away from sign-off's, while every other run
passed (``runs/26_release_1_5.rst``). Until that is settled, time the top's port hold at
SS with a margin of 3 ps over sign-off's figures. Note that timers differ on an output delay
with a reference pin. OpenSTA and sign-off count the reference register's late clock
arrival for setup and its early one for hold, while the router's shell takes the
opposite ends with reconvergence credit. In the release run of 1.3 it differed from the
reference by up to 41 ps in the partitions and up to 117 ps at the top. If your timer works like the
latter, expect output slack lower than the table above by about that much.

Run ``make handoff`` with the ``FLOW_THREADS`` that built the layouts,
because every layout stage keys on that count and would run again with another.

Parent test
-----------

``make handoff-check`` reads both hand-off folders the way the chip top does and fails
on any miss. For each revision it builds a parent around the top's abstract, with the
block placed R0 at (30.016, 30.144) um, 30 um of room to the south and west, a launch
or capture flop (``DFFHQNx1_ASAP7_75t_R``) beside every front-end and configuration
pin and a buffer from or to a parent port on every reset and scan pin. It builds the
parent's clock trees, joins M8 and M9 straps to the block's M7 straps through V7,
routes on M2 to M7 and extracts the parent's wires with the kit's extraction rules
(``rcx_patterns.rules``), not the router's estimate. It then times every path between
the parent's registers and the block with the block's slow and fast models. The
parent's trees set the slews, and the insertion delay is set on the clock pins: 0 at
the block's pins and the mean arrival of the table above on the parent's registers,
with propagated clocks.

The time outside the block is counted from the edge at the block's clock pin plus the
mean arrival, which is when the parent's registers are clocked. For a block input it is
the arrival at the pin less that time, so it holds the launch flop's clock to output
and the wire. For a block output it is the wire from the pin to the capture flop plus
the flop's setup time, that is the period plus the mean arrival, less the setup
uncertainty, the slack and the arrival at the pin. Uncertainty is not counted against
the budget.

In the release run of 1.3 the test took 4 s and passed in both revisions.

=================================== ===================== =====================
check                               base revision         ECO revision
=================================== ===================== =====================
signal pins where the notes put     508 of 508            508 of 508
them, on the parent's tracks and
reached by routed wires
``VDD`` and ``VSS`` straps joined   44 and 45             44 and 45
through V7
global routing overflow, router     0, 0, 0               0, 0, 0
violations, opens
front-end inputs, outside time      90.0 of 407 ps        90.4 of 509 ps
residual outputs, outside time      19.2 of 407 ps        44.8 of 509 ps
configuration, outside time         89.7 of 1,800 ps      89.7 of 1,800 ps
worst setup slack, SS               +491.8 ps             +519.3 ps
worst hold slack, FF                +31.5 ps              +65.9 ps
slew, capacitance, fanout at SS     0                     0
and FF
=================================== ===================== =====================

The test showed that an ideal clock misreads these models, as described under
"Clocks and timing". Note also that the ECO revision's residual outputs carry up to
29 fF of the block's own wire, so their capture flops must stand close to the pins. In
a first run whose flop for ``fe_res_data[23]`` stood 150 um from the pin, the pin's
transition was 494 ps against the model's 320 ps limit. The mean ``cfg_clk``
arrival (344.0 ps at SS) lies above the models' ``cfg_clk`` tree path at zero input
transition (313.73 to 338.40 ps), and within it from about 16 ps of transition at the
pin (328.72 to 353.39 ps at 40 ps, 342.33 to 367.00 ps at 80 ps). The block's
tree delay grows with the transition at its clock pin, and the mean arrivals hold at
the transition that sign-off's port driver (``BUFx2_ASAP7_75t_R``) gave, which these
notes do not state. Give the block's clock pins a transition near that of the port
driver, or take the tree delay from the models at your own transition.

The scan and reset pins are reached but not timed, because the parent gives its ports
no delays. ``make handoff-check-damaged`` runs the test on an abstract with
``fe_rx_data[7]`` moved 0.020 um off its track. The router finds no access to that pin
and the check names it, so the target passes only on that failure.
