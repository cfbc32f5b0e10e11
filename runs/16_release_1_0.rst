Release 1.0
===========

Release 1.0 is commit 93d54de. One ``make release`` ran in a clean clone of
that commit with an empty build folder, with the machine otherwise idle. It rebuilt every
level from committed files (synthesis to GDS, views of both revisions, the release views),
ran each level's whole sign-off with ``--release`` in both modes, the ECO revision's too,
then flat timing and the project's own checks, and wrote both hand-off folders. It ended
with exit code 0 and ``signoff: every level and check passed``. Sign-off was version 1.6d.

Verdicts
--------

::

    SIGNOFF PASS ec_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ec_estimator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS griffin_ec: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS griffin_ec_eco: 32 passed; not applicable: antenna, faults

Every report.json says ``"release": true`` and ``"not_run": []``. The checks that report
not applicable, with sign-off's own reasons:

* frozen (partitions and base top): "the configuration freezes nothing". Only the ECO
  revision freezes the base revision's ports, clock tree, logic and outline, and its
  frozen check passed with 0 changes in each (38 cells added, 5 moved, 129 resized).
* antenna (every level): "the kit has no antenna rules".
* levels (partitions): "no macro is a hardened block with a gds and no netlist". At the
  top it passed, reading both partitions' reports.
* faults (every level): "no [[fault]] is listed for this run".

Excerpts
--------

The record check compared with the committed ``runs/signoff.csv`` and applied at every
level (21, 21, 23 and 24 items), for example::

    PASS  record       21 of 21 items passed, 0 s
      bench_corr_pass_cycles: 2.6227e+05, recorded as 2.6227e+05 (within 5.25e+03)
      listed: 0 figures are not in runs/signoff.csv (--record writes them)

The goals and the committed views::

    PASS  goals        1 of 1 items passed     die_area_um2: 17636 (at most 17636)       ec_lane
    PASS  goals        1 of 1 items passed     die_area_um2: 14109 (at most 14109)       ec_estimator
    PASS  goals        7 of 7 items passed     die_area_um2: 1.2265e+05 (at most 1.2265e+05)  griffin_ec
    PASS  goals        8 of 8 items passed                                               griffin_ec_eco
    PASS  rebuilt      8 of 8 items passed     release/base/ec_lane.lef: equals build/release/base/ec_lane.lef

Sign-off figures (slow-corner setup and fast-corner hold, ps; power at sign-off's
default corner, mW; static drop):

============== ======== ====== ======= ======== ======== ========================
level          setup    hold   power   IR drop  run (s)  mutants, coverage
============== ======== ====== ======= ======== ======== ========================
ec_lane        +30.5    +10.2  50.69   0.55%    1,912    30 / 17; 98.7% / 95.6%
ec_estimator   +24.2    +9.5   32.08   0.39%    1,248    27 / 19; 98.3% / 95.2%
griffin_ec     +157.3   +8.8   260.90  1.03%    1,920    29 / 17; 98.4% / 95.6%
griffin_ec_eco +79.9    +8.8   261.04  1.03%    1,924    29 / 17; 98.4% / 95.6%
============== ======== ====== ======= ======== ======== ========================

These equal the figures of pass 7 (commit 06c7058) to the last digit that sign-off
prints, so the layouts rebuilt the same. The top's power is the whole block: its own cells
and its macros (the partitions' models and the SRAMs, 255.27 mW), as
``11_two_correlators.rst`` gives. The bench's note was "the runs took 53 s in all" at the
lane, whose bench ran beside the estimator's run, and 43 s at the estimator; the
bench-time miss stays listed (``13_tracking_intervals.rst``).

Project checks (``build/signoff/checks.log``): flat timing setup +12.2 ps and hold
+10.0 ps in both revisions, port registers 19.6 ps (ECO 19.5 ps) from the mean arrival,
acquisition 2,239,349 cycles at four correlators and 4,358,571 as shipped against
4,375,326, tracking intervals 3,064, 2,776 and 3,816 cycles against 4,096, scan shift of
all 24 chains in both revisions, the four-state reset check, channels, utilization, SLVT
share, the ECO budgets held to 509 ps on 387 ports, and ``check-views: 0 of 21 checks
failed``.

Time line: layouts and views of every level 09:33 to 09:39 UTC, the partitions' runs side
by side to 10:11, the two tops' runs and the project checks beside them to 10:43, and the
hand-off folders at 10:43.

Hand-off
--------

``build/handoff/base/MANIFEST.txt`` and ``build/handoff/eco/MANIFEST.txt`` begin::

    commit 93d54de7d16a62e3dc5b90ca4e3710a41be68864
    revision base
    flow threads 8

with 30 and 42 lines (every file with its sha256). The clone had no local changes.

CI
--

``.ci/run`` in a clean clone of commit 89253ed (93d54de with one more design-review
section), with HOME empty and only PATH in the environment, on the idle machine::

    ci-bench passed in 906 s
    ci: 906 s in all
    15 passed, 0 failed

The bench lane (sign-off's design, bench, coverage and mutant checks of the top at 7
jobs) is the longest; the flow lane's steps took 208 s together. Lock is not applicable
there, because the clean clone has no copy of the specification's lock beside it.

Not run
-------

The flow's own timing after routing was not copied from this run into the runs table,
which gives pass 7's; the sign-off figures above equal pass 7's. No parent design read
the views.
