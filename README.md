# Griffin-EC

Griffin-EC is a four-chain sparse multipath echo canceller for the uplink of a
subband full-duplex radio unit. It takes four transmit references and four receive
streams at 122.88 Msps as 16-bit I/Q, subtracts an echo of up to 16 taps per chain over
a 256-sample delay window, and returns each residual 9 core cycles after its receive
sample. The taps are found by matching pursuit on a 512-sample snapshot and then tracked
by support-restricted RLS. The block is built in ASAP7 at 983.04 MHz as four lane
partitions (`ec_lane`), one estimator partition (`ec_estimator`) and a top
(`griffin_ec`) with 37 SRAM macros.

![Routed top level: snapshot macros in the west column, the four lanes and the estimator in one row above the south strip](doc/griffin_ec_layout.png)

The picture is the routed top of commit 55bb078, drawn by `make image-griffin_ec`
without signal wires and supply straps; doc/ec_lane_layout.png and
doc/ec_estimator_layout.png show the partitions.

## Status

The design is **not signed off**. One `make signoff` on commit 1f504a7 ran every level
through a whole sign-off run in both modes, then flat timing and the project's own
checks. The top then gained a timing ECO stage on its routed layout (commit 55bb078),
which changes no partition input, and its whole run and checks were repeated there:

| level | verdict | what is open |
|---|---|---|
| `ec_lane` | SIGNOFF PASS, 27 checks | nothing |
| `ec_estimator` | SIGNOFF OPEN, 26 checks passed | the estimator's own mutant draw catches 25 of 30 against a bar of 26 |
| `griffin_ec` | SIGNOFF OPEN, 28 checks passed | the levels check, which the estimator's open run holds open |

Closed:

- RTL of every unit at full size, frozen at commit 1f504a7, with the specification, the
  bit-exact model and the design review (`doc/`). Two delay groups share one residual
  sweep, so the 16-tap acquisition has a 2.6% margin.
- Every level synthesized, placed, clock-tree built, routed and streamed to GDS from
  committed files, with no overflow and no router violation. Every sign-off check of
  timing, electrical rules, layout, DRC, LVS, power and static drop passes at every
  level, and so do the gate-level runs, sign-off's equivalence and RTL checks, and
  coverage.
- The project's own checks: scan shift through all 24 chains, the four-state reset
  check, flat timing, clock arrivals and channels, utilization, SLVT share and the
  acquisition count.

Open (every item stands in `signoff/pending` with its figure):

- The estimator's mutant draw catches 25 of 30 (bar 26). By reading of the RTL, not by
  proof, the five survivors change nothing that a short bench run reaches (a shifter's
  overflow path, a compare below -2^31, a clear of a register that is already zero, a
  write in a cycle without a valid word). Because the estimator's run is open, the top's levels check is open too.
- The ECO revision is not built, and no hand-off release is made. The what-if timing
  of the base revision at the ECO's 509 ps budgets misses setup by 12.7 ps on 17
  reference inputs, whose hold buffers the ECO will have to trim.
- The cell count is about twice the estimate (about 269,000 placed cells against about
  126,000), so the outline is larger than the plan's.

## Targets and results

