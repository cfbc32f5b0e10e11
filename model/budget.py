#!/usr/bin/env python3
# Acquisition cycle budget

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lane import SNAPSHOT_WORDS, pass_cycles  # noqa: E402

CAPTURE_CYCLES = 768 * 8
TURNAROUND_CYCLES = 26
CHAINS = 4
LIMIT = 2300000
TRIGGER = 2270000


def gram_sweeps(taps, correlators):
    return sum(math.ceil((k - 1) / min(correlators, 4)) for k in range(1, taps + 1))


def residual_sweeps(taps, correlators):
    """Every delay distinct: iteration k has k groups of one tap, and none follows the last."""
    return sum(k * math.ceil(1 / correlators) for k in range(1, taps))


def triangle_words(taps):
    """Per chain: read the old triangle for w, write the new one, read it again for h."""
    return sum((k - 1) * k // 2 + k * (k + 1) for k in range(1, taps + 1))


def acquisition_cycles(correlators, taps=16):
    parts = {
        "capture": CAPTURE_CYCLES,
        "passes": taps * pass_cycles(correlators),
        "atom sweeps": taps * SNAPSHOT_WORDS,
        "Gram sweeps": gram_sweeps(taps, correlators) * SNAPSHOT_WORDS,
        "residual sweeps": residual_sweeps(taps, correlators) * SNAPSHOT_WORDS,
        "bordering and projection": CHAINS * triangle_words(taps),
    }
    segments = 2 * taps + gram_sweeps(taps, correlators) + residual_sweeps(taps, correlators)
    parts["turnarounds"] = segments * TURNAROUND_CYCLES
    return parts


def main():
    parts = acquisition_cycles(4)
    print("worst-case 16-tap acquisition, N = 4")
    for name, cycles in parts.items():
        print("  %-26s %9d" % (name, cycles))
    total = sum(parts.values())
    print("  %-26s %9d (limit %d, margin %.1f%%)" % ("total", total, LIMIT, 100.0 * (LIMIT - total) / LIMIT))
    for correlators in range(2, 7):
        cycles = pass_cycles(correlators)
        error = 100.0 * (cycles * correlators - 524288) / 524288
        print("pass with N = %d: %d cycles, N x cycles %+.2f%% from 524,288" % (correlators, cycles, error))
    if total >= TRIGGER:
        print("worst case reaches %d cycles: chain delay groups in the residual sweeps" % TRIGGER)
        return 1
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
