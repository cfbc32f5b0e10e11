#!/usr/bin/env python3
"""Hand-off constraints against the final timing"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

# The reference pin of a port budget is the register nearest the mean clock arrival at both corners, where sign-off
# picks the nearest at its one corner. The two registers' arrivals put 1.67 ps at most between the figures.
TOLERANCE_PS = 2.0

LEVELS = {
    "base": ["ec_lane", "ec_estimator", "griffin_ec"],
    "eco": ["ec_lane", "ec_estimator", "griffin_ec_eco"],
}
PARTITIONS = ["ec_lane", "ec_estimator"]
TIMING_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")


def cell_of(name):
    return "griffin_ec" if name.startswith("griffin_ec") else name


def lint(path):
    """Faults that keep a file from standing alone."""
    faults = []
    with open(path) as file:
        lines = file.read().split("\n")
    if not lines or not re.match(r"# .*written by .*\S/\S+ \(make \S+\)", lines[0]):
        faults.append("first line does not name the script and make target that wrote it")
    for number, line in enumerate(lines, 1):
        for found in re.finditer(r"(?:^|[\s{\"\[])(~?/[\w.+-]+(?:/[\w.+-]*)*)", line):
            faults.append(f"line {number} names the absolute path {found.group(1)}")
        if line.lstrip().startswith("#"):
            continue
        # Braces quote a Tcl word, so a '$' inside a pin name is no variable.
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "", bare)
            if stripped == bare:
                break
            bare = stripped
        words = bare.split()
        if words and words[0] in ("source", "::source"):
            faults.append(f"line {number} sources a file")
        if "$" in bare:
            faults.append(f"line {number} reads a variable")
        if re.search(r"\[\s*(source|info|set|global|upvar)\b", bare):
            faults.append(f"line {number} runs Tcl, not a constraint")
    return faults


def read_figures(path):
    """{'setup_wns': v, 'hold_wns': v, 'groups': {name: {...}}, 'untimed': {group: set}}, or a fault string."""
    figures = {"groups": {}, "untimed": {}}
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup_wns", "hold_wns") and len(words) == 2:
                figures[words[0]] = float(words[1])
            elif words[0] == "group" and len(words) == 14:
                group = words[1]
                figures["groups"][group] = {
                    "ports": int(words[3]), "setup": words[5], "setup endpoints": int(words[7]),
                    "hold": words[9], "hold endpoints": int(words[11]), "arrival": words[13]}
                figures["untimed"].setdefault(group, set())
            elif words[0] == "untimed" and len(words) == 3:
                figures["untimed"].setdefault(words[1], set()).add(words[2])
            elif words[0] in ("level", "#"):
                continue
            elif words[0] == "end":
                ended = True
            else:
                return f"{path}: cannot read '{line.strip()}'"
    if not ended or "setup_wns" not in figures or "hold_wns" not in figures:
        return f"{path} ends early"
    return figures


def compare(check, reference):
    """Differences beyond the tolerance, and the largest difference seen."""
    faults = []
    largest = 0.0

    def near(label, value, wanted):
        nonlocal largest
        if value == "none" or wanted == "none":
            if value != wanted:
                faults.append(f"{label} {value}, reference {wanted}")
            return
        gap = abs(float(value) - float(wanted))
        largest = max(largest, gap)
        if gap > TOLERANCE_PS:
            faults.append(f"{label} {float(value):.2f} ps, reference {float(wanted):.2f} ps")

    near("worst setup slack", check["setup_wns"], reference["setup_wns"])
    near("worst hold slack", check["hold_wns"], reference["hold_wns"])
    for group in sorted(set(check["groups"]) | set(reference["groups"])):
        if group not in check["groups"] or group not in reference["groups"]:
            faults.append(f"group {group} is timed on one side only")
            continue
        ours, theirs = check["groups"][group], reference["groups"][group]
        for key in ("ports", "setup endpoints", "hold endpoints"):
            if ours[key] != theirs[key]:
                faults.append(f"group {group} {key} {ours[key]}, reference {theirs[key]}")
        for key in ("setup", "hold", "arrival"):
            near(f"group {group} {key}", ours[key], theirs[key])
        for port in sorted(check["untimed"][group] - reference["untimed"][group]):
            faults.append(f"group {group} port {port} is untimed")
        for port in sorted(reference["untimed"][group] - check["untimed"][group]):
            faults.append(f"group {group} port {port} is timed here only")
    return faults, largest


def time_folder(run, args):
    """One OpenSTA session on the folder's files."""
    name, mode, corner = run
    cell = cell_of(name)
    libs = args.libs[corner].split()
    if cell == "griffin_ec":
        libs += [os.path.join(args.folder, f"{block}_{corner}.lib") for block in PARTITIONS]
    report = os.path.join(args.work, f"{name}_{mode}_{corner}.txt")
    log = os.path.join(args.work, f"{name}_{mode}_{corner}.log")
    environment = dict(os.environ, TIMING_LEVEL=cell, TIMING_LIBS=" ".join(libs),
                       TIMING_NETLIST=os.path.join(args.folder, f"{name}.v"),
                       TIMING_SPEF=os.path.join(args.folder, f"{name}.spef"),
                       TIMING_SDC=os.path.join(args.folder, "constraints", f"{name}.{mode}.sdc"),
                       TIMING_REPORT=report)
    if args.groups:
        environment["TIMING_GROUPS"] = args.groups
    missing = [path for path in libs + [environment["TIMING_NETLIST"], environment["TIMING_SPEF"],
                                        environment["TIMING_SDC"]] if not os.path.isfile(path)]
    if missing:
        return run, f"missing {' '.join(missing)}"
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        try:
            status = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     TIMING_SCRIPT], env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return run, f"timed out after {args.timeout} s (log {log})"
    if status != 0 or not os.path.isfile(report):
        return run, f"the timer stopped with exit code {status} (log {log})"
    return run, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", help="hand-off folder")
    parser.add_argument("--revision", choices=sorted(LEVELS), default="base")
    parser.add_argument("--reference", help="folder of the final timing reports to compare with")
    parser.add_argument("--flow", help="folder of the router's own reports, printed beside them")
    parser.add_argument("--work", help="folder for this check's reports")
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), default=[])
    parser.add_argument("--levels", nargs="+", help="levels to check, all of the revision by default")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--groups", help="port groups as a Tcl dict, for a test case")
    parser.add_argument("--lint", nargs="+", metavar="SDC", help="only read these files as text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    args.libs = dict(args.libs)

    failed = 0
    passed = 0

    if args.lint:
        for path in args.lint:
            faults = lint(path)
            for fault in faults:
                print(f"FAIL {path}: {fault}")
            failed += bool(faults)
            passed += not faults
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    names = args.levels or LEVELS[args.revision]
    os.makedirs(args.work, exist_ok=True)

    # read each file as text first
    for name in names:
        for mode in args.modes:
            path = os.path.join(args.folder, "constraints", f"{name}.{mode}.sdc")
            if not os.path.isfile(path):
                print(f"FAIL {name}.{mode}.sdc: missing from {args.folder}")
                failed += 1
                continue
            faults = lint(path)
            for fault in faults:
                print(f"FAIL {name}.{mode}.sdc: {fault}")
            failed += bool(faults)

    # time every level, mode and corner from the folder alone
    runs = [(name, mode, corner) for name in names for mode in args.modes for corner in args.corners]
    for corner in args.corners:
        if corner not in args.libs:
            print(f"FAIL no libraries given for the {corner} corner")
            return 1
    print(f"handoff sdc: {len(runs)} sessions of {args.folder}, {args.jobs} at a time")
    summary = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for run, result in pool.map(lambda run: time_folder(run, args), runs):
            label = " ".join(run)
            reference_path = os.path.join(args.reference, "{}_{}_{}.txt".format(*run))
            if not result.endswith(".txt"):
                print(f"FAIL {label}: {result}")
                failed += 1
                continue
            if not os.path.isfile(reference_path):
                print(f"FAIL {label}: no reference report {reference_path}")
                failed += 1
                continue
            check, reference = read_figures(result), read_figures(reference_path)
            unreadable = [item for item in (check, reference) if isinstance(item, str)]
            if unreadable:
                for fault in unreadable:
                    print(f"FAIL {label}: {fault}")
                failed += 1
                continue
            faults, largest = compare(check, reference)
            flow_note = ""
            if args.flow:
                flow_path = os.path.join(args.flow, "{}_{}_{}.txt".format(*run))
                flow = read_figures(flow_path) if os.path.isfile(flow_path) else f"{flow_path} is missing"
                if isinstance(flow, str):
                    print(f"FAIL {label}: {flow}")
                    failed += 1
                    continue
                flow_gap = compare(check, flow)[1]
                flow_note = f", router's shell within {flow_gap:.2f} ps"
            summary.append((label, check, reference))
            if faults:
                for fault in faults:
                    print(f"FAIL {label}: {fault}")
                failed += 1
            else:
                print(f"PASS {label}: within {largest:.2f} ps of the reference{flow_note}, "
                      f"setup {check['setup_wns']:.2f} ps, hold {check['hold_wns']:.2f} ps")
                passed += 1

    # figures as checked
    with open(os.path.join(args.work, "summary.txt"), "w") as file:
        for label, check, reference in summary:
            file.write(f"{label} setup_wns {check['setup_wns']:.2f} {reference['setup_wns']:.2f} "
                       f"hold_wns {check['hold_wns']:.2f} {reference['hold_wns']:.2f}\n")
            for group, figures in check["groups"].items():
                wanted = reference["groups"].get(group, {})
                file.write(f"{label} {group} " + " ".join(
                    f"{key.replace(' ', '_')} {figures[key]} {wanted.get(key, '-')}" for key in figures) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