Figures are from the `make signoff` run of commit 1f504a7 and, for the top, from its
repeated run on commit 55bb078 (`runs/signoff.csv`, pass 5 in `runs/README.rst`).
"Flow" figures are the flow's own timing after routing, not
sign-off's. SRAM timing rests on typical-only SRAM views with a 10% derate, and SRAM
power on their Liberty and the specification's figures, so every figure that involves
an SRAM path or the static drop is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive in to residual out | 12 cycles at most | 9 cycles | bench `+test=latency` |
| correlation pass x correlators | 524,288 within 1% | 131,214 x 4 = 524,856 (bench count from the capture to busy low) | bench `+test=correlation` |
| 16-tap acquisition, all chains, four correlators | 2,300,000 cycles | 2,239,349 (worst case by the specification's formula 2,240,490) | `make acquisition` |
| RLS update interval per chain | 4,096 cycles | 3,680 | bench `+test=tracking` |
| core clock, slow corner, setup | 1017.25 ps, 30 ps uncertainty, 5% OCV | sign-off: lane +16.1 ps, estimator +18.8 ps, top +15.5 ps; flat +11.4 ps | `make signoff`, `make flat-timing` |
| hold, fast corner | 8 ps uncertainty | sign-off: lane +8.7 ps, estimator +4.0 ps, top +12.2 ps; flat +9.3 ps | `make signoff`, `make flat-timing` |
| front-end ports | 407 ps in and out | met in the top's sign-off timing; the what-if at the ECO's 509 ps misses setup by 12.7 ps on 17 reference inputs (hold +12.2 ps) | `make signoff`, `make whatif` |
| port registers against mean clock arrival | within 30 ps | 17.2 ps worst of 388 | `scripts/check_clocks.py` |
| cells | lane 24,000, estimator 19,000, top 11,000 (estimates) | synthesized 45,071 / 33,456 / 4,834; placed 52,955 / 37,308 / 19,790 | synthesis, pass 5 |
| utilization | lanes 50%, estimator 52% | 50.8%, 52.2% | pass 5 |
| outline | near 1.7:1, long edge south | 480.384 x 282.960 um (1.70:1); lane 85.104 x 241.920 um, estimator 57.456 x 241.920 um | `make outline` |
| plain top channels | 12 um at most | 6.48 um, north 10.80 um | `scripts/check_clocks.py` |
| SLVT share | 32% of cells at most | lane 12.4%, estimator 12.5%, top 20.7% | `scripts/check_vt.py` |
| routing layers | partitions M1 to M6, top M1 to M7 | as set in the flow; router violations 0 at every level | pass 5 |
| static IR drop | 1% a partition, 2% the top | lane 0.43%, estimator 0.46%, top 1.04% | `make signoff` |
| scan | 24 full chains, clock gating | 24 chains (lanes 2,241, estimator 1,470, top 595 and 151 flops at most) shift clean | `tests/scan/run.py` |
| reset behaviour, four states | no control output unknown after reset | 4 passed | `tests/xcheck/run.sh` |
| mutants | 26 of 30, 14 of 20 control | lane 29 and 17, estimator 25 and 18, top 27 and 16 | `make signoff` |
| coverage | 90% of lines and branches | lane 98.7% / 95.6%, estimator and top 97.9% / 94.3% and 98.2% / 95.1% | `make signoff` |
| sign-off | SIGNOFF PASS at every level, both revisions | lane PASS; estimator OPEN; top SIGNOFF OPEN, 28 checks passed; ECO revision not built | `make signoff` |

## Using the repository

You need the tools that this machine provides: the `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD
and KLayout (pictures and GDS merge), Verilator and Python 3. The repository builds
without anything outside its own checkout and the installed tools; `build/` may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command, also run by `.ci/run`) |
| `make route-LEVEL gds-LEVEL views-LEVEL` | layout of `ec_lane`, `ec_estimator` or `griffin_ec` up to GDS and timing views |
| `make signoff` | every level from a clean checkout to GDS, then each level's whole sign-off (figures to `runs/signoff.csv`), flat timing and the project's own checks |
| `make acquisition` | the 16-tap acquisition of all chains at four correlators, held to 2,300,000 cycles |
| `make flat-timing` | the hierarchy timed flat at both corners |
| `make whatif` | the base revision timed against the ECO revision's 509 ps front-end budgets |
| `make handoff`, `make handoff-eco` | each revision's GDS, abstracts, timing views, netlists, SPEF and functional SDC, for every level, in `build/handoff/` |

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on the top's configuration, places the lane partition and
proves its netlist equal to the RTL, runs `signoff run --early` on every level, and
holds the placed lane to the floorplan and scan targets.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `pkg`, `common` (SRAM, clock-gate and synchronizer wrappers), `lane`, `est`, `top` |
| `tb/`, `tests/` | the top-level testbench, its cases (`tests/cases`, written by `model/make_cases.py`), unit benches, scan and four-state checks |
| `model/` | the bit-exact reference model and the acquisition budget |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout stages and the derived outline |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `doc/` | the specification, the interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
