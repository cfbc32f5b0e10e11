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

The design is **signed off**. One `make signoff` on commit 97648b7 rebuilt every level
from committed files, ran each level's whole sign-off in both modes, the ECO revision's
too, and then flat timing and the project's own checks, all of which passed:

| level | verdict |
|---|---|
| `ec_lane` | SIGNOFF PASS, 27 checks |
| `ec_estimator` | SIGNOFF PASS, 27 checks |
| `griffin_ec`, base revision | SIGNOFF PASS, 29 checks |
| `griffin_ec`, ECO revision (`signoff/griffin_ec_eco.toml`) | SIGNOFF PASS, 30 checks |

Closed:

- RTL of every unit at full size, frozen at commit 1f504a7, with the specification, the
  bit-exact model and the design review (`doc/`). Two delay groups share one residual
  sweep, so the 16-tap acquisition has a 2.6% margin.
- Every level synthesized, placed, clock-tree built, routed and streamed to GDS from
  committed files, with no overflow and no router violation, and signed off.
- The ECO revision of the top (`flow/eco_revision.tcl`, `make eco_revision`): the base
  revision's final database with 509 ps front-end budgets and the residual pins 1,250
  tracks east in reversed chain order, 159 cells added and 18 moved (0.9%), no register
  touched, the clock tree, logic, ports and outline held by sign-off's frozen check.
- The project's own checks at both revisions: scan shift through all 24 chains, the
  four-state reset check, flat timing, clock arrivals and channels, utilization, SLVT
  share, pin tracks and the acquisition count.
- Hand-off views of both revisions (`make handoff`, `make handoff-eco`).

Known weaknesses (none of them holds a check open, and `signoff/pending` is empty):

- Three survivors of the estimator's mutant draw (13, 22, 23) are held by reading, not
  by proof, to change nothing that any input reaches. The bench run that catches the
  shifter's clamp mutants depends on four correlators (`runs/08_shifter_clamp_test.rst`).
- The estimator's hold slack at sign-off is thin (+4.0 ps), and flat timing reads the ECO
  revision's residual outputs 5.5 ps from their budget.
- GDS files are not byte-identical between rebuilds of identical layouts (the DEF is),
  so a partition's sign-off run ties the top's levels check to one GDS build.
- The cell count is about twice the estimate (about 269,000 placed cells against about
  126,000), so the outline is larger than the plan's.
- No parent design has read the abstracts and timing models, and the chip top's
  acceptance of both revisions is outside this repository.

## Targets and results

Figures are from the `make signoff` run of commit 97648b7 (`runs/signoff.csv`, passes 5
and 6 in `runs/README.rst`); the layouts are those of pass 5 and, for the ECO revision,
pass 6. "Flow" figures are the flow's own timing after routing, not sign-off's. SRAM
timing rests on typical-only SRAM views with a 10% derate, and SRAM power on their
Liberty and the specification's figures, so every figure that involves an SRAM path or
the static drop is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive in to residual out | 12 cycles at most | 9 cycles | bench `+test=latency` |
| correlation pass x correlators | 524,288 within 1% | 131,214 x 4 = 524,856 (bench count from the capture to busy low) | bench `+test=correlation` |
| 16-tap acquisition, all chains, four correlators | 2,300,000 cycles | 2,239,349 (worst case by the specification's formula 2,240,490) | `make acquisition` |
| RLS update interval per chain | 4,096 cycles | 3,680 | bench `+test=tracking` |
| core clock, slow corner, setup | 1017.25 ps, 30 ps uncertainty, 5% OCV | sign-off: lane +16.1 ps, estimator +18.8 ps, top +15.5 ps, ECO revision +15.7 ps; flat +11.4 ps (ECO +5.5 ps) | `make signoff`, `make flat-timing`, `make check-eco` |
| hold, fast corner | 8 ps uncertainty | sign-off: lane +8.7 ps, estimator +4.0 ps, top +12.2 ps, ECO revision +12.2 ps; flat +9.3 ps (ECO +9.3 ps) | `make signoff`, `make flat-timing`, `make check-eco` |
| front-end ports | 407 ps in and out (base), 509 ps (ECO revision) | met in both revisions' sign-off timing | `make signoff` |
| ECO revision | at most 3% of top cells added or moved, clock tree and partitions frozen | 159 added and 18 moved of 19,790 (0.9%); frozen check passes | `make signoff` |
| port registers against mean clock arrival | within 30 ps | 17.2 ps worst of 388, both revisions | `scripts/check_clocks.py` |
| cells | lane 24,000, estimator 19,000, top 11,000 (estimates) | synthesized 45,071 / 33,456 / 4,834; placed 52,955 / 37,308 / 19,790 | synthesis, pass 5 |
| utilization | lanes 50%, estimator 52% | 50.8%, 52.2% | pass 5 |
| outline | near 1.7:1, long edge south | 480.384 x 282.960 um (1.70:1); lane 85.104 x 241.920 um, estimator 57.456 x 241.920 um | `make outline` |
| plain top channels | 12 um at most | 6.48 um, north 10.80 um | `scripts/check_clocks.py` |
| SLVT share | 32% of cells at most | lane 12.4%, estimator 12.5%, top 20.7%, ECO revision 21.2% | `scripts/check_vt.py` |
| routing layers | partitions M1 to M6, top M1 to M7 | as set in the flow; router violations 0 at every level | pass 5 |
| static IR drop | 1% a partition, 2% the top | lane 0.43%, estimator 0.46%, top 1.04% (both revisions) | `make signoff` |
| scan | 24 full chains, clock gating | 24 chains (lanes 2,241, estimator 1,470, top 595 and 151 flops at most) shift clean | `tests/scan/run.py` |
| reset behaviour, four states | no control output unknown after reset | 4 passed | `tests/xcheck/run.sh` |
| mutants | 26 of 30, 14 of 20 control | lane 29 and 17, estimator 27 and 18, top 28 and 17 | `make signoff` |
| coverage | 90% of lines and branches | lane 98.7% / 95.6%, estimator 98.0% / 96.2%, top 98.3% / 96.2% | `make signoff` |
| sign-off | SIGNOFF PASS at every level, both revisions | PASS at every level, both revisions | `make signoff` |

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
| `make eco_revision`, `make check-eco` | the ECO revision of the top from the base revision's database, and its own checks |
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
