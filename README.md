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

The picture is the routed top of release 1.1 (commit 48623bc), drawn by `make image-griffin_ec`
without signal wires and supply straps; doc/ec_lane_layout.png and
doc/ec_estimator_layout.png show the partitions.

## Status

**Main after release 1.1 holds release 1.2, which is not signed off.** Release 1.2 adds
banks of spare cells to every level (45 a lane, 41 in the estimator, 34 at the top, each
of 14 cells) and a read-only `REVISION` register at 0x005 whose metal revision in [7:0]
comes from tie cells that a metal change can swap (doc/spec.rst, doc/interface.rst). The
release run of commit 8ecb522, in a clean clone with an empty build folder, gave SIGNOFF
PASS with `--release` for `ec_lane`, `ec_estimator` and the base revision of
`griffin_ec`. The ECO revision failed only the record check (41 changed cells against a
recorded 32; the allowance is 289, and the figure is now recorded), and two of the
project's checks failed: flat hold at FF is -7.0 ps on 11 front-end inputs, and two port
registers lie 30.2 ps from the mean clock arrival against 30 ps. Both come from the top's
clock tree, which now drives the spare flops too. The hand-off folders, their constraint
check and the parent test of release 1.2 were not run. Release 1.2.1 (`CORE_RESETS` held
at 255, metal revision 1) is planned in `eco/metal_1/` and its patch, kept to one spare
bank, routes on the base revision with no marker and no layer above M4 changed, but it
is not signed off (`runs/23_release_1_2_candidate.rst`). CI passed 17 of 17 steps in
871 s on commit b15a95b. The figures and tables below are release 1.1's unless they say
otherwise.

**Release 1.1 is commit 48623bc.** It takes the power of the whole block at sign-off from
260.9 mW to 197.2 mW (-24.4%, target at most 221.7 mW) by clocking each SRAM macro
through a clock gate that its access enables, and keeps every other target of release
1.0. One `make release` on that commit, in a clean clone with an empty build folder,
rebuilt every level from committed files, ran each level's whole sign-off with
`--release` in both modes, the ECO revision's too, then flat timing and the project's
own checks, wrote both hand-off folders with their stand-alone constraints, checked
those constraints in a fresh timer session and read both revisions in the parent test,
all of which passed (`runs/22_release_1_1.rst`).

| level | verdict (release run, sign-off 1.6d) |
|---|---|
| `ec_lane` | SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults |
| `ec_estimator` | SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults |
| `griffin_ec`, base revision | SIGNOFF PASS, 31 checks; not applicable: frozen, antenna, faults |
| `griffin_ec`, ECO revision (`signoff/griffin_ec_eco.toml`) | SIGNOFF PASS, 32 checks; not applicable: antenna, faults |

Not applicable, by sign-off's reasons: the kit has no antenna rules; only the ECO
revision freezes anything (its frozen check passes with 0 changes to ports, clock tree,
logic and outline); the partitions hold no hardened block, so their levels check has
nothing to read; no fault is listed. The record check compared every level with the
committed `runs/signoff.csv`, written by the whole `make signoff` of the same layouts,
and passed, and the goals check held each level to its frozen outline and to its
`power_mw` goal.

### Releases

A clone of main holds no release tags, so each release is named by its commit.

| release | commit | what changed | signed off by |
|---|---|---|---|
| 1.0 | 93d54de | the two-correlator design at its frozen outline, both revisions, the views in `release/` | `make release`, `runs/16_release_1_0.rst` |
| 1.0.1 | 516d970 | stand-alone hand-off constraints and their check, the parent test of both revisions, the reset bound in the integration notes; layouts unchanged | `make release`, `runs/19_release_1_0_1.rst` |
| 1.1 | 48623bc | gated SRAM clocks: every level and both revisions laid out and signed off again, power goals at every level, the views in `release/` | `make release`, `runs/22_release_1_1.rst` |

### Power in release 1.1

