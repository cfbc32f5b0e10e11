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

The picture is the routed top of release 1.5 (commit fb241b9), drawn by `make image-griffin_ec`
without signal wires and supply straps; doc/ec_lane_layout.png and
doc/ec_estimator_layout.png show the partitions.

## Status

**Release 1.5 is commit fb241b9, a candidate that is not signed off.** Its release run
(`make release` in a clean clone with an empty build folder) gave SIGNOFF PASS with
`--release` at every level and in both revisions, and every project check of `make
signoff` passed, the port register check (15.6 ps against 30) and the spare report among
them. The hand-off constraint check then failed: timed alone in OpenSTA, the top's
functional constraints read hold slack at SS 2.84 ps away from sign-off's timer in three
port groups (tolerance 2 ps), in both revisions. `make release` stopped there, so the
parent test did not run. Release 1.3 (commit bb1cbcb) remains the last signed-off release.

Release 1.5 adds two tests that release 1.4's bench lacked, each found by a one-line fault
of the release 1.4 RTL that passed every step of CI:

- `CORE_RESETS` with a bit set outside its count: the resets run now reads the register
  whole, its count modulo 256 in [7:0] and 0 above.
- the estimator's regressor energy summed between the regressor words instead of at them,
  which leaves every reference but one below `ENERGY_FLOOR`, so that nothing is forgotten:
  the new sign-off bench run `track_change` tracks two chains through a step of the echo
  with every reference above the floor (taps within 24 LSB after 128 updates) and then
  below it (taps still more than 500 LSB away after 64).

`make bench-faults` makes both faults in copies of the RTL and sees the runs fail; no RTL
was changed for them (`runs/26_release_1_5.rst`). Release 1.5 also closes release 1.4's
port register miss: the top's timing ECO now measures the 388 port registers on the
extracted layout and, where any lies more than 20 ps from their mean, puts buffers ahead of
the tree buffers whose registers come early (on release 1.4's top, 18 buffers took 36.1 ps
to 18.8 ps). The spare stage of the top now places timing-driven, as the placement stage
does, because the first release run of 1.5 (commit 15c308f) failed the spare report when
placement took four sequencer registers into another channel; that run was stopped. Only
the top is laid out again, so `REVISION` reads 0x0000_1500 (base-layer revision 0x15); the
lane and the estimator are release 1.4's, byte for byte.

The release run rebuilt every level from committed files, byte for byte equal to the
layouts that the figures in `runs/signoff.csv` were recorded from, and its record check
held every level to those figures. They were written by sign-off runs with `--record`
limited to the checks that give them, one a level, on the same layouts; the two top rows
of `power_mw` hold the whole block, summed from those runs' level figures, because a run
limited so counts the top's own cells alone (`runs/26_release_1_5.rst`). CI passed 17 of
17 steps in 1,087 s on commit fb241b9, beside the release run.

| level | verdict (release run of fb241b9, sign-off 1.6d) |
|---|---|
| `ec_lane` | SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults |
| `ec_estimator` | SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults |
| `griffin_ec`, base revision | SIGNOFF PASS, 31 checks; not applicable: frozen, antenna, faults |
| `griffin_ec`, ECO revision (`signoff/griffin_ec_eco.toml`) | SIGNOFF PASS, 32 checks; not applicable: antenna, faults |
| project checks of `make signoff` | passed, both revisions (flat timing, floorplan, threshold voltage, the long bench runs, scan shift of both revisions, four-state, SRAM unit, clocks, spares, revision swap, views) |
| hand-off constraint check | failed: `griffin_ec func slow: group fe_inputs hold 56.02 ps, reference 53.18 ps` (also `fe_residual` and `scan`, 2.84 ps each, both revisions; tolerance 2 ps); the 22 other sessions passed; the parent test did not run |

Release 1.2.1, the metal-only change that holds `CORE_RESETS` at 255, is written against
the release 1.2 layouts in `eco/metal_1/`, whose scripts run at commit 33e376b. The
layouts of releases 1.3 to 1.5 replace those, so neither the build nor CI runs it, and
it stays on the pending list.

### Releases

A clone of main holds no release tags, so each release is named by its commit.

