ECO revision of the top
=======================

The ECO revision follows the front end's final floorplan: the front-end input and output
delays rise from 407 ps to 509 ps, and the 129 residual pins move 1,250 M7 tracks (80 um)
east, chain 3 westmost. RTL, clock tree and partitions stay as they are. The revision is
``flow/eco_revision.tcl``, run by ``make eco_revision`` on the base revision's final
database (``build/griffin_ec/eco_timing.odb``) into ``build/griffin_ec_eco/``, and judged by
``signoff/griffin_ec_eco.toml``.

Where it started
----------------

The what-if run of the base revision at 509 ps (``04_whatif_509ps.rst``, repeated on pass 5)
missed setup on 17 reference inputs, each of which carries about 350 ps of hold buffers::

    hold12183/Y (HB4xp67_ASAP7_75t_R)   0.1083
    hold12184/Y (HB4xp67_ASAP7_75t_R)   0.1058
    ...
                                       -0.0127   slack (VIOLATED)

The same inputs kept 75 to 95 ps of hold slack at the fast corner, in sign-off and in a
two-corner flow session alike, so the buffers can give up delay. The script steps the
largest hold buffer on a failing path down one size (HB4 to HB3 gave 29.5 ps of setup for
9 ps of hold on ``fe_ref_data[19]``) and stops a path before its hold slack falls under
20 ps. That closed every input with 65 steps.

Moving the pins left the residual outputs' port buffers near the old pins, so each output
net grew by 43 to 117 um. After the first route the worst residual output missed setup by
43.6 ps. The paths also carry hold buffers from the base revision's 0 ps minimum output
delay, so the same stepping runs on the outputs (42 steps), and a repair with new buffers
and resized cells follows where a limit or the margin is still missed.

What the trials found
---------------------

=====  ===================================================  ======================================
trial  change                                               result
=====  ===================================================  ======================================
1      one repair round after the pin move                  flow setup -12.5 ps on fe_res_data[25]
2      hold buffers stepped down on the outputs too         flow +4.8 ps, but two residual flops
                                                            resized and moved by the repair
3      registers held out of the repair (dont-touch)        flow +9.3 ps, sign-off timing +15.7 ps,
                                                            hold +12.2 ps, frozen 4 of 4 passed;
                                                            flat timing -5.3 ps on fe_res_data[68]
4      repair rounds until 20 ps of flow margin (up to 3)   flow +20.0 ps, flat timing +5.5 ps
=====  ===================================================  ======================================

Flat timing reads the residual outputs about 15 ps worse than the top alone, because its
mean clock arrival also counts the partitions' registers, whose tree arrives earlier. The
script therefore keeps 20 ps of margin in its own session. A whole sign-off run of trial 3
gave SIGNOFF OPEN, 29 checks passed, open only on levels (the estimator's run then).

The layout
----------

=====================================  ===================  ===================
figure                                 base revision        ECO revision
=====================================  ===================  ===================
front-end budgets                      407 ps               509 ps
residual group's first track           3125                 4375
flow setup / hold (ps)                 +23.6 / +12.4        +20.0 / +12.4
flat setup / hold (ps)                 +11.4 / +9.3         +5.5 / +9.3
cells added / moved / resized          n/a                  159 / 18 / 107
standard cells                         19,790               19,949
SLVT share                             20.7%                21.2%
router violations                      0                    0
=====================================  ===================  ===================

The 159 added and 18 moved cells are 0.9% of the base revision's cells, against the 3%
allowance. The moved cells are port and slew buffers on the residual outputs that the repair
made larger and legalized beside their old place. No register is added, moved or resized,
so the scan chains and the clock tree are the base revision's, as the sign-off's frozen
check confirms. The residual pins stand on their ECO tracks (``make check-eco``: floorplan
check at the ECO revision), and the port registers are within 17.2 ps of the mean clock
arrival, as in the base.

Not checked
-----------

The ECO revision's timing models are written by the same rule as the base revision's, and
no parent design has read either. The chip top's acceptance of both revisions is outside
this repository.
