#!/usr/bin/env python3
"""Threshold voltage share check"""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 32.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest share of SLVT cells in percent")
    options = parser.parse_args()

    # read the components
    try:
        text = Path(options.def_path).read_text(errors="replace")
    except OSError as error:
        print(f"check_vt: FAIL, could not read the DEF: {error}")
        return 2
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("check_vt: FAIL, the DEF has no COMPONENTS section")
        return 2
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    print(f"check_vt: reading {options.def_path} ({len(masters)} of {section[1]} components)")
    if len(masters) != int(section[1]):
        print("check_vt: FAIL, the component count does not match its header")
        return 2

    # count standard cells by flavour, fill, decap and taps aside
    flavours = {}
    for master in masters:
        found = re.fullmatch(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)", master)
        if found and not re.match(r"(FILLER|DECAP|TAPCELL)", found[1]):
            flavours[found[2]] = flavours.get(found[2], 0) + 1
    cells = sum(flavours.values())
    if not cells:
        print("check_vt: FAIL, no standard cells found")
        return 2
    share = 100.0 * flavours.get("SL", 0) / cells
    counts = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"check_vt: {verdict}, SLVT {share:.1f}% of {cells} cells ({counts}), at most {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