| release | commit | what changed | signed off by |
|---|---|---|---|
| 1.0 | 93d54de | the two-correlator design at its frozen outline, both revisions, the views in `release/` | `make release`, `runs/16_release_1_0.rst` |
| 1.0.1 | 516d970 | stand-alone hand-off constraints and their check, the parent test of both revisions, the reset bound in the integration notes; layouts unchanged | `make release`, `runs/19_release_1_0_1.rst` |
| 1.1 | 48623bc | gated SRAM clocks: every level and both revisions laid out and signed off again, power goals at every level | `make release`, `runs/22_release_1_1.rst` |
| 1.2 | 8ecb522 | spare cells at every level and the `REVISION` register; not signed off (flat hold -7.0 ps, port register spread 30.2 ps) | `runs/23_release_1_2_candidate.rst` |
| 1.3 | bb1cbcb | the four port faults mended, every SRAM at 10% in flat timing, spares kept clear of macros and out of the top's clock clusters | `make release`, `runs/24_release_1_3.rst` |
| 1.4 | 568e5b0 | the estimator's lambda^-1 factor and tracking bit mended; estimator and top laid out again, lane unchanged; not signed off (port registers 36.1 ps from their mean clock arrival, limit 30 ps) | `make release` (stopped after sign-off), `runs/25_release_1_4.rst` |
| 1.5 | fb241b9 | tests for `CORE_RESETS` read whole and the energy rule (`track_change`); port register clocks balanced in the top's timing ECO; the top's spare stage placed timing-driven; top laid out again, lane and estimator unchanged | `make release` (stopped at the hand-off constraint check), `runs/26_release_1_5.rst` |

### Power

Sign-off's `power_mw` (workload run, typical corner), release runs of 568e5b0 and
fb241b9. The figures rest on the kit's typical-only SRAM model and are estimates.

| level | release 1.4 | release 1.5 | goal |
|---|---|---|---|
| `ec_lane`, each | 39.66 mW | 39.66 mW | 40.96 mW |
| `ec_estimator` | 16.32 mW | 16.32 mW | 16.49 mW |
| `griffin_ec` own cells and macros | 20.71 mW | 20.33 mW | (in the whole block) |
| whole block, base revision | 195.68 mW | 195.29 mW | 201.12 mW |
| whole block, ECO revision | 195.82 mW | 195.44 mW | 201.27 mW |

The SRAM wrappers clock each macro through a gate that its access enables
(`runs/21_sram_clock_gating.rst`), which took release 1.0's 260.9 mW to release 1.1's
197.2 mW. `make power-modes` breaks each level's power down by group and module in four
operating modes (`runs/20_power_by_mode.rst`; not run on releases 1.3 to 1.5).

### What the repository contains

- RTL of every unit at full size with two correlators a lane (`NUM_CORRELATORS`), gated
  SRAM clocks, spare cells and the metal-programmable `REVISION` register; its
  constraints, the layout flow and the outline frozen at commit 06c7058; the
  specification, interface, integration notes (`doc/integration.rst`, both revisions)
  and design review in `doc/`.
- `release/base` and `release/eco`: the LEF abstracts and the slow, typical and fast
  Liberty models of every level in both revisions, which sign-off's rebuilt check holds
  equal to what the flow builds (`release/README.rst`).
- `make handoff` and `make handoff-eco` (not committed): each revision's GDS, abstracts,
  timing models, netlists, SPEF, stand-alone SDC of the functional and scan shift modes
  for every level, the ECO script, and a manifest of every file with its sha256 and
  commit. `make check-views`, `make check-handoff-sdc` and `make handoff-check` hold them
  to their layouts, to sign-off's timer and to a parent design.

### Closed

- Every level synthesized, placed, clock-tree built, routed and streamed to GDS from
  committed files, with no overflow and no router violation, in both revisions. The ECO
  revision, made again by the unchanged ECO script from the new base database, adds 29
  cells and moves none (allowance 307).
