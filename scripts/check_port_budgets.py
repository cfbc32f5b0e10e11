#!/usr/bin/env python3
"""Port budget check on constraints as the timer wrote them"""

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.eE+-]+)\s+(.*)$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="constraints written by write_sdc")
    parser.add_argument("--ports", nargs="+", required=True, help="port name patterns, such as fe_rx_*")
    parser.add_argument("--max-at-least", type=float, required=True, help="smallest -max delay allowed, in the SDC's unit")
    parser.add_argument("--min-at-most", type=float, default=0.0, help="largest -min delay allowed, in the SDC's unit")
    parser.add_argument("--expect", type=int, help="number of ports that the patterns must match")
    options = parser.parse_args()

    # read the constraints
    try:
        with open(options.sdc, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"check_port_budgets: FAIL, could not read the constraints: {error}")
        return 2
    print(f"check_port_budgets: reading {options.sdc} ({len(lines)} lines)")

    # collect the delays of the matching ports
    delays = {}
    unread = 0
    for line in lines:
        if not re.match(r"^set_(input|output)_delay\b", line):
            continue
        found = DELAY.match(line)
        ports = PORTS.findall(line)
        if not found or len(ports) != 1:
            unread += 1
            print(f"check_port_budgets: could not read: {line[:160]}")
            continue
        direction, value, rest = found.group(1), float(found.group(2)), found.group(3)
        words = rest.split()
        sides = [side for side in ("max", "min") if f"-{side}" in words] or ["max", "min"]
        for port in ports[0].split():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in options.ports):
                continue
            for side in sides:
                delays.setdefault((port, direction), {}).setdefault(side, []).append(value)

    # hold each port to the budget
    failures = []
    if unread:
        failures.append(f"{unread} delay lines could not be read")
    if not delays:
        failures.append("no port matches " + " ".join(options.ports))
    ports = sorted({port for port, _ in delays})
    if options.expect is not None and len(ports) != options.expect:
        failures.append(f"{len(ports)} ports match, {options.expect} expected")
    for (port, direction), sides in sorted(delays.items()):
        if "max" not in sides:
            failures.append(f"{port} has no -max {direction} delay")
        elif min(sides["max"]) < options.max_at_least:
            failures.append(f"{port} {direction} delay -max {min(sides['max']):g} is under {options.max_at_least:g}")
        if "min" in sides and max(sides["min"]) > options.min_at_most:
            failures.append(f"{port} {direction} delay -min {max(sides['min']):g} is over {options.min_at_most:g}")

    # report
    largest = max((max(sides.get("max", [0])) for sides in delays.values()), default=0)
    smallest = min((min(sides.get("max", [largest])) for sides in delays.values()), default=0)
    print(f"check_port_budgets: {len(ports)} ports, -max from {smallest:g} to {largest:g}, "
          f"at least {options.max_at_least:g} wanted")
    for failure in failures[:20]:
        print(f"check_port_budgets: {failure}")
    if failures:
        print(f"check_port_budgets: FAILED, {len(failures)} faults")
        return 1
    print("check_port_budgets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
