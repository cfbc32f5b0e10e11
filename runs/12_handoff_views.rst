Hand-off views of both revisions
================================

The hand-off folders lacked the views SDC, the ECO script and a manifest of every file,
and nothing held the views to the layouts they were written from. The layouts are those
of pass 7 (commit 06c7058). No layout stage ran again: every stage stamp matched its
inputs, and the views that make rebuilt (because the checkout is newer than the build)
came out with the same sha256 as those of the signed-off build.

Views against their layouts
---------------------------

``make check-views`` (``scripts/check_views.py``) compares each abstract with its final
DEF, the ECO revision's residual pins with the base revision's, each timing model with
the router's own timing of the routed level at the same corner, and each GDS with its
DEF. The timing comes from ``scripts/view_timing.tcl``, which reads the final netlist,
the SPEF and the views SDC as ``flow/abstract.tcl`` does, takes the budgets off the ports
and reports each port's margins from the clock pin.

The first comparison of the models was 28 ps off on every clock-to-output arc of the
lane and matched on every setup and hold arc. The model writer derates check arcs by the
block's 5% OCV but not delay arcs, which the parent derates itself, so the timer now
measures clock to output without derates. Another 13 to 30 ps stayed on a few outputs of
the estimator (``scan_out[0]`` 29.5 ps at the slow corner, ``reg_rdata[24]`` 17 ps). The
model's output pin carries the block's wire to the pin as its capacitance (3.7 fF on
``scan_out[0]``), so its arcs are read at 5 fF plus that capacitance, as a parent's timer
reads them. Neither model clock uncertainty, so the timer sets it to zero.

=========================== ========== ================= ==========================
check                       tolerance  worst found       views
=========================== ========== ================= ==========================
abstract against DEF        exact      equal             4 abstracts, 1,890 pins
ECO residual pins           exact      equal             129 moved, 381 unchanged
setup and hold arcs         0.5 ps     0.01 ps           12 models, 11,076 arcs in all
clock to output             2.5 ps     1.77 ps           ``scan_out[7]``, ECO top, slow
front-end and configuration 2.5 ps     1.45 ps           ``fe_res_data[106]``, base
outputs at the top                                       top, slow
GDS against DEF             exact      equal             4 streams, 1,890 labels
=========================== ========== ================= ==========================

The clock-to-output tolerance covers the model's linear reading of its load table
(points at 2.88 and 11.52 fF in most arcs) against the timer's routed wire. The resets
are not compared at the top, because the functional SDC bounds them by
``set_max_delay``, which gives the timer 127 to 3,077 ps where the model has its own
recovery arcs.

Each check failed on its bad input in ``tests/cases/views`` (``make check-scripts``): the
abstract on its size, a pin one track east, a half obstruction on M2 and an unblocked M3;
the ECO pins on chains 1 and 0 swapped and ``fe_ref_data[5]`` one track east; the model
on a setup arc 3 ps early, a clock-to-output arc 3.8 ps late and a missing hold arc; a
report that ends early; and the GDS on a renamed top cell, a 0.2 um wider extent and a
label off its pin.

GDS streams
-----------

Two merges of the lane's final DEF differed in 606 bytes. Walking the records, every
difference lay in the date fields of the library header (BGNLIB) and of the 302 cells'
headers (BGNSTR), which KLayout fills with the time of writing. Cell order and every
other record were equal, as were all records of the signed-off build's streams against
the new ones (6,845,905 records in the lane, 16,199,892 in the top). ``flow/gds.py`` now
writes the dates as zero. Sign-off read the new lane stream without complaint
(``signoff run signoff/ec_lane.toml --only drc,lvs``: lvs 7 of 7 and drc 3 of 3 items
passed). The top's and the ECO revision's streams were not put through drc and lvs.

=========================== ======================= =======================
stream                      before                  after
=========================== ======================= =======================
lane, two merges            606 bytes differ        equal, sha256 d211fe94...
top, two merges             dates differ            equal, sha256 c6d9cdbc...
=========================== ======================= =======================

Released views
--------------

``make release-views`` copies the abstracts and models of both revisions into
``release/base`` and ``release/eco``, without the first line, which is the writer's
stamp. The sign-off configurations hold them equal to the flow's copies in
``build/release``. With ``signoff run signoff/LEVEL.toml --only rebuilt`` every level
passed (8 items at each partition, 4 at each top). With a setup value of the base top's
slow model moved by 20 ps the top failed (``griffin_ec/cfg_in_valid/timing/
rise_constraint/values (236.80 against 216.8)``), and with one pin of the ECO folder's
lane abstract moved a track the lane failed (``release/eco/ec_lane.lef: differs``). Both
files were then copied back from the build.

Not run
-------

A whole ``make signoff`` was not run, so its project checks have not yet run
``check-views`` from a clean build folder, and the GDS of a clean rebuild has not been
compared with this one. The functional SDC still sources the sign-off helper, so the
chip top needs it or a copy of its procedure to read them. A written SDC from the timer
was tried and dropped, because it loses the reference pin of each port budget. No parent
design has read the views.
