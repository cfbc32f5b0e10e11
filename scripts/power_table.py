#!/usr/bin/env python3
"""Power by level, group and module from the timer's instance tables"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GROUPS = ("SRAM macros", "registers", "clock gates", "clock buffers", "logic", "buffers and inverters")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts_)|_clock_buffer$|u_macro_clock")
REGISTERS = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFERS = re.compile(r"^(BUF|INV|HB\d)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ANNOTATED_PCT = 95.0


class TableError(Exception):
    pass


def group_of(name, cell):
    """The group of one leaf instance, or None for a physical cell."""
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if PHYSICAL.match(cell):
        return None
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.search(name.rsplit(".", 1)[-1]) or CLOCK_TREE.search(name):
        return "clock buffers"
    if REGISTERS.match(cell):
        return "registers"
    if BUFFERS.match(cell):
        return "buffers and inverters"
    return "logic"


def module_of(name, depth):
    """The RTL hierarchy above an instance, to the given depth; flattened glue and repair cells have none."""
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    if not parts:
        return "(no module)"
    return ".".join(parts[:depth])


def spec_milliwatts(level):
    """The specification's SRAM figures that sign-off adds to each macro, by macro name."""
    limits = ROOT / "signoff" / f"{level}.limits.toml"
    with open(limits, "rb") as stream:
        data = tomllib.load(stream)
    return data.get("power", {}).get("macro_mw", {})


def read_run(folder, level):
    """Groups, modules and annotation of one timer session."""
    table = folder / "instances.tsv"
    log = folder / "power.log"
    for path in (table, log):
        if not path.is_file():
            raise TableError(f"no {path}")
    text = log.read_text(errors="replace")
    found = re.search(r"^power: (\d+) pins, (\d+) without simulated activity$", text, re.M)
    if not found:
        raise TableError(f"{log} has no pin count, so the annotation is unknown")
    pins, missed = int(found[1]), int(found[2])
    if pins == 0:
        raise TableError(f"{log} counts no pins")
    annotated = 100.0 * (pins - missed) / pins

    rows = table.read_text().splitlines()
    if not rows or not rows[0].startswith("instance\tcell\t"):
        raise TableError(f"{table} has no header")
    spec = spec_milliwatts(level)
    groups = dict.fromkeys(GROUPS, 0.0)
    modules = {}
    counts = dict.fromkeys(GROUPS, 0)
    spec_total = 0.0
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise TableError(f"{table} line {number} has {len(fields)} fields")
        name, cell = fields[:2]
        try:
            watts = float(fields[5])
        except ValueError:
            raise TableError(f"{table} line {number} has no power: {row}") from None
        group = group_of(name, cell)
        if group is None:
            continue
        milliwatts = watts * 1e3
        groups[group] += milliwatts
        counts[group] += 1
        module = module_of(name, 2)
        modules[module] = modules.get(module, 0.0) + milliwatts
        if group == "SRAM macros":
            if cell not in spec:
                raise TableError(f"{level}: no macro_mw for {cell} in signoff/{level}.limits.toml")
            spec_total += spec[cell]
            modules[module] += spec[cell]
    return {"groups": groups, "counts": counts, "modules": modules, "spec": spec_total, "pins": pins,
            "annotated": annotated, "cells": sum(groups.values())}


def read_window(folder):
    found = re.search(r"from ([\d.]+) to ([\d.]+) ns", (folder / "window.txt").read_text()) if (folder / "window.txt").is_file() else None
    if not found:
        raise TableError(f"{folder} has no window.txt")
    return float(found[1]), float(found[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", help="folder with MODE/SESSION/instances.tsv, where SESSION is the level or the lane instance")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--top", type=int, default=10, help="modules listed for each level and mode")
    options = parser.parse_args()

    sessions = {"griffin_ec": "griffin_ec", "u_est": "ec_estimator", "u_lane0": "ec_lane", "u_lane1": "ec_lane",
                "u_lane2": "ec_lane", "u_lane3": "ec_lane"}
    failures = []
    for mode in options.modes:
        try:
            start, end = read_window(Path(options.runs) / mode)
        except TableError as error:
            failures.append(str(error))
            continue
        print(f"power: mode {mode}, window {start:.1f} to {end:.1f} ns ({end - start:.1f} ns)")
        header = f"{'session':10s} {'total':>8s} {'spec':>6s} {'cells':>8s} " + " ".join(f"{group[:10]:>10s}" for group in GROUPS) + "  annotated"
        print(header)
        whole = 0.0
        results = {}
        for session, level in sessions.items():
            try:
                result = read_run(Path(options.runs) / mode / session, level)
            except TableError as error:
                failures.append(f"{mode} {session}: {error}")
                continue
            results[session] = result
            total = result["cells"] + result["spec"]
            whole += total
            line = f"{session:10s} {total:8.2f} {result['spec']:6.1f} {result['cells']:8.2f} "
            line += " ".join(f"{result['groups'][group]:10.2f}" for group in GROUPS)
            print(f"{line}  {result['annotated']:.1f}% of {result['pins']}")
            if result["annotated"] < ANNOTATED_PCT:
                failures.append(f"{mode} {session}: only {result['annotated']:.1f}% of pins annotated, under {ANNOTATED_PCT:g}%")
        if len(results) == len(sessions):
            print(f"{'block':10s} {whole:8.2f}  (top's own cells, four lanes and the estimator)")
        for session, result in results.items():
            ranked = sorted(result["modules"].items(), key=lambda item: -item[1])[:options.top]
            print(f"  {session} top modules: " + "; ".join(f"{name} {milliwatts:.2f}" for name, milliwatts in ranked))
        print()

    for failure in failures:
        print(f"power: FAIL, {failure}")
    print(f"power_table: {'passed' if not failures else f'{len(failures)} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