The power measured by mode (`make power-modes`, `runs/20_power_by_mode.rst`) put about
100 mW of release 1.0's 260.9 mW into the SRAM models' clock pins, which charge every
clock edge while all 37 macros were clocked in every cycle. Each SRAM wrapper now clocks
its macro through `ec_clock_gate`, enabled by the macro's access, with `scan_en` as test
enable, and the clock tree stage drives each such gate from beside the macro
(`runs/21_sram_clock_gating.rst`). Function, latency, the correlation pass, the RLS
intervals and the acquisition figures are unchanged. The figures rest on the kit's
typical-only SRAM model and are estimates.

Sign-off's `power_mw` (workload run, typical corner), release run of 48623bc against
release 1.0:

| level | release 1.0 | release 1.1 | change | goal (reached + 2%) |
|---|---|---|---|---|
| `ec_lane`, each | 50.69 mW | 40.16 mW | -20.8% | 40.96 mW |
| `ec_estimator` | 32.08 mW | 16.16 mW | -49.6% | 16.49 mW |
| `griffin_ec` own cells and macros | 26.06 mW | 20.39 mW | -21.8% | (in the whole block) |
| whole block, base revision | 260.90 mW | 197.18 mW | -24.4% | 201.12 mW |
| whole block, ECO revision | 261.04 mW | 197.33 mW | -24.4% | 201.27 mW |

By operating mode, on the routed netlists (`make power-modes`, windows of 4 to 5 us):

| mode | release 1.0 | release 1.1 | change |
|---|---|---|---|
| workload (16 taps a chain and a correlation pass) | 266.70 mW | 204.82 mW | -23.2% |
| tracking, all four chains at 16 taps | 247.38 mW | 181.47 mW | -26.6% |
| acquisition | 235.94 mW | 153.21 mW | -35.1% |
| canceller without a correlation pass | 239.40 mW | 169.99 mW | -29.0% |

The register gating that the measurement also points to (the estimator's registers and
tree while idle, about 6.5 mW) was not tried, since the target is met without it.

### What release 1.1 contains

- RTL of every unit at full size with two correlators a lane (`NUM_CORRELATORS`) and
  gated SRAM clocks, its constraints, the layout flow and the outline frozen at commit
  06c7058; the specification, interface, integration notes (`doc/integration.rst`, both
  revisions) and design review in `doc/`.
- `release/base` and `release/eco`: the LEF abstracts and the slow, typical and fast
  Liberty models of every level in both revisions, which sign-off's rebuilt check shows
  equal to what the flow builds (`release/README.rst`).
- `make handoff` and `make handoff-eco` (not committed): each revision's GDS, abstracts,
  timing models, netlists, SPEF, stand-alone SDC of the functional and scan shift modes
  for every level (written by `make handoff-sdc` with the timer's `write_sdc` on the final
  databases), the ECO script, and a manifest of every file with its sha256 and commit.
- `make check-views` holds every abstract, ECO pin, timing model and GDS to its routed
  layout. `make check-handoff-sdc` times each folder from its own files in OpenSTA and
  holds it to sign-off's timer within 2 ps. `make handoff-check` places, routes and times
  both revisions' top in a parent design.
- `make power-modes` measures each level's power by group and module in four operating
  modes; `make unit-sram` checks the gated macro clocks of the four SRAM wrappers.

### Closed

- Every level synthesized, placed, clock-tree built, routed and streamed to GDS from
  committed files, with no overflow and no router violation, and signed off in both
  revisions. The ECO revision, made again by the unchanged ECO script from the new base
  database, adds 24 cells and moves 8 of 9,654 (0.3%).
- Power: the whole block at 197.2 mW in sign-off's workload run, 24.4% below release
  1.0's 260.9 mW and under the 221.7 mW target, with each level's own figure below
  release 1.0's; every level carries a `power_mw` goal at its figure plus 2%.
- The outline goals: `die_area_um2` at most 17,636.0 (lane), 14,108.8 (estimator) and
  122,649.3 um2 (top), met at every level.
