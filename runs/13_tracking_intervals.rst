Tracking intervals beside commands, and the bench's run time
============================================================

The estimator tracks the chains outside a command while the command runs, and the
specification bounds the interval of a tracked chain by I = t U + S, with t tracked chains,
update time U and the longest step S of the command. At the top this was measured only
beside a one-tap acquisition (track_during_acq, 3,312 cycles), whose longest step is the
atom sweep. The longest step of all, the sixteenth bordering, was an estimate from the
unit bench (3,815 cycles), and no load or pass of some chains had run beside tracking.

The interval runs
-----------------

The new bench run ``track_commands`` loads the tracking case's 16 taps on chains 0 to 2
and tracks them while chain 3 runs three commands in turn: ``LOAD_TAPS`` of 16 taps,
``START_PASS``, and ``START_ACQ`` on the acquisition case, whose pursuit finds 16 taps on
every chain. Each command starts with ``TRACK_EN`` raised again, so ``RLS_MAX_INTERVAL``
is cleared and each figure belongs to its own command. The run checks every tracked
chain's commits against ``RLS_UPDATES`` and the commit spacing against
``RLS_MAX_INTERVAL``, and chain 3's bank after the load, ``PASS_CYCLES`` after the pass,
and its 16 acquired slots, taps found, bank and exponent against the model case.
``make track-commands`` runs it and ``scripts/check_intervals.py`` holds the three
figures to 4,096 cycles. It fails on a figure over the limit, on a figure that is
missing or unreadable and on a run without ``BENCH PASS``, as ``make check-scripts``
shows with ``tests/cases/checks/intervals_over.log`` and ``intervals_unparsed.log``.
``make signoff`` runs it among the project checks.

Every pursuit iteration takes one correlation pass, since the estimator picks one peak a
chain in each pass. No case can therefore border a sixteenth atom before sixteen passes,
and at two correlators these alone take 4,194,304 cycles. The cheapest way on the RTL as
shipped is the one taken: one chain acquires, so each iteration borders one chain, and
the other three are the tracked chains that the bound is about. The acquisition then
takes 4,708,165 cycles, 8% more than the 4,358,571 of the four-chain acquisition without
tracking, because every step waits until each tracked chain has been updated. The whole
run takes 5,056,168 cycles and 58.0 s (``tests/bench/run.sh``), too long for the sign-off
list. The same run on a copy of the RTL at four correlators takes 2,739,724 cycles and
36.1 s and gives the same figures within two cycles, so it is a cheaper check of the
bound, but not of the design as shipped.

The run on commit 61df802 (``make track-commands``) printed these lines, and the run on
commit 9371a4f, whose script also fails on a run that could not build, the same::

    bench: command bit 3 on chain 3 took 1277 cycles beside chains 0111
    bench: RLS interval 3064 cycles from commit spacing, RLS_MAX_INTERVAL 3064
    bench: command bit 2 on chain 3 took 269725 cycles beside chains 0111
    bench: RLS interval 2776 cycles from commit spacing, RLS_MAX_INTERVAL 2776
    bench: command bit 0 on chain 3 took 4708165 cycles beside chains 0111
    bench: RLS interval 3816 cycles from commit spacing, RLS_MAX_INTERVAL 3816
    bench: 146 checks, 0 failures, 5056168 core cycles
    check_intervals: PASS, rls_load_cycles 3,064 cycles against 4,096
    check_intervals: PASS, rls_pass_cycles 2,776 cycles against 4,096
    check_intervals: PASS, rls_acq16_cycles 3,816 cycles against 4,096

=========================================== ========== ========== =====================
tracked chains (16 taps each) beside        N = 2      N = 4 copy run
=========================================== ========== ========== =====================
nothing, all four tracked                   3,680      not run    ``+test=tracking``
a one-tap acquisition                       3,312      not run    ``+test=track_during_acq``
``LOAD_TAPS`` of 16 taps                    3,064      3,064      ``make track-commands``
``START_PASS``                              2,776      2,776      ``make track-commands``
a 16-tap acquisition                        3,816      3,818      ``make track-commands``
=========================================== ========== ========== =====================

