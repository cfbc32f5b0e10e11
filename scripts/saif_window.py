#!/usr/bin/env python3
"""Restate a windowed SAIF over its window"""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="SAIF whose trace opened at --from-ns")
    parser.add_argument("output")
    parser.add_argument("--from-ns", type=float, required=True, help="time at which the trace opened")
    parser.add_argument("--clock-ns", type=float, default=1.01725, help="period that clk_core must run at, within 1%%")
    parser.add_argument("--window", help="file to note the window in")
    parser.add_argument("--note", default="", help="text that follows the window in that file")
    options = parser.parse_args()

    # The simulator states the duration from time zero and counts T0 from it, while T1 and TC start with the trace.
    with open(options.saif) as source, open(options.output, "w") as target:
        scale = None
        window = None
        nets = 0
        clock = None
        for line in source:
            if scale is None and (found := re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)):
                scale = int(found[1]) * UNITS[found[2]]
            elif window is None and (found := re.match(r"(\s*)\(DURATION\s+(\d+)\)", line)):
                if scale is None:
                    print("saif_window: FAIL, DURATION before TIMESCALE")
                    return 1
                start = round(options.from_ns / scale)
                window = int(found[2]) - start
                if window <= 0:
                    print(f"saif_window: FAIL, the run ends at {int(found[2]) * scale:.1f} ns, before the window opens")
                    return 1
                line = f"{found[1]}(DURATION {window})\n"
            elif "(T1 " in line:
                if window is None:
                    print("saif_window: FAIL, a net before the DURATION")
                    return 1
                counts = {key: int(value) for key, value in re.findall(r"\((T[01ZX])\s+(\d+)\)", line)}
                rest = window - counts.get("T1", 0) - counts.get("TZ", 0) - counts.get("TX", 0)
                if rest < 0:
                    print(f"saif_window: FAIL, a net outlasts the window: {line.strip()}")
                    return 1
                line = re.sub(r"\(T0\s+\d+\)", f"(T0 {rest})", line, count=1)
                nets += 1
                if clock is None and (found := re.match(r"\s*\(clk_core\s.*\(TC\s+(\d+)\)", line)):
                    clock = int(found[1])
            target.write(line)
    if window is None or not nets:
        print(f"saif_window: FAIL, no DURATION or no net in {options.saif}")
        return 1
    print(f"saif_window: {nets} nets over {window * scale:.1f} ns from {options.from_ns:.1f} ns")

    # check that the core clock ran at its period throughout the window
    if clock is None:
        print("saif_window: FAIL, no clk_core net in the trace")
        return 1
    period = 2 * window * scale / clock if clock else float("inf")
    if abs(period / options.clock_ns - 1) > 0.01:
        print(f"saif_window: FAIL, clk_core toggles {clock} times, a period of {period:.5g} ns against {options.clock_ns:g} ns")
        return 1
    print(f"saif_window: clk_core at {period:.5g} ns")
    if options.window:
        with open(options.window, "w") as stream:
            stream.write(f"from {options.from_ns:.3f} to {options.from_ns + window * scale:.3f} ns {options.note}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
