Griffin-EC integration notes
============================

Griffin-EC is a hardened ASAP7 block, 457.920 x 267.840 um, that the front-end ASIC
carries twice, once per polarization. Its outline was derived from the measured
partition areas and fixed at RTL freeze. Ports and registers are described in
doc/interface.rst.

Revisions
---------

Two revisions ship, both from the same RTL, clock tree and partitions.

=========================== =============================== ===============================
item                        base revision                   ECO revision
=========================== =============================== ===============================
front-end floorplan         the front end's current one     the front end's final one
residual pin group          starts at M7 track 3125         starts at M7 track 4375, chain
                                                            order reversed (chain 3 west)
front-end port budgets      407 ps (40% of the period)      509 ps (50% of the period)
changes in the layout       none                            residual outputs rerouted and
                                                            buffered, at most 3% of the
                                                            top's cells added or moved
=========================== =============================== ===============================

Every other pin, the clock tree and both partitions are the same in both revisions.

Pins
----

The front-end pins are on M7 at the south edge, in the front end's pin order. They sit on
tracks at x = 0.016 + 0.064 t um from the die's south-west corner, one pin every sixth
track (0.384 um), with bit 0 westmost and the valid after bit 127.

======================================= ==================== ============================
group                                   base: first track    ECO: first track
======================================= ==================== ============================
fe_ref_data[127:0], fe_ref_valid        312 (x = 19.984)     312
fe_rx_data[127:0], fe_rx_valid          1562 (x = 99.984)    1562
clk_core                                2812 (x = 179.984)   2812
fe_res_data[127:0], fe_res_valid        3125 (x = 200.016)   4375 (x = 280.016)
======================================= ==================== ============================

In the ECO revision the residual group moves exactly 1,250 tracks (80 um) east, and its
chains run 3, 2, 1, 0 from west to east with the bits of each chain still ascending. A
residual bit therefore moves between 43 and 117 um.

The configuration port (``cfg_clk``, ``cfg_rst_n``, ``cfg_in_*``, ``cfg_out_*``) is on M6
at the west edge from y = 120 um, and ``core_rst_n``, ``scan_en``, ``scan_in`` and
``scan_out`` are on M4 at the west edge from y = 40 um, both at a pitch of 0.768 um. The
supplies ``VDD`` and ``VSS`` are brought out on the block's M7 straps, 0.544 um wide at a
pitch of 10.88 um. The block uses M1 to M7, and the partitions inside it M1 to M6.

Clocks and timing
-----------------

=============== ============= ================================================
clock           period        notes
=============== ============= ================================================
clk_core        1017.25 ps    983.04 MHz, 8 cycles per sample
cfg_clk         4 ns          asynchronous to clk_core
both, shift     10 ns         scan shift with ``scan_en`` = 1
=============== ============= ================================================

The block is timed at SS, 0.63 V, 100 C with 5% OCV, and for hold also at FF. The setup
uncertainty is 30 ps on ``clk_core`` and 120 ps on ``cfg_clk``, and the hold uncertainty
8 ps. The block assumes the budgets below at its ports, each driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

====================================== ==================================================
ports                                  input and output delay
====================================== ==================================================
front-end buses and valids             407 ps (base revision), 509 ps (ECO revision)
configuration stream                   1.8 ns on ``cfg_clk``
scan ports                             40% of the chain's clock period (4 ns in shift)
``core_rst_n``, ``cfg_rst_n``          asynchronous, bounded to 1,000 ps inside the block
====================================== ==================================================

Front-end delays count from the mean clock arrival at the block's port registers, and
every port register is within 30 ps of that mean. The two clocks share no path except
through the block's synchronizers.

The residual of a sample leaves the block 9 cycles after its receive word arrives, within
the uplink receiver's limit of 12.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low, may be asserted asynchronously and are
synchronized inside the block, so you need not release them on a clock edge. Each can be
asserted alone. A core reset clears every core register and the taps, so the host must
program the block again afterwards. A configuration reset clears only the packet port.
The rules seen at the ports are in the interface description.