- The tracking interval beside a 16-tap acquisition, a correlation pass and a tap load
  of another chain: 3,816, 2,776 and 3,064 cycles against 4,096 (`make track-commands`).
- The top's mutant 11 is caught by the pursuit run's exponent check; the estimator's 23
  and 105 and the top's 105 are proved equal by lemmas on the control module, from any
  register values with the reset low in the first cycle and every input free
  (`tests/unit/est/mutant_lemma.sh`); the estimator's 24 and the top's 12 are proved
  equal by `tools/mutant_equiv/prove.sh`.
- The gated macro clocks are checked twice: the scan shift simulation counts every
  macro's clock edges (37 of 37 macros clocked on all 2,144 shift edges at the top), and
  `make unit-sram` fails on a gate clocked from the inverted core clock and on one
  without its test enable (design review G3 and G9).
- GDS streams repeat byte for byte (zero dates). The top's power figure is stated as the
  whole block; the top's own cells and macros take 20.39 mW (ECO revision 20.54).
- The hand-off constraints stand alone: each folder holds a functional and a scan shift
  SDC for every level, with every reference pin written out, and a fresh OpenSTA session
  on each folder gives sign-off's slack, port slack and endpoint counts within 2 ps
  (`make check-handoff-sdc`). The check fails on a file that sources or reads a variable
  and on one with a port delay removed (`make check-scripts`).
- A parent design reads both revisions from their folders alone: all 508 signal pins
  where the notes put them and reached by routed wires, every block supply strap joined
  through V7, and the front-end and configuration paths within their budgets at SS and
  FF (`make handoff-check`).
- The integration notes give the bound for the chip top's reset paths (666 ps to both
  pins at SS) and say that the models carry no reset arcs.
- CI (`.ci/run`, with every thread count fixed) passed 16 of 16 in a clean clone of
  commit 770c784 with an empty HOME, in 1,066 s on an idle machine
  (`runs/22_release_1_1.rst`).

### Open (listed misses)

- Release 1.2 is not signed off (commit 8ecb522, `runs/23_release_1_2_candidate.rst`):
  flat hold at FF -7.0 ps on 11 front-end receive and reference inputs (worst
  `fe_rx_data[89]`), and 2 of 388 port registers 30.2 ps from their mean clock arrival
  (limit 30 ps). The rows stand in `signoff/pending`.
- Release 1.2.1 is not signed off: the metal patch of one spare bank routes on the base
  revision (masks M1 to M4 and their vias), but the make rules for both revisions, the
  sign-off configurations with `[frozen]`, the hand-off and the layer-by-layer mask
  report are not written.
- The sign-off bench's listed runs take about 100 s of processor time (release 1.1's
  whole sign-off run), over the 40 s that sign-off suggests; the gated wrappers added
  about a quarter. Eleven correlation passes are 85% of the cycles, and each saving found
  would move a check or a recorded figure (`runs/13_tracking_intervals.rst`).
- Seven mutant survivors are neither caught by the sign-off bench nor proved: the lane's
  100, 101 and 104 and the top's 93 and 94 change state that the estimator's message
  order never carries to a port (`runs/14_lane_survivors.rst`), the estimator's 13
  needs a top-level proof (`runs/15_estimator_survivors.rst`), and the estimator's 10,
  a support macro's gate clocked from the inverted clock, is invisible to the zero-delay
  bench; `make unit-sram` catches its change in the wrapper (design review G9). The
  draws still meet their bars (lane 30 and 17, estimator 26 and 19, top 29 and 17).
- The planned size is not met: 223,932 placed cells against about 126,000, and the
  shipped design's 16-tap acquisition takes up to 4,375,326 cycles, because the
  requirement's 2.3 million cycle bound holds at four correlators. The specification
  gives the corrected size.

Known weaknesses:

- Hold slack at sign-off is thin at every level (+5.6 to +11.6 ps). The top's thinnest
  hold, +5.6 ps at FF, is into a snapshot macro's write data, whose gated clock now
  arrives a gate delay after the flops (release 1.0: +8.8 ps); flat timing gives +5.3 ps
  (ECO revision +4.9 ps). The front-end inputs keep +7.7 ps of hold slack at FF (ECO
  revision +7.5 ps), against about +20 ps in release 1.0 (`doc/integration.rst`).
