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

The picture is the routed top drawn by `make image-griffin_ec` from the run of
commit a26b536.

## Status

The design is **not signed off**. What is closed and what is open at commit a26b536:

Closed:

- RTL of every unit at full size, with the specification, the bit-exact model and the
  design review (`doc/`).
- The six sign-off bench runs pass on the RTL with the latency, correlation and RLS
  figures below; line coverage 97.0% and branch coverage 93.9%.
- Every level synthesized, placed, clock-tree built, routed and streamed to GDS from
  committed files, with no overflow and no router violation, meeting setup and hold at
  the slow and fast corners in the flow's own timing and in flat timing of the
  hierarchy.
- Scan shift through all 24 chains, the four-state reset check, the clock and channel
  checks, and the floorplan and SLVT checks pass on the routed layouts.

Open (every item stands in `signoff/pending` with its figure):

- No level has passed a whole `signoff run`. Partial runs found slew misses at one
  estimator pin and four top pins; drc, gatesim, power and static IR drop have not been
  judged on the current layouts.
- Mutants: 24 of 30 caught in the general draw against a bar of 26.
- The muted-reference tracking run ends 71 and 62 LSB from the model on two chains
  against a tolerance of 60.
- The cell count is about twice the estimate (about 266,000 placed cells against about
  126,000), so the outline is larger than the plan's.
- The 16-tap acquisition at four correlators measured 2,290,740 cycles against the limit
  of 2,300,000. That is above the plan's 2,270,000 trigger for chaining two delay groups
  in one residual sweep, which is not built.
- The ECO revision is not built yet (the what-if timing at 509 ps passes), and no
  hand-off views are released.

## Targets and results

Figures are from commit a26b536. "Flow" figures are the flow's own timing
reports after routing (build/flow/records.txt), not sign-off's. SRAM timing rests on
typical-only SRAM views with a 10% derate, so every figure that involves an SRAM path
is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive in to residual out | 12 cycles at most | 9 cycles | bench `+test=latency` |
| correlation pass x correlators | 524,288 within 1% | 131,072 x 4 = 524,288 (bench's own count 131,203) | bench `+test=correlation` |
| 16-tap acquisition, all chains, four correlators | 2,300,000 cycles | 2,290,740 (plan's trigger 2,270,000 passed) | `make acquisition` |
| RLS update interval per chain | 4,096 cycles | 3,686 | bench `+test=tracking` |
| core clock, slow corner, setup | 1017.25 ps, 30 ps uncertainty, 5% OCV | lane +22.3 ps, estimator +21.2 ps, top +84.5 ps (flow); flat +21.2 ps; in sign-off's slack check (func) top +118.0 ps, lane +31.9 ps | routed pass, `make flat-timing`, `signoff run signoff/LEVEL.toml --only timing` |
| hold, fast corner | 8 ps uncertainty | lane +7.4 ps, estimator +10.3 ps, top +9.8 ps (flow); flat +7.4 ps; in sign-off's slack check (func) top +9.5 ps, lane +5.2 ps | routed pass, `make flat-timing`, `signoff run signoff/LEVEL.toml --only timing` |
| front-end ports | 407 ps in and out | met in the flow's top timing; at the ECO's 509 ps, sign-off timing of the base revision gives +47.4 ps setup and +9.5 ps hold | routed pass, `make whatif` |
| port registers against mean clock arrival | within 30 ps | 27.9 ps worst of 388 | `scripts/check_clocks.py` |
| cells | lane 24,000, estimator 19,000, top 11,000 (estimates) | synthesized 45,916 / 33,307 / 4,892; placed 52,113 / 37,620 / 19,824 | synthesis, routed pass |
| utilization | lanes 50%, estimator 52% | 49.8%, 52.2% | routed pass |
| outline | near 1.7:1, long edge south | 480.384 x 282.960 um (1.70:1) | `make outline` |
| plain top channels | 12 um at most | 6.48 um, north 10.80 um | `scripts/check_clocks.py` |
| SLVT share | 32% of cells at most | lane 15.7%, estimator 12.2%, top 19.6% | routed pass |
| routing layers | partitions M1 to M6, top M1 to M7 | as set in the flow; router violations 0 at every level | routed pass |
| static IR drop | 1% a partition, 2% the top | not measured yet | none |
| scan | 24 full chains, clock gating | 24 chains (lanes 2,181, estimator 1,465, top 595 and 151 flops at most) shift clean | `tests/scan/run.py` |
| reset behaviour, four states | no control output unknown after reset | 4 passed | `tests/xcheck/run.sh` |
| sign-off | SIGNOFF PASS at every level, both revisions | not reached; see `signoff/pending` | none whole yet |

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
| `make signoff` | every level from a clean checkout to GDS, then each level's whole sign-off and the project's own checks |
| `make acquisition` | the 16-tap acquisition of all chains at four correlators, held to 2,300,000 cycles |
| `make flat-timing` | the hierarchy timed flat at both corners |
| `make whatif` | the base revision timed against the ECO revision's 509 ps front-end budgets |

The test command is `make ci`. It runs the sign-off command's lock, design and bench
checks, places the lane partition and proves its netlist equal to the RTL, runs
`signoff run --early` on every level, and holds the placed lane to the floorplan and
scan targets.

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
