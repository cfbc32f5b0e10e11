What-if timing of the base revision at 509 ps
=============================================

The ECO revision raises the front-end input and output delays from 407 ps to 509 ps
and moves the residual pins 1,250 tracks east. Before that ECO is written, the routed
base revision of pass 3 was timed by the sign-off command against the ECO budgets, with
``constraints/griffin_ec.whatif.sdc`` in place of the functional SDC
(``make whatif``, ``signoff run signoff/griffin_ec.toml -D func_sdc=... --only timing``).

::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=1.0172 setup_slack_ns=0.047364 hold_slack_ns=0.009516

=====================  ==============  ==============
top, slow/fast corner   407 ps (flow)   509 ps (sign-off)
=====================  ==============  ==============
setup slack (ps)        +84.5           +47.4
hold slack (ps)         +9.8            +9.5
=====================  ==============  ==============

The base revision therefore meets the ECO's port budgets with the residual pins where
they are now, so the ECO has about 47 ps to spend on the longer residual wires (43 to
117 um), which the plan expects to need buffers rather than moved registers. The
electrical check failed only on a stale pending row (the four top slew misses of an
earlier layout are gone), and the row was removed. The top is timed here by the
partitions' Liberty views, not flat; paths through the snapshot SRAMs rest on their
typical-only views and are estimates.
