#!/usr/bin/env python3
"""Cells of a synthesized level by module, from a report of cell usage by module"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="cell usage by module, with every module kept")
    options = parser.parse_args()

    # read each module's own cells and the modules it instantiates
    modules = {}
    name = None
    with open(options.report, errors="replace") as stream:
        for line in stream:
            found = re.match(r"^=== (.+) ===", line)
            if found:
                # The report ends with the whole hierarchy, which is left out.
                name = found.group(1) if found.group(1) not in modules and " " not in found.group(1) else None
                if name:
                    modules[name] = {"cells": 0, "area": 0.0, "children": {}}
                continue
            if name is None:
                continue
            found = re.match(r"^\s+(\d+)\s+([0-9.]+)\s+cells$", line)
            if found:
                modules[name]["cells"] = int(found.group(1))
                modules[name]["area"] = float(found.group(2))
                continue
            found = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
            if found:
                child = found.group(2).lstrip("\\")
                modules[name]["children"][child] = modules[name]["children"].get(child, 0) + int(found.group(1))
    if not modules:
        print(f"module_cells: FAIL, no module in {options.report}")
        return 1

    # Count every instance below the top, and fold variants ($1, $2) into their module.
    children = {child for module in modules.values() for child in module["children"]}
    tops = [module for module in modules if module not in children]
    totals = {}

    def walk(module, copies):
        base = re.sub(r"\$\d+$", "", module)
        entry = totals.setdefault(base, [0, 0, 0.0])
        entry[0] += copies
        entry[1] += copies * modules[module]["cells"]
        entry[2] += copies * modules[module]["area"]
        for child, count in modules[module]["children"].items():
            if child in modules:
                walk(child, copies * count)

    for top in tops:
        walk(top, 1)

    # report
    total_cells = sum(entry[1] for entry in totals.values())
    print(f"module_cells: {options.report}, top {' '.join(tops)}")
    print(f"{'module':28s} {'instances':>9s} {'cells':>8s} {'area_um2':>10s} {'share':>6s}")
    for base, (copies, cells, area) in sorted(totals.items(), key=lambda item: -item[1][1]):
        print(f"{base:28s} {copies:9d} {cells:8d} {area:10.1f} {100.0 * cells / total_cells:5.1f}%")
    print(f"{'total':28s} {'':9s} {total_cells:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