Three chains update back to back in 2,760 cycles (U = 920). The pass adds 16 cycles to
that, the load's write-back 304, and the acquisition 1,056, which is the sixteenth
bordering with its tap store as the specification estimates it (1,055). Its 3,816 cycles
are one above the specification's 3,815 and leave 6.8% to the limit, above the 5% margin.
No interval came near 4,096, so no RTL was changed.

The bench's run time
--------------------

The sign-off bench ran its eight runs with one job on commit 58608ea (before) and on
61df802 (after, with the new run outside the list), on a machine at a load of 15 to 17.
Each run's cycles are the same in both, and every recorded figure is unchanged. Sign-off
counts the runs' processor time, which moved by up to 14% between the two checks with
no change to the runs.

================= ============ ========== ========== ==========
run               core cycles  passes     before (s) after (s)
================= ============ ========== ========== ==========
latency           89,280       0          1.19       1.00
correlation       284,553      1          3.54       3.98
tracking          149,539      0          2.13       1.91
resets            85,335       0          2.00       1.05
pursuit           1,351,311    5          17.63      15.64
workload          287,020      1          4.14       3.54
shift             837,877      3          10.27      11.77
track_during_acq  299,445      1          4.49       3.93
all               3,384,360    11         45.39      42.81
================= ============ ========== ========== ==========

Sign-off's notes were::

    PASS  bench        12 of 12 items passed, 166 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  bench        12 of 12 items passed, 180 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

The time goes into simulated cycles of the design. The eleven correlation passes
(262,144 cycles each at two correlators) are 2,883,584 of the 3,384,360 cycles (85%), and
the rest of the commands, the workload run and the 32 updates a chain of the tracking run
about 200,000 more. The bench's own functions are about 5% of the profile of the
correlation run, and the runs simulate at 70,000 to 90,000 cycles a second in the after
check, idle or in a pass, with the spread between checks set by the machine's load. The
cost of a cycle comes from the design's structure: the clock-gate latches and their
enables are evaluated on both core clock edges, and the configuration clock's edges add
about 15% (the correlation run at twice the core period, with twice the configuration
edges a core cycle, took 15% longer for 2% fewer cycles). Polling the estimator 100
cycles apart instead of back to back, and stopping the front-end traffic while the
estimator is busy, left the correlation run's time unchanged within 2%. No watchdog
fires, the runs print a few dozen lines, and the build is not counted.

The passes and the other command cycles alone take 41 s at the before check's 13.4 us a
cycle and 39 s at the after check's 12.7 us, so the list comes under 40 s only on a
lighter machine, and 35 s needs two or three fewer passes. The bench's own part
(register traffic, history fills, prerolls) is about 300,000 cycles, or 4 s, and most of
it is the register accesses that the checks make. The changes that would save a pass each
move or merge checks:

* Reading the correlation buffers after the workload run's pass would make the
  correlation run unneeded (about 3.5 s), but it changes the workload run's activity,
  which gives the power figure.
* Acquiring the shift case on chain 3 alone while chains 0 to 2 track would make the
  track_during_acq run unneeded (about 4 s), but the shift case then runs on one chain,
  and ``bench_rls_acq_cycles`` and ``bench_acq_tracked_cycles`` move.

Neither was made, so the listed runs are unchanged. With both the list would take about
35 to 37 s on this machine.

Not run
-------

The new run was not run under sign-off's gate-level or mutant checks, which take only the
listed runs. The four-correlator copy's figures come from one run of
``tests/bench/run.sh`` on a copy made by ``tests/bench/rtl_copy.sh``. ``make signoff`` as
a whole was not run on this branch.

``tests/bench/run_acquisition.sh`` reads its logs whatever the runs' exit codes and does
not remove them first, so a bench that fails to build leaves the last run's log for
``scripts/check_acquisition.py`` to pass on. The new script removes its log before the
run and passes on the run's exit code. The acquisition script was not changed.
