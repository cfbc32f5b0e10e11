#!/usr/bin/env python3
"""Placed standard cells of a layout by kind"""

import argparse
import re
import sys

# Kinds by the instance names that synthesis and each repair step give, first match wins.
KINDS = [
    ("clock tree", r"^(clkbuf|clkload|cts_|.*_clock_buffer$)"),
    ("hold buffers", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("slew and load buffers", r"^(load_slew|max_length|max_cap|split)\d+"),
    ("setup repair buffers", r"^(rebuffer|wire)\d+$"),
    ("taps and end caps", r"^(TAP_|PHY_EDGE_ROW|tap_)"),
    ("fill and decap", r"^(FILLER_|DECAP_|filler)"),
]
PHYSICAL = ("taps and end caps", "fill and decap")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--macros", nargs="*", default=["fakeram", "ec_lane", "ec_estimator"],
                        help="master name prefixes that are macros or blocks, not cells")
    options = parser.parse_args()

    # read the components
    counts = {}
    inside = False
    total = 0
    with open(options.def_file, errors="replace") as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not found:
                continue
            name, master = found.group(1).replace("\\", ""), found.group(2)
            if any(master.startswith(prefix) for prefix in options.macros):
                kind = "macros and blocks"
            else:
                kind = next((label for label, pattern in KINDS if re.match(pattern, name)), "logic")
            counts[kind] = counts.get(kind, 0) + 1
            total += 1
    if not total:
        print(f"cell_kinds: FAIL, no components in {options.def_file}")
        return 1

    # report
    placed = sum(count for kind, count in counts.items() if kind not in PHYSICAL and kind != "macros and blocks")
    print(f"cell_kinds: {options.def_file}")
    for kind in ["logic"] + [label for label, _ in KINDS if label not in PHYSICAL]:
        print(f"{kind:24s} {counts.get(kind, 0):8d}")
    print(f"{'standard cells':24s} {placed:8d}")
    for kind in list(PHYSICAL) + ["macros and blocks"]:
        print(f"{kind:24s} {counts.get(kind, 0):8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
