#!/usr/bin/env python3
"""Damaged copies of the top's abstract for the parent test"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the top's abstract, such as release/base/griffin_ec.lef")
    parser.add_argument("--fault", choices=["pin", "size"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as file:
        text = file.read()

    # Move fe_rx_data[7] 0.020 um east, off its M7 track, or widen the outline by one M7 pitch.
    if arguments.fault == "pin":
        pattern = r"(PIN fe_rx_data\[7\]\n(?:.*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)"
        moved = lambda match: (f"{match.group(1)}{float(match.group(2)) + 0.02:.3f} {match.group(3)} "
                               f"{float(match.group(4)) + 0.02:.3f} {match.group(5)}")
        text, count = re.subn(pattern, moved, text, count=1)
    else:
        text, count = re.subn(r"SIZE (\S+) BY", lambda match: f"SIZE {float(match.group(1)) + 0.064:.3f} BY", text, count=1)
    if count != 1:
        print(f"make_damaged: {arguments.lef} has nothing to damage for --fault {arguments.fault}")
        return 1

    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"make_damaged: wrote {arguments.out} with the {arguments.fault} fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
