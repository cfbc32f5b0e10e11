Release 1.1
===========

Release 1.1 is commit 48623bc. It carries the gated SRAM clocks of
``21_sram_clock_gating.rst``, the power goals at every level, two checks of the gated
clocks that the design review asked for, and the integration notes with release 1.1's
figures. Two whole runs judged its layouts: a ``make signoff`` that wrote the figures to
``runs/signoff.csv`` (commit 80a2acd records them), and the ``make release`` of commit
48623bc in a clean clone with an empty build folder.

Whole sign-off run
------------------

The power figures moved by more than the record check's 2% against release 1.0, so a
whole ``make signoff`` with ``--record`` ran first, on the layouts of commit d521fbc
(the same layouts as 80a2acd, which adds only the figures and the top's goals). It passed
at every level and in both revisions, and every project check passed::

    SIGNOFF PASS ec_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS ec_estimator: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS griffin_ec: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS griffin_ec_eco: 31 passed; not applicable: antenna, faults, record
    signoff: every level and check passed

The record check is not applicable in a run that writes the figures. The top's
``power_mw`` goals were then set at the reached figures plus 2% (201.12 mW base,
201.27 mW ECO revision), as the partitions' already were.

Sign-off figures (setup at SS and hold at FF, ps; power at sign-off's typical corner, mW;
static drop), release 1.0's in brackets:

============== ================= ================ ================= ================ ===============
level          setup             hold             power             IR drop          mutants
============== ================= ================ ================= ================ ===============
ec_lane        +27.7 (+30.5)     +9.2 (+10.2)     40.16 (50.69)     0.35% (0.55%)    30 / 17
ec_estimator   +17.8 (+24.2)     +11.6 (+9.5)     16.16 (32.08)     0.34% (0.39%)    26 / 19
griffin_ec     +168.2 (+157.3)   +5.6 (+8.8)      197.18 (260.90)   0.82% (1.03%)    29 / 17
griffin_ec_eco +69.6 (+79.9)     +5.6 (+8.8)      197.33 (261.04)   0.82% (1.03%)    29 / 17
============== ================= ================ ================= ================ ===============

The whole block draws 197.2 mW, 24.4% below release 1.0 and under the 221.7 mW target,
and each level's own figure is below release 1.0's (top's own 20.39 mW against 26.06).
The power and every figure that involves an SRAM path rest on the typical-only SRAM
model and are estimates. The top's thinnest hold moved to a snapshot macro's write data
at FF::

    hold/func/FF 0.005598 ns (at least 0), u_snapshot.macro_wdata[43]$_DFF_P_/QN to u_snapshot.g_macro[2].u_sram.u_macro/wd_in[43]

The thinnest hold of release 1.0's top was on SRAM write data too (+8.8 ps). The macro's
clock now passes its own gate beside the pin, so it stands a gate delay later against
the flops that launch its data. Flat timing gives +6.8 ps of setup and +5.3 ps of hold
(ECO revision +6.8 and +4.9 ps).

The project's checks in the same run: acquisition 2,239,349 cycles at four correlators
(limit 2,300,000) and 4,358,571 as shipped (formula 4,375,326), RLS interval 3,816, 2,776
and 3,064 cycles beside a 16-tap acquisition, a pass and a tap load (limit 4,096), SLVT
share 16.3%, 11.4%, 5.9% and 6.6%, utilization 51.5% and 51.6%, port registers within
12.2 ps of their mean (limit 30), the ECO constraints held to 509 ps on 387 ports, and
every view against its layout (21 checks). The scan shift simulation, which now counts
each macro's clock edges, passed at every level::

    scan: ec_lane: 7 of 7 macros clocked on all 2144 core clock edges
    scan: ec_estimator: 6 of 6 macros clocked on all 1732 core clock edges
    scan: griffin_ec: 37 of 37 macros clocked on all 2144 core clock edges

The longest checks were the mutant draws (lane 4,509 s, the top 4,004 s) and the top's DRC
(4,173 s). The run took 2 hours 24 minutes with the machine otherwise lightly used.

Mutants
-------

The draws keep the survivors of release 1.0 (lane 100, 101 and 104, top 93, 94 and 105,
estimator 13, 23 and 105) and the two that were proved equal before (estimator 24, top
12, ``tools/mutant_equiv/``). The estimator's new survivor 10 clocks a support macro's
gate from the inverted clock. The zero-delay system bench cannot see it, because the
macro then returns its word at the falling edge, before the next rising edge. A wrapper
test (``make unit-sram``, ``tests/unit/sram/``) runs the four wrappers at the sign-off
period and fails on the same change, and on a gate without its test enable::

    sram: rtl passed
    sram: inverted_clock: wrapper 0: 1473 macro clock edges for 1473 enabled cycles, 400 of them in shift, 220 reads checked, 1473 clock and 395 read errors
    sram: inverted_clock failed, as it must
    sram: no_test_enable: wrapper 0: 1193 macro clock edges for 1473 enabled cycles, 120 of them in shift, 615 reads checked, 999 clock and 0 read errors
    sram: no_test_enable failed, as it must
    3 passed, 0 failed

Sign-off's draw still counts 10 as a survivor, since only the locked bench runs there.

Release run
-----------

``make release`` ran in a clean clone of 48623bc with an empty build folder and a copy of
the specification's lock beside the clone from the start. It rebuilt every level from
committed files (synthesis to GDS, views of both revisions, the release views), ran each
level's whole sign-off with ``--release`` in both modes, the ECO revision's too, then flat
timing and the project's own checks. Sign-off was version 1.6d::

    SIGNOFF PASS ec_lane: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ec_estimator: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS griffin_ec: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS griffin_ec_eco: 32 passed; not applicable: antenna, faults
    signoff: every level and check passed

Every report.json says ``"release": true`` and ``"not_run": []``, and the lock, record,
goals and rebuilt checks passed at every level. Every sign-off figure equals the whole
run's above to the last digit, so the layouts are the same. The goals held each level's
power::

    power_mw: 40.155 (at most 40.96)       ec_lane
    power_mw: 16.162 (at most 16.49)       ec_estimator
    power_mw: 197.17 (at most 201.12)      griffin_ec
    power_mw: 197.33 (at most 201.27)      griffin_ec_eco

The project's checks gave the same figures as the whole run, flat timing included
(``flat: mode func corner fast setup 304.8 ps, hold 5.3 ps``), and ``make unit-sram``
passed with both faulty gates failing. The signoff phase took 2 hours 38 minutes, from
04:14 to 06:52 on an otherwise idle machine, the lane's mutant draw being the longest
check (4,416 s).

Hand-off checks
---------------

The release target then ran ``make handoff handoff-eco``, ``make -j4 check-handoff-sdc``
and ``make handoff-check`` in the same clone, and all passed. Both manifests begin::

    commit 48623bca9b6c1df6c82157e347cb9853f4e783f7
    revision base
    flow threads 8

with no local changes. ``check-handoff-sdc`` passed 12 of 12 runs in each revision, each
within 0.95 ps of sign-off's timer at most, for example::

    PASS griffin_ec func slow: within 0.19 ps of the reference, router's shell within 73.89 ps, setup 151.81 ps, hold 23.59 ps
    PASS griffin_ec_eco func fast: within 0.33 ps of the reference, router's shell within 38.43 ps, setup 295.50 ps, hold 10.31 ps

``make handoff-check`` took 8 s and passed in both revisions, with the parent test's
mean clock arrivals taken from release 1.1's notes:

============================================ =================== ===================
check_parent                                 base                ECO
============================================ =================== ===================
signal pins where the notes put them,        508 of 508          508 of 508
on tracks, reached by routed wires
supply straps joined through V7              44 and 45           44 and 45
front-end inputs, outside time               90.8 of 407 ps      90.0 of 509 ps
residual outputs, outside time               19.2 of 407 ps      44.0 of 509 ps
configuration inputs, outside time           91.5 of 1,800 ps    91.5 of 1,800 ps
worst setup slack at SS                      +535.1 ps           +536.5 ps
worst hold slack at FF                       +38.5 ps            +54.2 ps
============================================ =================== ===================

The hand-off phase took 14 minutes, and ``make release`` ended at 07:05 with no error in its log.

Not run
-------

``.ci/run`` in a clean clone of 770c784 (the release commit and the records after it),
with HOME empty and only PATH in the environment, passed 16 of 16 in 1,066 s on an idle
machine, the new ``ci-unit-sram`` step among them::

    ci-unit-sram passed in 1 s
    ci-scripts passed in 50 s
    ci-bench passed in 1066 s
    16 passed, 0 failed

The release commit itself was not run through CI on its own. The register gating that
the power measurement also points to was not tried.