- The timing models carry no reset arcs, so the chip top must apply the reset bound of the
  notes itself. The notes' mean `cfg_clk` arrival holds only near the port driver's
  transition at the clock pin (design review H5).
- Timers differ on an output delay with a reference pin: the router's shell reads output
  slack 25 to 73 ps lower than OpenSTA and sign-off (H7). In the shift files OpenSTA
  leaves the registers behind clock gates untimed, because the test enable holds the
  gates open.
- Power and every figure that involves an SRAM path or the static drop rest on
  typical-only SRAM views and are estimates. The saving rests on the kit's SRAM model,
  which charges every clock edge; a real macro gates internally on its chip enable
  (design review G7). The lanes' power is counted at `u_lane0`'s activity.
- The parent test routes to the scan and reset pins but does not time them, has no tap
  or fill cells and checks the abstract, not the GDS. The chip top's acceptance of both
  revisions is outside this repository.

## Targets and results

Figures are from the release run (`make release`) of commit 48623bc in a clean clone
with an empty build folder (`runs/22_release_1_1.rst`); its sign-off figures equal those
of the whole `make signoff` of the same layouts in `runs/signoff.csv`. Power by mode is
from `make power-modes` on the same layouts (`runs/21_sram_clock_gating.rst`). SRAM
timing rests on typical-only SRAM views with a 10% derate, and SRAM power on their
Liberty and the specification's figures, so every figure that involves an SRAM path or
the static drop is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive in to residual out | 12 cycles at most | 9 cycles | bench `+test=latency` |
| correlation pass x correlators | 524,288 within 1% | 262,271 x 2 = 524,542 (+0.05%, bench count from the capture to busy low) | bench `+test=correlation` |
| 16-tap acquisition, all chains, four correlators | 2,300,000 cycles | 2,239,349 on a copy of the RTL built with N = 4 (formula 2,240,490) | `make acquisition` |
| 16-tap acquisition, all chains, as shipped (N = 2) | the specification's worst case, 4,375,326 cycles | 4,358,571 (formula with the case's own windows 4,359,096) | `make acquisition` |
| RLS update interval per chain | 4,096 cycles | 3,680 with all chains tracking; 3,312 beside a one-tap acquisition; beside a 16-tap acquisition 3,816, a pass 2,776, a tap load 3,064 | bench `+test=tracking`, `+test=track_during_acq`, `make track-commands` |
| whole-block power at the top's sign-off | 221.7 mW at most (15% below release 1.0's 260.9) | 197.18 mW (-24.4%), ECO revision 197.33 mW; lane 40.16, estimator 16.16, top's own 20.39 mW, each below release 1.0's (estimates) | `make signoff` (power check) |
| core clock, slow corner, setup | 1017.25 ps, 30 ps uncertainty, 5% OCV | sign-off: lane +27.7 ps, estimator +17.8 ps, top +168.2 ps, ECO revision +69.6 ps; flat +6.8 ps (ECO +6.8 ps) | `make signoff`, `make flat-timing`, `make check-eco` |
| hold, fast corner | 8 ps uncertainty | sign-off: lane +9.2 ps, estimator +11.6 ps, top +5.6 ps, ECO revision +5.6 ps; flat +5.3 ps (ECO +4.9 ps) | `make signoff`, `make flat-timing`, `make check-eco` |
| front-end ports | 407 ps in and out (base), 509 ps (ECO revision) | met in both revisions' sign-off timing; the ECO constraints held to 509 ps on all 387 ports | `make signoff`, `make check-eco` |
| ECO revision | at most 3% of top cells added or moved, clock tree and partitions frozen | 24 added and 8 moved of 9,654 (0.3%, allowance 289); frozen check passes | `make signoff` |
| port registers against mean clock arrival | within 30 ps | 12.2 ps worst of 388 (both revisions) | `scripts/check_clocks.py` |
| cells | planned 126,000 placed (lane 24,000, estimator 19,000, top 11,000) | synthesized 35,391 / 34,419 / 4,855; placed 44,040 / 38,118 / 9,654, 223,932 in all with four lanes | synthesis, `scripts/check_vt.py` |
| utilization | lanes 50%, estimator 52% | 51.5%, 51.6% | `scripts/check_floorplan.py` |
| outline | near 1.7:1, long edge south | 457.920 x 267.840 um (1.71:1); lane 77.760 x 226.800 um, estimator 62.208 x 226.800 um | `make outline` |
| plain top channels | 12 um at most | 6.912 um, north 10.800 um | `scripts/check_clocks.py` |
| SLVT share | 32% of cells at most | lane 16.3%, estimator 11.4%, top 5.9%, ECO revision 6.6% | `scripts/check_vt.py` |
| routing layers | partitions M1 to M6, top M1 to M7 | as set in the flow; router violations 0 at every level | the flow |
| static IR drop | 1% a partition, 2% the top | lane 0.35%, estimator 0.34%, top 0.82% (both revisions) | `make signoff` |
| scan | 24 full chains, clock gating | 24 chains (lanes 1,888, estimator 1,476 flops at most) shift clean; 37 of 37 macros clocked on every shift edge | `tests/scan/run.py` |
| reset behaviour, four states | no control output unknown after reset | 4 passed | `tests/xcheck/run.sh` |
| mutants | 26 of 30, 14 of 20 control | lane 30 and 17, estimator 26 and 19, top 29 and 17 (both revisions) | `make release`, `runs/14_lane_survivors.rst`, `runs/15_estimator_survivors.rst` |
| coverage | 90% of lines and branches | lane 98.7% / 95.6%, estimator 98.3% / 95.2%, top 98.4% / 95.6% | `make signoff` |
| sign-off | SIGNOFF PASS at every level, both revisions | PASS at every level, both revisions, with `--release` | `make release` |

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
| `make release` | `make signoff` with every sign-off run a release run, then both hand-off folders |
| `make check-views`, `make release-views` | the hand-off views against their layouts; the committed release views rebuilt |
| `make track-commands` | the tracking interval beside a tap load, a pass and a 16-tap acquisition, held to 4,096 cycles |
| `make signoff` | every level from a clean checkout to GDS, then each level's whole sign-off (figures to `runs/signoff.csv`), flat timing and the project's own checks |
| `make acquisition` | the 16-tap acquisition of all chains on a four-correlator copy of the RTL, held to 2,300,000 cycles, and as shipped, held to the specification's formula |
| `make breakdown-LEVEL` | the level's cells by module |
| `make flat-timing` | the hierarchy timed flat at both corners |
| `make eco_revision`, `make check-eco` | the ECO revision of the top from the base revision's database, and its own checks |
| `make whatif` | the base revision timed against the ECO revision's 509 ps front-end budgets |
| `make handoff`, `make handoff-eco` | each revision's GDS, abstracts, timing views, netlists, SPEF and stand-alone functional and shift SDC, for every level, in `build/handoff/` |
| `make handoff-sdc`, `make check-handoff-sdc` | the stand-alone hand-off SDC written from each final database, and each hand-off folder timed alone in OpenSTA against sign-off's timer |
| `make handoff-check` | both revisions' top placed, routed and timed in a parent design from the hand-off folders |
| `make power-modes` | each level's power by group and module in the workload, tracking, acquisition and canceller modes, on the routed netlists |
| `make unit-sram` | the four SRAM wrappers' gated macro clocks and reads, and two faulty clock gates that must fail |

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on the top's configuration, and beside them places the lane
partition and proves its netlist equal to the RTL, runs `signoff run --early` on every
level, and holds the placed lane to the floorplan and scan targets. Every thread count
is fixed (the flow at 8, the bench at 12), so a run repeats on any machine. Don't run
`make -n ci`: its recipe calls make, so the steps run.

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