- The two test gaps of release 1.4: `CORE_RESETS` read whole in the resets run, and the
  energy rule in the new `track_change` run, each failing on its one-line fault in
  `make bench-faults` (`runs/26_release_1_5.rst`); the two estimator faults of release
  1.3, each with a test that fails on release 1.3 (`runs/25_release_1_4.rst`); and the
  four port faults of release 1.2 (`runs/24_release_1_3.rst`).
- The port register clocks: 388 registers at 669.6 to 696.0 ps, 15.6 ps from their mean
  at most in both revisions (limit 30 ps), with the timing ECO's balance in place
  (`scripts/check_clocks.py`, `runs/26_release_1_5.rst`).
- Flat timing across the hierarchy: +15.0 ps setup at SS and +4.6 ps hold at FF in both
  revisions and both modes, with every SRAM macro at 10%.
- Spares: 40 banks of 14 cells a lane, 44 in the estimator and 27 at the top, each bank
  clear of the macros. `make spare-report` gives 21.6, 27.3 and 38.0 um from a register
  to its nearest bank (bounds 35, 35 and 80 um), and 13.0, 16.4 and 32.4 um for the dense
  registers (bounds 20, 20 and 40 um).
- The tracking interval beside a 16-tap acquisition, a correlation pass and a tap load
  of another chain: 3,816, 2,776 and 3,064 cycles against 4,096 (`make track-commands`).
- Mutant survivors settled by proof: the estimator's 23 and 105 and the top's 105 by
  lemmas on release 1.4's control module (`tests/unit/est/mutant_lemma.sh`:
  `residual_left_lane2`, `scan_slot_reset` and `scan_delay_every_state` proved again,
  which rest on `packed_support`, see below); the estimator's 24 by
  `tools/mutant_equiv/prove.sh` on release 1.4's matrix; the top's 12, in a module that
  release 1.4 leaves unchanged, by the same script. The estimator's 108 is now proved
  equivalent by sign-off's own draw, and the top's 93 is caught.
- The gated macro clocks: the scan shift simulation counts every macro's clock edges,
  and `make unit-sram` fails on a gate clocked from the inverted core clock and on one
  without its test enable.
- GDS streams repeat byte for byte. On release 1.3 the hand-off constraints stood alone
  and timed within 2 ps of sign-off's timer (`make check-handoff-sdc`), and a parent
  design read both revisions from their folders alone (`make handoff-check`); the parent
  test ran on neither release 1.4 nor 1.5.

### Open (listed misses)

- Release 1.2.1 (metal revision 1) is not built on the layouts of releases 1.3 to 1.5
  (`signoff/pending`, `eco/metal_1/README.rst`).
- The sign-off bench's nine listed runs took 82 and 95 s in the partitions' release
  runs of 1.5 (46 to 63 s on an idle machine before `track_change`, which adds about
  4 s), over the 40 s that sign-off suggests. Eleven correlation passes are most of the cycles
  (`runs/13_tracking_intervals.rst`).
- Release 1.5's hand-off constraints, timed alone in OpenSTA, read the top's functional
  hold slack at SS 2.84 ps away from sign-off's timer in the `fe_inputs`, `fe_residual`
  and `scan` groups (+2.84, -2.84 and +2.84 ps), against the check's 2 ps, in both
  revisions; every other session of `make check-handoff-sdc` passed, and release 1.3's
  were within 1.98 ps. The same offset in three groups points at the clock reference:
  the functional files count from `u_strip.g_lane[3].rx_word[26]`, where sign-off's
  nearest register is `u_strip.fe_res_data[10]`, and the file is written in a session
  that loads both corners. Until that is settled, release 1.5 is not signed off and the
  parent test was not run on it (`runs/26_release_1_5.rst`).
- Mutant survivors that no bench check reaches and no proof covers: the lane's 100, 101
  and 104 and the top's 94 change state that no sign-off run carries to a port, and the
  estimator's 13 needs a top-level proof. The draws meet their bars.
- `packed_support`, the lemma that the scan lemmas assume, was not proved on release
  1.4's control module: the PDR engine ran out its budget three times (1,800 s and
  3,600 s beside release runs, 3,300 s on an otherwise idle machine). The proofs of the
  estimator's 23 and 105 and the top's 105 are therefore conditional on it. The check on
  a bad input, `scan_slot_last_read`, which must fail, ended at its budget with PDR twice
  (1,800 and 3,300 s) and as UNKNOWN with k-induction, not with a counterexample, so it
  was not seen to fail on this module.
