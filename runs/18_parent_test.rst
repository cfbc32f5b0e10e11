Parent test of the hand-off views
=================================

``make handoff-check`` places each revision's top abstract in a parent, routes to every
pin and times the paths across the edge with the hand-off models (``tests/parent/``).
It read the hand-off folders of commit 30a9662. Three runs on the way to the committed
test each failed or misled, and each changed the test, not the views.

Ideal clock
-----------

The first timing put the parent's clocks ideal, with the mean arrival on the parent's
flops. The block's pin then showed the model's tree taken off again::

   -555.15 -554.13   clock network delay (ideal)
           -554.16 ^ u_ec/clk_core (griffin_ec)
    281.11 -273.05   library setup time

The models carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (555.15 and
690.70 ps at SS on ``clk_core``), and under an ideal clock the timer puts the block's
registers at the ideal latency. The test now keeps the clocks propagated and sets the
latency on the clock pins, 0 at the block and the mean arrival on its own flops. The
integration notes now tell the chip top so.

Clock slews and flop placement
------------------------------

With propagated clocks and no parent tree, the flops' clock pins saw 713 ps
transitions, which slowed their clock to output. The layout now builds the parent's
trees. The same run placed every flop next to the block's clock pin instead of its own
pin, because the placement took the first block pin on any of the flop's nets, and
``fe_res_data[23]`` of the ECO revision then drove a 150 um wire at 494 ps against the
model's 320 ps limit. The clock pins are now passed over, and the electrical
violators are counted.

=============================== ==================== ====================
figure, ECO revision            far flops, no tree   committed test
=============================== ==================== ====================
front-end inputs, outside time  286.4 ps             90.6 ps
residual outputs, outside time  104.2 ps             43.1 ps
worst hold slack, FF, inputs    +65.6 ps             +68.3 ps
worst hold slack, FF, outputs   +107.0 ps            +61.9 ps
=============================== ==================== ====================

The first constraints were also written in ns, which the kit's libraries read as ps.
The timing script now stops unless ``clk_core`` reads 1017.25 ps.

Committed test
--------------

The run of commit 5c077d4 passed both revisions in 9 s: 508 of 508 signal pins where
the notes put them and reached, 44 and 45 supply straps joined through V7, no overflow,
router violation or open, and worst setup slack +531.2 ps (base) and +532.2 ps (ECO) at
SS. The figures are in the parent test section of ``doc/integration.rst``. The scan and
reset pins are routed but not timed. The mean ``cfg_clk`` arrival of the notes (195.5 ps
at SS) lies above the models' ``cfg_clk`` tree path at zero input transition (169.42 to
178.96 ps) and within it from about 45 ps. The notes do not state the transition at
which their mean arrivals hold.