Scan
----

The block has 24 scan chains, each on one clock. As placed, a lane chain holds up to 1,888
flops, an estimator chain up to 1,470, the top's ``clk_core`` chains up to 596 and its
``cfg_clk`` chain 151, so the longest chain loads in about 19 us at 100 MHz.
``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` are the chains of lane c, bits [19:16] the
estimator's, bits [22:20] the top's ``clk_core`` chains, and bit 23 the top's ``cfg_clk``
chain. In scan shift both clocks run at 100 MHz with ``scan_en`` held at 1. Clock gates
pass the clock while ``scan_en`` is 1.

Power
-----

The block's own grid drops at most 3% of the supply per rail, counted from an ideal
supply at its M7 straps: 2% in the top level and 1% in each partition, because the drops
of the two levels add. The chip top's grid must hold the straps at the nominal supply
within its own budget.

Hand-off views
--------------

Each revision is handed over as GDS, a LEF abstract, Liberty timing models at the slow,
typical and fast corners, a netlist, SPEF and the SDC of the functional mode, for the top
and for both partitions. ``make handoff`` copies the base revision's files into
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
constraints     ``constraints/LEVEL.func.sdc``,         the repository's ``constraints/``
                ``constraints/LEVEL.views.sdc``
=============== ======================================= ========================================

LEVEL is ``griffin_ec``, ``ec_lane`` or ``ec_estimator``. In the ECO revision the top's
files are named ``griffin_ec_eco`` (``griffin_ec_eco.lef``, ``griffin_ec_eco_slow.lib`` and
so on), and ``constraints/griffin_ec_eco.func.sdc`` and ``constraints/griffin_ec_eco.views.sdc``
are added. The cell in both revisions'
abstracts and models is ``griffin_ec``, so you read one revision at a time. The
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
timer adds it to the load it sees. It is at most 3.7 fF in the partitions (the
estimator's ``scan_out[0]``) and 0.23 fF at the base revision's top, but 5.8 to 27.0 fF
on the ECO revision's residual outputs, whose drivers stay where they were while their
pins moved. The
models leave out the bounds that the functional SDC puts on paths between
``clk_core`` and ``cfg_clk``, which can only make a model tighter than the block. The
top's abstract blocks M1 to M7 over the whole outline, so the chip top reaches the
signal pins from the block's edge and the supply straps from M8.

The functional SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``, which
counts the port budgets from the mean clock arrival at the port registers. The ECO
revision's file reads ``constraints/griffin_ec.func.sdc``, so read the files from the
hand-off folder. Run ``make handoff`` with the ``FLOW_THREADS`` that built the layouts,
because every layout stage keys on that count and would run again with another.

The ECO revision comes with the script that turns the base revision's database into it,
``flow/eco_revision.tcl`` (``make eco_revision``). The ECO folder holds it under
``eco_script/``, with every repository file that it sources or reads at the same relative
path: ``flow/open.tcl``, ``flow/record.tcl``, the settings of both revisions and of the
outline, the layout hooks and the ECO revision's flow SDC with the functional files it
sources. The platform's own files are not copied. It reads the base revision's final
database and parasitics and runs these steps:

1. On every front-end input path that misses setup at 509 ps with a 75 ps margin, it steps
   the hold buffers down one size at a time, keeping 20 ps of hold slack.
2. It moves the 129 residual pins to their ECO tracks and routes their nets again.
3. On the residual output paths, now longer, it steps hold buffers down in the same way.
4. Where a net still breaks a slew or load limit, or a path comes within 75 ps of its
   budget, it repairs with new buffers and resized cells, with the registers and every
   placed cell held in place, and routes the changed nets. It repeats this at most three
   times.

The script stops with an error if the router leaves a violation or if more than 3% of the
base revision's standard cells (292 of 9,748, taps and fill left out) are added or moved. No register is added, moved or
resized, so the clock tree and the scan chains are the base revision's.