- The planned size is not met: about 223,000 placed cells against about 126,000, and the
  shipped design's 16-tap acquisition takes up to 4,375,326 cycles, because the
  requirement's 2.3 million cycle bound holds at four correlators. The specification
  gives the corrected size.

Known weaknesses:

- At `LAMBDA` 0 an RLS update leaves P singular, and the guards act from about the
  eighth update (doc/spec.rst, Tracking); every `LAMBDA` above 0 that the model's sweep
  tried kept P positive definite.
- Tracking follows a step of the echo to within 32 to 36 LSB at the reset `LAMBDA` in
  the reference model, because an update's increment below half an LSB of the tap is
  lost.
- The tone test meets the lambda^-1 fault only with two chains tracked. With one chain
  the regressor is captured every 37 samples and meets the tone at all eight phases,
  where release 1.3 did not fail in 24 seeds and 48 start offsets.
- The estimator's tracking-bit check depends on where its reads fall (14 of 4,500 reads
  hit the gap on release 1.2 with the committed seed), and the tap check after a load
  and a core reset alone also passes on release 1.2. The power-up check of the tap banks
  runs only in `make bank-reset`, because the sign-off list starts its registers at 0.
- Five of the top's spare flops lie 30.8 to 102.2 um from every flop of their clock and
  are clocked through leaf buffers of their own; the farthest, `spare_002_flop`, is
  clocked at 770.6 ps at SS, 83.6 ps after the top's mean `clk_core` arrival (687.0 ps).
  A metal change that uses one of them must allow for that clock.
- `track_change` sets `ENERGY_FLOOR` below or above every reference at once, so a fault
  that judges one reference's energy against another's, where all carry the same power,
  passes it; `muted_tracking`, which mutes one reference, has no step of the echo. Its
  second step needs more than 500 LSB where seeds 1 to 5 gave 718 to 817.
- The timing ECO's port register balance adds delay only; a tree whose late registers
  lie more than 20 ps after the mean on a branch of their own would need more than three
  rounds or a faster branch, and the stage then leaves the judgement to the clock check.
- Hold slack at sign-off is thin at every level (+6.0 to +10.0 ps; the top's +6.0 ps,
  from a `fe_rx_data` port register to a lane word of `u_strip`, is the thinnest), and the timing
  models carry no reset arcs, so the chip top must apply the reset bound of the
  integration notes itself. That bound (640 ps) was derived on release 1.3, whose reset
  paths took 352.7 ps at SS; it was not measured again on releases 1.4 and 1.5.
- Timers differ on an output delay with a reference pin: the router's shell reads output
  slack 25 to 73 ps lower than OpenSTA and sign-off. In the shift files OpenSTA leaves the
  registers behind clock gates untimed, because the test enable holds the gates open.
- Power and every figure that involves an SRAM path or the static drop rest on
  typical-only SRAM views and are estimates. The lanes' power is counted at `u_lane0`'s
  activity.
- The parent test routes to the scan and reset pins but does not time them, has no tap
  or fill cells and checks the abstract, not the GDS. The chip top's acceptance of both
  revisions is outside this repository.

## Targets and results

