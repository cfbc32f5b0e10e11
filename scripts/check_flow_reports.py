#!/usr/bin/env python3
"""Placement report check"""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = ["VDD", "VSS"]


def read(path, what):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"check_flow_reports: FAIL, could not read the {what}: {error}")
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="check_setup report of the placement stage")
    parser.add_argument("--place", required=True, help="log of the placement stage")
    parser.add_argument("--pdn", required=True, help="log of the power grid stage")
    options = parser.parse_args()
    findings = []

    # check_setup lists nothing when every endpoint is constrained and every name matched
    setup = [line for line in read(options.setup, "check_setup report") if line.strip()]
    print(f"check_flow_reports: {options.setup} has {len(setup)} findings")
    findings += [f"check_setup: {line.strip()}" for line in setup]

    # placement and power grid end without errors
    place = read(options.place, "placement log")
    pdn = read(options.pdn, "power grid log")
    for name, lines in (("placement", place), ("power grid", pdn)):
        errors = [line.strip() for line in lines if "[ERROR" in line]
        print(f"check_flow_reports: {name} log has {len(errors)} errors")
        findings += [f"{name}: {line}" for line in errors]

    # every supply net is in one piece
    loose = [line.strip() for line in pdn if re.search(r"unconnected|not connected", line, re.I)]
    findings += [f"power grid: {line}" for line in loose]
    for net in SUPPLIES:
        if not any(re.search(rf"All shapes on net {net} are connected", line) for line in pdn):
            findings.append(f"power grid: no connectivity result for {net}")
    print(f"check_flow_reports: power grid connectivity checked on {', '.join(SUPPLIES)}")

    if findings:
        for finding in findings[:10]:
            print(f"check_flow_reports: {finding}")
        print(f"check_flow_reports: FAIL, {len(findings)} findings")
        return 1
    print("check_flow_reports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
