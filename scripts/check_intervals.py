#!/usr/bin/env python3
"""RLS interval check beside commands"""

import argparse
import re
import sys

# The requirement's update interval per chain, in core cycles
LIMIT = 4096

# one figure for each command that runs beside tracking
FIGURES = ("rls_load_cycles", "rls_pass_cycles", "rls_acq16_cycles")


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
        print(f"check_intervals: FAIL, could not read the log: {error}")
        return 1
    print(f"check_intervals: reading {path} ({len(lines)} lines)")

    # Look for the verdict line anywhere, because the simulator prints its own report after it.
    failures = 0
    if not any(line.strip() == "BENCH PASS" for line in lines) or any("BENCH FAIL" in line for line in lines):
        print("check_intervals: FAIL, the run printed no BENCH PASS, or a BENCH FAIL")
        failures += 1

    # hold every figure to the limit
    for name in FIGURES:
        value, problem = read_figure(lines, name)
        if problem:
            print(f"check_intervals: FAIL, {problem}")
            failures += 1
        elif value > limit:
            print(f"check_intervals: FAIL, {name} {value:,} cycles, over the limit of {limit:,}")
            failures += 1
        else:
            print(f"check_intervals: PASS, {name} {value:,} cycles against {limit:,}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", metavar="LOG", help="output of the testbench's track_commands run")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cycles allowed between two updates of a chain")
    options = parser.parse_args()
    failures = check_log(options.log, options.limit)
    print(f"check_intervals: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