Figures are from the release run of commit fb241b9 (release 1.5) in a clean clone with an
empty build folder (`runs/26_release_1_5.rst`), whose sign-off figures are the ones in
`runs/signoff.csv`. SRAM
timing rests on typical-only SRAM views with a 10% derate, and SRAM power on their Liberty
and the specification's figures, so every figure that involves an SRAM path or the static
drop is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| receive in to residual out | 12 cycles at most | 9 cycles | bench `+test=latency` |
| correlation pass x correlators | 524,288 within 1% | 262,271 x 2 = 524,542 (+0.05%, bench count from the capture to busy low) | bench `+test=correlation` |
| 16-tap acquisition, all chains, four correlators | 2,300,000 cycles | 2,239,349 on a copy of the RTL built with N = 4 (formula 2,240,490) | `make acquisition` |
| 16-tap acquisition, all chains, as shipped (N = 2) | the specification's worst case, 4,375,326 cycles | 4,358,571 (formula with the case's own windows 4,359,096) | `make acquisition` |
| RLS update interval per chain | 4,096 cycles | 3,686 with all chains tracking; 3,312 beside a one-tap acquisition; beside a 16-tap acquisition 3,816, a pass 2,776, a tap load 3,064 | bench `+test=tracking`, `+test=track_during_acq`, `make track-commands` |
| whole-block power at the top's sign-off | 221.7 mW at most (15% below release 1.0's 260.9) | 195.29 mW (-25.1% against 260.9), ECO revision 195.44 mW; lane 39.66, estimator 16.32, top's own 20.33 mW (estimates) | `make release` (power check) |
| core clock, slow corner, setup | 1017.25 ps, 30 ps uncertainty, 5% OCV | sign-off: lane +29.7 ps, estimator +21.3 ps (between two Gram macros, an estimate), top +150.9 ps, ECO revision +78.3 ps; flat +15.0 ps (both revisions) | `make release`, `make flat-timing` |
| hold, fast corner | 8 ps uncertainty | sign-off: lane +10.0 ps, estimator +9.8 ps, top +6.0 ps, ECO revision +6.1 ps; flat +4.6 ps (both revisions) | `make release`, `make flat-timing` |
| front-end ports | 407 ps in and out (base), 509 ps (ECO revision) | met in both revisions' sign-off timing; the ECO constraints held to 509 ps on all 387 ports | `make release`, `make check-eco` |
| ECO revision | at most 3% of top cells added or moved, clock tree and partitions frozen | 29 added and none moved (allowance 307); frozen check passes | `make release` |
| port registers against mean clock arrival | within 30 ps | 15.6 ps worst of 388 in both revisions (669.6 to 696.0 ps at SS with the 5% late derate) | `scripts/check_clocks.py` |
| cells | planned 126,000 placed (lane 24,000, estimator 19,000, top 11,000) | synthesized 35,642 / 34,350 / 4,878; placed 43,487 / 38,644 / 10,242, 222,834 in all with four lanes | synthesis, `scripts/check_vt.py` |
| utilization | lanes 50%, estimator 52% | 51.1%, 52.7% (with spares) | `make spare-report` |
| outline | near 1.7:1, long edge south | 457.920 x 267.840 um (1.71:1); lane 77.760 x 226.800 um, estimator 62.208 x 226.800 um | `make outline` |
| plain top channels | 12 um at most | 6.912 um, north 10.800 um | `scripts/check_clocks.py` |
| SLVT share | 32% of cells at most | lane 16.8%, estimator 12.0%, top 4.4%, ECO revision 5.1% | `scripts/check_vt.py` |
| routing layers | partitions M1 to M6, top M1 to M7 | as set in the flow; router violations 0 at every level | the flow |
| static IR drop | 1% a partition, 2% the top | lane 0.45%, estimator 0.34%, top 0.81% (both revisions); the worst stack 1.26% of the 3% | `make release` |
| scan | 24 full chains, clock gating | 24 chains of the base revision (lanes 1,914, estimator 1,505 flops at most) shift clean in both revisions; 37 of 37 macros clocked on all 2,170 shift edges | `tests/scan/run.py` |
| reset behaviour, four states | no control output unknown after reset | 4 passed | `tests/xcheck/run.sh` |
| mutants | 26 of 30, 14 of 20 control | lane 30 and 17, estimator 27 and 19, top 29 and 18 (both revisions) | `make release` |
| coverage | 90% of lines and branches | lane 98.9% / 95.8%, estimator 98.4% / 95.7%, top 98.5% / 96.0% | `make release` |
| sign-off | SIGNOFF PASS at every level, both revisions | PASS at every level, both revisions, with `--release`; the hand-off constraint check failed by 0.84 ps over its tolerance, so the release is not signed off | `make release` |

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
| `make bank-reset`, `make status-hold`, `make tone-band` | the lanes' tap registers after power-up and core resets; the estimator's tracking and pursuit-done bits through updates and passes; two chains tracked through a tone at `LAMBDA` 0xE8D8 |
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
