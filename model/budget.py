#!/usr/bin/env python3
# Acquisition and tracking budgets

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from estimator import plan_residual_sweeps  # noqa: E402
from lane import NUM_CORRELATORS, NUM_REFS, SNAPSHOT_WORDS, WINDOW, pass_cycles  # noqa: E402
from registers import image_to_slots  # noqa: E402

CASE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases", "acquisition")

CHAINS = 4
TAPS = 16
LIMIT = 2300000
LIMIT_CORRELATORS = 4
TRIGGER = 2270000
RLS_LIMIT = 4096

# Estimator times measured by the unit bench tests/unit/est (tb_est_matrix): sixteen
# borderings of one chain, and one sixteen-slot RLS update in the matrix datapath.
BORDER_CYCLES = 7939
RLS_DATAPATH_CYCLES = 719

# Controller turnarounds, taken from a cycle trace of the estimator's sequencer commands in
# the top-level acquisition run at N = 4 (tests/cases/acquisition).
COMMAND_CYCLES = 76
CAPTURE_CYCLES = 767 * 8 + 1
FIRST_PASS_TURN_CYCLES = 26
PASS_TURN_CYCLES = 30
ATOM_TURN_CYCLES = 62
GRAM_TURN_CYCLES = 52
RESIDUAL_TURN_CYCLES = 176
BORDER_START_CYCLES = 1
BORDER_TURN_CYCLES = 11
WRITEBACK_CYCLES = 497

# A chained tap adds two link words to its chain's residual message.
CHAINED_TURN_CYCLES = 2

# Capture, tap update and write-back around one RLS update, planned from the estimator's
# own count of about 970 cycles an update.
RLS_OVERHEAD_CYCLES = 251

# Testbench figures that the formulas are compared with.
MEASURED_ACQUISITION = 2239245
MEASURED_RLS_INTERVAL = 3835


def sweep_correlators(correlators):
    return min(correlators, 4)


def gram_sweeps(taps, correlators):
    """Gram sweeps of every iteration, up to min(N, 4) old atoms a sweep."""
    return [math.ceil((k - 1) / sweep_correlators(correlators)) for k in range(1, taps + 1)]


def compositions(taps):
    """Every split of taps into delay groups in delay order, at most four taps a group."""
    if taps == 0:
        yield []
        return
    for size in range(1, min(taps, NUM_REFS) + 1):
        for rest in compositions(taps - size):
            yield [size] + rest


def sweep_plan(sizes, correlators):
    """Residual sweeps of one chain whose delay groups hold the given tap counts."""
    groups = [(delay, [(ref, 0, 0) for ref in range(size)]) for delay, size in enumerate(sizes)]
    return plan_residual_sweeps(groups, correlators)


def residual_sweeps(taps, correlators):
    """Worst case of each iteration k < taps over the ways k taps can share delays, as
    (sweeps, chained sweeps). At N = 3 and above that is every delay distinct."""
    counts = []
    for k in range(1, taps):
        worst = max((sweep_plan(sizes, correlators) for sizes in compositions(k)),
                    key=lambda plan: (len(plan), sum(chained is not None for _, _, chained in plan)))
        counts.append((len(worst), sum(chained is not None for _, _, chained in worst)))
    return counts


def acquisition_parts(correlators, taps=TAPS, window=SNAPSHOT_WORDS):
    """Worst-case acquisition of all chains, every delay distinct, full sweep windows."""
    gram = sum(gram_sweeps(taps, correlators))
    counts = residual_sweeps(taps, correlators)
    residual = sum(sweeps for sweeps, _ in counts)
    chained = sum(pairs for _, pairs in counts)
    stores = sum(CHAINS * (k + 1) + BORDER_TURN_CYCLES for k in range(1, taps + 1))
    return {
        "command and capture": COMMAND_CYCLES + CAPTURE_CYCLES,
        "passes": taps * (pass_cycles(correlators) + PASS_TURN_CYCLES) - PASS_TURN_CYCLES + FIRST_PASS_TURN_CYCLES,
        "atom sweeps": taps * (window + ATOM_TURN_CYCLES),
        "Gram sweeps": gram * (window + GRAM_TURN_CYCLES),
        "residual sweeps": residual * (window + RESIDUAL_TURN_CYCLES) + chained * CHAINS * CHAINED_TURN_CYCLES,
        "bordering": CHAINS * (BORDER_CYCLES + taps * BORDER_START_CYCLES) + stores,
        "tap write-back": WRITEBACK_CYCLES,
    }


def span(delays):
    return WINDOW + max(delays) - min(delays)


