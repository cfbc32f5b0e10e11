Release 1.0.1
=============

Release 1.0.1 is commit 516d970. It carries release 1.0's RTL, constraints and layouts,
and adds the stand-alone hand-off constraints with their check
(``17_handoff_constraints.rst``), the parent test of both revisions
(``18_parent_test.rst``), the reset bound in the integration notes and the release's
findings in the design review (H1 to H8).

One ``make release`` ran in a clean clone of 516d970 with an empty build folder and
sign-off 1.6d. It rebuilt every level from committed files, ran each level's whole
sign-off with ``--release``, the ECO revision's too, then flat timing and the project's
own checks, and ended its sign-off phase with ``signoff: every level and check passed``.
The machine was shared with other work, so every phase took longer than release 1.0's.

Verdicts
--------

::

    SIGNOFF PASS ec_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS ec_estimator: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS griffin_ec: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS griffin_ec_eco: 32 passed; not applicable: antenna, faults

Every report.json says ``"release": true`` and ``"not_run": []``. The reasons are release
1.0's, except for lock at the partitions: "there is no ../shared/lock, so nothing was
compared". The clone had no copy of the specification's lock beside it when the
partitions' runs started, and was given one before the tops' runs, whose lock check
passed ("0 of 58 locked files are missing or changed"). A lock run of each partition on
the same clone afterwards passed (``signoff run signoff/LEVEL.toml --only lock``, 3 of 3
items each). The record check passed at every level (21, 21, 23 and 24 items), the goals
check held each level to its outline, and the rebuilt check found the committed views
equal to the built ones.

Sign-off figures (ps, mW) equal release 1.0's to the last digit printed:

============== ======== ====== ======= ======== =========================
level          setup    hold   power   IR drop  mutants, coverage
============== ======== ====== ======= ======== =========================
ec_lane        +30.5    +10.2  50.69   0.55%    30 / 17; 98.7% / 95.6%
ec_estimator   +24.2    +9.5   32.08   0.39%    27 / 19; 98.3% / 95.2%
griffin_ec     +157.3   +8.8   260.90  1.03%    29 / 17; 98.4% / 95.6%
griffin_ec_eco +79.9    +8.8   261.04  1.03%    29 / 17; 98.4% / 95.6%
============== ======== ====== ======= ======== =========================

The bench's note gave 105 s (lane), 96 s (estimator) and 92 s at the top, against 43 to
53 s in release 1.0's run on an idle machine. Project checks (``checks.log``): flat setup
+12.2 ps and hold +10.0 ps, port registers 19.6 ps from the mean arrival, acquisition
2,239,349 cycles at four correlators and 4,358,571 as shipped, tracking intervals 3,064,
2,776 and 3,816 cycles, scan shift of all 24 chains, the four-state check, the ECO
budgets held to 509 ps on 387 ports, and ``check-views: 0 of 21 checks failed``.

Hand-off
--------

The release target's second line runs ``make handoff handoff-eco check-handoff-sdc
handoff-check`` without ``-j``, and the constraints check then timed its sessions one at a
time. It was stopped after its first sessions and the same targets were run in the same
clone as ``make -j4 handoff handoff-eco``, ``make -j4 check-handoff-sdc`` and ``make
handoff-check``. Both manifests begin::

    commit 516d970fc03b8140349919c28d5b46b2a3b1f9bb
    revision base
    flow threads 8

with no local changes, and list the stand-alone SDC files under ``constraints/``.

``make -j4 check-handoff-sdc`` took 759 s and passed 12 of 12 runs in each revision (24
in all), each within 1.67 ps of sign-off's timer at most, for example::

    PASS griffin_ec_eco func fast: within 0.83 ps of the reference, router's shell within 35.00 ps, setup 291.57 ps, hold 10.05 ps
    PASS griffin_ec_eco shift slow: within 0.11 ps of the reference, router's shell within 73.19 ps, setup 458.53 ps, hold 28.86 ps

``make handoff-check`` took 16 s and passed in both revisions:

============================================ =================== ===================
check_parent                                 base                ECO
============================================ =================== ===================
signal pins where the notes put them,        508 of 508          508 of 508
on tracks, reached by routed wires
overflow, router violations, wiring faults   0, 0, 0             0, 0, 0
front-end inputs, outside time               90.7 of 407 ps      90.6 of 509 ps
residual outputs, outside time               19.1 of 407 ps      43.1 of 509 ps
configuration inputs, outside time           91.4 of 1,800 ps    91.4 of 1,800 ps
worst setup slack at SS                      +531.2 ps           +532.2 ps
worst hold slack at FF, block outputs        +26.2 ps            +61.9 ps
============================================ =================== ===================

CI
--

``.ci/run`` in a clean clone of 516d970, with HOME empty and only PATH in the
environment::

    ci: 1391 s in all
    15 passed, 0 failed

It started beside the release run's hand-off constraints check, which ran four timer
sessions of four threads each, so it took longer than the 906 s of release 1.0's CI on an
idle machine and more than the 20 minutes that CI aims at.

Not run
-------

The partitions' lock check inside the release run (see above). The flow's own timing
after routing was not copied into the runs table.
