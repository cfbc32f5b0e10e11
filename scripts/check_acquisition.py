#!/usr/bin/env python3
"""Acquisition time check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import budget  # noqa: E402

LIMIT = budget.LIMIT
LIMIT_CORRELATORS = budget.LIMIT_CORRELATORS

# The specification holds the formula within 1% of the run.
DRIFT_PCT = 1.0


def read_figure(lines, name):
    """The value of the one line 'FIGURE name N', or an error text."""
    figures = [line for line in lines if re.match(rf"\s*FIGURE\s+{name}\b", line)]
    values = [int(found[1]) for line in figures if (found := re.fullmatch(rf"\s*FIGURE\s+{name}\s+(\d+)\s*", line))]
    if len(figures) != 1 or len(values) != 1:
        return None, f"wanted one line 'FIGURE {name} N', found {len(figures)} and could read {len(values)}"
    return values[0], None


def check_log(path, limit):
    """Check one run's log; returns the number of failures."""
    try:
        with open(path, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"check_acquisition: FAIL, could not read the log: {error}")
        return 1
    print(f"check_acquisition: reading {path} ({len(lines)} lines)")

    # read the figures
    figures = {}
    for name in ("acquisition_cycles", "acq_cycles", "correlators"):
        figures[name], problem = read_figure(lines, name)
        if problem:
            print(f"check_acquisition: FAIL, {problem}")
            return 1

    # Look for the verdict line anywhere, because the simulator prints its own report after it.
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    if not passed:
        print("check_acquisition: FAIL, the run printed no BENCH PASS, or a BENCH FAIL")
        return 1

    correlators = figures["correlators"]
    cycles = figures["acquisition_cycles"]
    register = figures["acq_cycles"]
    print(f"FIGURE acquisition_cycles_n{correlators} {cycles}")
    print(f"check_acquisition: N = {correlators}, {cycles:,} cycles from the host's command, ACQ_CYCLES {register:,}")

    # hold four correlators to the requirement
    failures = 0
    if correlators == LIMIT_CORRELATORS:
        margin = 100.0 * (limit - cycles) / limit
        if cycles > limit:
            print(f"check_acquisition: FAIL, {cycles:,} cycles, over the limit of {limit:,}")
            failures += 1
        else:
            print(f"check_acquisition: PASS, {cycles:,} cycles against {limit:,} ({margin:.1f}% margin)")

    # Compare every count with the formula, which counts what ACQ_CYCLES counts.
    if not 2 <= correlators <= 6:
        print(f"check_acquisition: FAIL, no formula for {correlators} correlators")
        return failures + 1
    worst = budget.acquisition_cycles(correlators)
    windows = budget.case_cycles(correlators=correlators)
    print(f"FIGURE acquisition_worst_case_n{correlators} {worst}")
    if register > worst:
        print(f"check_acquisition: FAIL, ACQ_CYCLES {register:,} over the formula's worst case of {worst:,}")
        failures += 1
    for label, formula in (("the worst case gives", worst), ("the case's own sweep windows give", windows)):
        drift = 100.0 * (formula - register) / register
        verdict = "FAIL" if abs(drift) > DRIFT_PCT else "PASS"
        print(f"check_acquisition: {verdict}, {label} {formula:,} cycles, {drift:+.2f}% from ACQ_CYCLES "
              f"(at most {DRIFT_PCT:.0f}%)")
        failures += verdict == "FAIL"
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", metavar="LOG", help="output of a testbench acquisition run")
    parser.add_argument("--limit", type=int, default=LIMIT,
                        help=f"cycles allowed for a 16-tap acquisition of all chains at {LIMIT_CORRELATORS} correlators")
    options = parser.parse_args()
    failed = sum(check_log(path, options.limit) > 0 for path in options.logs)
    print(f"check_acquisition: {len(options.logs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
