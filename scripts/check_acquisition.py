#!/usr/bin/env python3
"""Acquisition time check"""

import argparse
import re
import sys

LIMIT = 2_300_000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of the testbench's acquisition run")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cycles allowed for a 16-tap acquisition of all chains")
    options = parser.parse_args()

    # read the run's output
    try:
        with open(options.log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"check_acquisition: FAIL, could not read the log: {error}")
        return 2
    print(f"check_acquisition: reading {options.log} ({len(lines)} lines)")

    # find the figure
    figures = [line for line in lines if re.match(r"\s*FIGURE\s+acquisition_cycles\b", line)]
    values = [int(found[1]) for line in figures if (found := re.fullmatch(r"\s*FIGURE\s+acquisition_cycles\s+(\d+)\s*", line))]
    if len(figures) != 1 or len(values) != 1:
        print(f"check_acquisition: FAIL, wanted one line 'FIGURE acquisition_cycles N', found {len(figures)} and could read {len(values)}")
        return 1

    # Look for the verdict line anywhere, because the simulator prints its own report after it.
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    if not passed:
        print("check_acquisition: FAIL, the run printed no BENCH PASS, or a BENCH FAIL")
        return 1

    # hold it to the limit
    cycles = values[0]
    margin = 100.0 * (options.limit - cycles) / options.limit
    if cycles > options.limit:
        print(f"check_acquisition: FAIL, {cycles:,} cycles, over the limit of {options.limit:,}")
        return 1
    print(f"check_acquisition: PASS, {cycles:,} cycles against {options.limit:,} ({margin:.1f}% margin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
