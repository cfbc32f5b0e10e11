#!/usr/bin/env python3
"""Clock arrival and top channel check"""

import argparse
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LEVELS = ("ec_lane", "ec_estimator", "griffin_ec", "flat")
PARTITIONS = ("ec_lane", "ec_estimator")
SRAM_NAMES = ("fakeram7_256x32", "fakeram_256x64", "fakeram_256x128", "fakeram_32x46")
PORT_LIMIT_PS = 30.0
CHANNEL_LIMIT_UM = 12.0
INPUT_PORT_BITS = 2 * 129
OUTPUT_PORT_BITS = 129


class CheckError(Exception):
    pass


def say(text):
    print(f"check_clocks: {text}", flush=True)


def platform_dir():
    return Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))


def run_timer(level, options):
    """Write the level's arrival report with the router's timer and return its path."""
    flat = level == "flat"
    design = "griffin_ec" if flat else level
    layouts = Path(options.layouts)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    library_folder = platform_dir() / "lib/NLDM"

    # slow corner libraries, SRAMs and partitions last
    libraries = []
    for flavor in ("LVT", "RVT", "SLVT"):
        found = sorted(library_folder.glob(f"asap7sc7p5t_*_{flavor}_SS_nldm_2*.lib*"))
        if not found:
            raise CheckError(f"no slow {flavor} Liberty in {library_folder}")
        libraries += found
    libraries += [library_folder / f"{name}.lib" for name in SRAM_NAMES]
    lefs = [platform_dir() / f"lef/{name}.lef" for name in SRAM_NAMES]
    inputs = [layouts / design / "final.v", layouts / design / "final.spef", ROOT / f"constraints/{design}.func.sdc"]
    if flat:
        inputs += [layouts / partition / name for partition in PARTITIONS for name in ("final.v", "final.spef")]
    elif level == "griffin_ec":
        libraries += [layouts / partition / f"{partition}_slow.lib" for partition in PARTITIONS]
        lefs += [layouts / partition / f"{partition}.lef" for partition in PARTITIONS]
    missing = [str(path) for path in libraries + lefs + inputs if not Path(path).exists()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")

    # run the timer
    report = work / f"{level}.arrivals.txt"
    log = work / f"{level}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ, PLATFORM_DIR=str(platform_dir()), CLOCK_LEVEL=design, CLOCK_FLAT=str(int(flat)), CLOCK_LAYOUTS=str(layouts),
                       CLOCK_REPORT=str(report), CLOCK_LIBS=" ".join(map(str, libraries)), CLOCK_LEFS=" ".join(map(str, lefs)))
    what = "the top with both partitions' netlists and SPEF linked in" if flat else f"{layouts / level / 'final.v'} with its SPEF"
    say(f"{level}: timing {what} at the slow corner, log in {log}")
    try:
        result = subprocess.run([str(ROOT / "tools/run_clocks.sh"), str(log)], cwd=ROOT, env=environment,
                                capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {options.timeout} s")
    for line in result.stdout.splitlines():
        if line.startswith("clock_arrivals:"):
            say(line.removeprefix("clock_arrivals: "))
    if result.returncode != 0:
        raise CheckError(f"the timer ended with exit {result.returncode}, see {log}")
    return report


def read_arrivals(path):
    """Return sinks {clock: [(pin, arrival)]}, blocks [(pin, arrival)] and port registers {pin: (side, arrival)}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"could not read the arrivals: {error}")
    sinks, blocks, port_registers = {}, [], {}
    unclocked = []
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "level" and len(words) == 2:
                continue
            if words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] == "sink" and len(words) == 5:
                arrival = float(words[4])
                if abs(arrival) > 1e9:
                    unclocked.append(words[2])
                else:
                    sinks.setdefault(words[1], []).append((words[2], words[3], arrival))
            elif words[0] == "block" and len(words) == 4:
                blocks.append((words[1], float(words[3])))
            elif words[0] == "port_register" and len(words) == 3 and words[2] == "none":
                raise CheckError(f"{path}:{number}: a front-end port path starts or ends at no register")
            elif words[0] == "port_register" and len(words) == 5:
                port_registers.setdefault(words[2], set()).add((words[1], float(words[4])))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not ended:
        raise CheckError(f"{path} ends before its last line")
    return sinks, blocks, port_registers, unclocked


def sink_kinds(pins):
    """Split clock sinks into flops, SRAMs and partitions."""
    kinds = {}
    for pin, cell, arrival in pins:
        kind = "partitions" if cell in PARTITIONS else "SRAMs" if cell.startswith("fakeram") else "flops"
        if pin.count("/") > 1:
            kind += " in " + pin.split("/")[0]
        kinds.setdefault(kind, []).append(arrival)
    return kinds


def figures(values):
    return min(values), max(values), statistics.fmean(values)


def check_level(level, report):
    """Print the insertion delay and skew, and hold the top's port registers to their mean."""
    sinks, blocks, port_registers, unclocked = read_arrivals(report)
    if not sinks:
        raise CheckError(f"{report} lists no clocked register")
    for clock, pins in sorted(sinks.items()):
        for kind, members in sorted(sink_kinds(pins).items()):
            low, high, mean = figures(members)
            say(f"{level}: {clock} insertion delay at {len(members)} {kind} {low:.1f} to {high:.1f} ps, "
                f"mean {mean:.1f} ps, skew {high - low:.1f} ps")
    if unclocked:
        say(f"{level}: {len(unclocked)} register clock pins have no arrival (first {unclocked[0]})")
    for pin, arrival in blocks:
        say(f"{level}: {pin} clock arrival {arrival:.1f} ps")
    if level == "flat":
        for clock, pins in sorted(sinks.items()):
            low, high, mean = figures([arrival for pin, cell, arrival in pins if not cell.startswith("fakeram")])
            say(f"flat: {clock} insertion delay at every flop of the hierarchy {low:.1f} to {high:.1f} ps, "
                f"mean {mean:.1f} ps, skew {high - low:.1f} ps")
    if level not in ("griffin_ec", "flat"):
        return []

    # hold the port registers to their mean
    problems = []
    entries = {pin: sorted(values) for pin, values in port_registers.items()}
    sides = {side: [pin for pin, values in entries.items() if any(entry[0] == side for entry in values)] for side in ("input", "output")}
    say(f"{level}: {len(sides['input'])} registers behind the front-end inputs, {len(sides['output'])} ahead of its outputs")
    if len(sides["input"]) < INPUT_PORT_BITS or len(sides["output"]) < OUTPUT_PORT_BITS:
        problems.append(f"found {len(sides['input'])} input and {len(sides['output'])} output port registers, "
                        f"fewer than the {INPUT_PORT_BITS} and {OUTPUT_PORT_BITS} port bits")
    arrivals = {pin: values[0][1] for pin, values in entries.items()}
    if arrivals:
        low, high, mean = figures(list(arrivals.values()))
        worst = max(arrivals, key=lambda pin: abs(arrivals[pin] - mean))
        deviation = abs(arrivals[worst] - mean)
        verdict = "passed" if deviation <= PORT_LIMIT_PS else "FAILED"
        say(f"{level}: port registers {verdict}, {len(arrivals)} registers at {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps, "
            f"largest distance {deviation:.1f} ps at {worst}, limit {PORT_LIMIT_PS:g} ps")
        if deviation > PORT_LIMIT_PS:
            far = sorted(pin for pin in arrivals if abs(arrivals[pin] - mean) > PORT_LIMIT_PS)
            problems.append(f"{len(far)} port registers lie more than {PORT_LIMIT_PS:g} ps from the mean clock arrival "
                            f"({deviation:.1f} ps at {worst})")
    return problems


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        try:
            text = Path(lef).read_text()
        except OSError as error:
            raise CheckError(f"could not read {lef}: {error}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def check_channels(def_path, lefs):
    """Measure the gaps along the partition row and above it."""
    try:
        text = Path(def_path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"could not read the DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{def_path} lacks its units, die area or components")
    scale = float(units[1])
    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())
    sizes = read_sizes(lefs)

    # place the partitions and the macros
    blocks, macros = [], []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, section[1], re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        (blocks if master in PARTITIONS else macros).append((name, box))
    if len(blocks) != 5:
        raise CheckError(f"{def_path} places {len(blocks)} partitions, expected 5")
    blocks.sort(key=lambda block: block[1][0])
    say(f"griffin_ec: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, row "
        + ", ".join(f"{name} at x {box[0]:.3f}" for name, box in blocks))

    # list the gaps: west edge, between neighbours, east edge, north edge
    row_low = min(box[1] for _, box in blocks)
    row_high = max(box[3] for _, box in blocks)
    gaps = [("west edge to " + blocks[0][0], (die_x0, row_low, blocks[0][1][0], row_high))]
    for (left, left_box), (right, right_box) in zip(blocks, blocks[1:]):
        gaps.append((f"{left} to {right}", (left_box[2], row_low, right_box[0], row_high)))
    gaps.append((blocks[-1][0] + " to east edge", (blocks[-1][1][2], row_low, die_x1, row_high)))
    gaps.append(("row to north edge", (die_x0, row_high, die_x1, die_y1)))

    # A gap that holds a macro is a column, not a plain channel.
    problems = []
    channels = 0
    for label, (x0, y0, x1, y1) in gaps:
        horizontal = label != "row to north edge"
        width = (x1 - x0) if horizontal else (y1 - y0)
        inside = [name for name, box in macros if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0]
        if width < 0:
            problems.append(f"{label}: the partitions overlap by {-width:.3f} um")
        elif inside:
            say(f"griffin_ec: {label} {width:.3f} um holds {len(inside)} macros, so it is a column, not a channel")
        else:
            channels += 1
            verdict = "passed" if width <= CHANNEL_LIMIT_UM else "FAILED"
            say(f"griffin_ec: channel {label} {verdict}, {width:.3f} um, at most {CHANNEL_LIMIT_UM:g} um")
            if width > CHANNEL_LIMIT_UM:
                problems.append(f"channel {label} is {width:.3f} um wide, over {CHANNEL_LIMIT_UM:g} um")
    return channels, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels to time")
    parser.add_argument("--layouts", default=str(ROOT / "build"), help="folder holding each LEVEL's final.v, final.spef and final.def")
    parser.add_argument("--work", default=str(ROOT / "build/checks/clocks"), help="folder for the timer's reports and logs")
    parser.add_argument("--arrivals", action="append", default=[], metavar="LEVEL=FILE", help="judge a written arrival report")
    parser.add_argument("--def", dest="def_path", help="top DEF for the channels (default: the top's final.def)")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a partition (default: the routed partitions')")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each run of the timer")
    options = parser.parse_args()

    given = dict(entry.split("=", 1) for entry in options.arrivals if "=" in entry)
    passed = failed = 0

    # time each level
    for level in options.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
        try:
            report = given.get(level) or run_timer(level, options)
            say(f"{level}: reading {report}")
            problems = check_level(level, report)
        except CheckError as error:
            problems = [str(error)]
        for problem in problems:
            say(f"FAIL, {level}: {problem}")
        failed += len(problems)
        passed += 0 if problems else 1

    # measure the channels
    if "griffin_ec" in options.levels:
        layouts = Path(options.layouts)
        def_path = options.def_path or layouts / "griffin_ec/final.def"
        lefs = options.lef or [layouts / partition / f"{partition}.lef" for partition in PARTITIONS]
        try:
            say(f"griffin_ec: reading {def_path}")
            channels, problems = check_channels(def_path, lefs + [platform_dir() / f"lef/{name}.lef" for name in SRAM_NAMES])
            if channels == 0:
                problems.append("no plain channel found")
        except CheckError as error:
            channels, problems = 0, [str(error)]
        for problem in problems:
            say(f"FAIL, griffin_ec: {problem}")
        failed += len(problems)
        passed += max(channels - len(problems), 0)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