def case_cycles(path=CASE, correlators=LIMIT_CORRELATORS):
    """The same count with the sweep windows of an acquisition case, from its taps in pursuit order."""
    with open(os.path.join(path, "expect_taps.hex")) as handle:
        image = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    chains = [[slot[1] for slot in slots if slot is not None] for slots in image_to_slots(image)]
    taps = len(chains[0])
    if taps < 2 or any(len(delays) != taps or len(set(delays)) != taps for delays in chains):
        raise ValueError("case %s is not a full acquisition with distinct delays" % path)
    group = sweep_correlators(correlators)
    atom = gram = residual = 0
    for k in range(1, taps + 1):
        new = [delays[k - 1] for delays in chains]
        atom += span(new) + ATOM_TURN_CYCLES
        for first in range(0, k - 1, group):
            old = [d for delays in chains for d in delays[first:min(first + group, k - 1)]]
            gram += span(new + old) + GRAM_TURN_CYCLES
        if k < taps:
            plans = [sweep_plan([1] * k, correlators) for _ in chains]
            for index in range(max(len(plan) for plan in plans)):
                used = []
                for delays, plan in zip(chains, plans):
                    if index < len(plan):
                        ordered = sorted(delays[:k])
                        used.append(ordered[plan[index][0]])
                        if plan[index][2] is not None:
                            used.append(ordered[plan[index][2][0]])
                            residual += CHAINED_TURN_CYCLES
                residual += span(used) + RESIDUAL_TURN_CYCLES
    parts = acquisition_parts(correlators, taps)
    parts["atom sweeps"] = atom
    parts["Gram sweeps"] = gram
    parts["residual sweeps"] = residual
    return sum(parts.values())


def acquisition_cycles(correlators, taps=TAPS):
    return sum(acquisition_parts(correlators, taps).values())


def rls_interval():
    """Every chain tracked, chains in turn: four whole updates between two of one chain."""
    return CHAINS * (RLS_DATAPATH_CYCLES + RLS_OVERHEAD_CYCLES)


def main():
    status = 0

    # worst case at the requirement's correlator count
    parts = acquisition_parts(LIMIT_CORRELATORS)
    total = sum(parts.values())
    print("worst-case 16-tap acquisition, N = %d, every delay distinct, %d-word sweeps"
          % (LIMIT_CORRELATORS, SNAPSHOT_WORDS))
    for name, cycles in parts.items():
        print("  %-20s %10s" % (name, format(cycles, ",")))
    margin = 100.0 * (LIMIT - total) / LIMIT
    print("  %-20s %10s (limit %s, margin %.2f%%)" % ("total", format(total, ","), format(LIMIT, ","), margin))
    difference = 100.0 * (total - MEASURED_ACQUISITION) / MEASURED_ACQUISITION
    print("testbench acquisition run at N = 4: ACQ_CYCLES %s, worst case %+.2f%% above it"
          % (format(MEASURED_ACQUISITION, ","), difference))
    modelled = case_cycles()
    error = 100.0 * (modelled - MEASURED_ACQUISITION) / MEASURED_ACQUISITION
    print("the same count with the case's own sweep windows: %s cycles, %+.2f%% from the run"
          % (format(modelled, ","), error))
    if abs(error) > 1.0:
        print("FAIL: the count no longer follows the measured run, so its constants are stale")
        status = 1
    if total > LIMIT:
        print("FAIL: the worst case exceeds %s cycles" % format(LIMIT, ","))
        status = 1
    elif total >= TRIGGER:
        print("note: the worst case is above the plan's %s-cycle trigger for chaining delay groups"
              % format(TRIGGER, ","))

    # other correlator counts, reported only
    for correlators in range(2, 7):
        cycles = pass_cycles(correlators)
        error = 100.0 * (cycles * correlators - 524288) / 524288
        print("N = %d: pass %s cycles (N x pass %+.2f%% from 524,288), acquisition %s cycles%s"
              % (correlators, format(cycles, ","), error, format(acquisition_cycles(correlators), ","),
                 " (this design)" if correlators == NUM_CORRELATORS else ""))
    if NUM_CORRELATORS != LIMIT_CORRELATORS:
        print("N = %d, the design's count: the acquisition case's own windows give %s cycles, which make acquisition"
              " compares with its run" % (NUM_CORRELATORS, format(case_cycles(correlators=NUM_CORRELATORS), ",")))

    # tracking
    interval = rls_interval()
    print("RLS interval, 16 taps on every chain: %s cycles (limit %s, testbench up to %s)"
          % (format(interval, ","), format(RLS_LIMIT, ","), format(MEASURED_RLS_INTERVAL, ",")))
    if interval > RLS_LIMIT:
        print("FAIL: the RLS interval exceeds %s cycles" % format(RLS_LIMIT, ","))
        status = 1

    print("budget: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    raise SystemExit(main())
