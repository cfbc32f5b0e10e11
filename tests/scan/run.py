#!/usr/bin/env python3
"""Scan shift simulation of the routed netlists"""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("ec_lane", "ec_estimator", "griffin_ec")
PARTITIONS = ("ec_lane", "ec_estimator")
TOP_CHAINS = 24
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVORS = ("LVT", "RVT", "SLVT")
PHYSICAL_CELLS = re.compile(r"(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+")
CLOCK_GATES = re.compile(r"ICG\w*_ASAP7_75t_\w+")
MACROS = re.compile(r"fakeram\w*")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan: {text}", flush=True)


def read_chains(path):
    """Return {index: (clock, scan_in, scan_out, [flops])} from a chain list."""
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"could not read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if len(words) < 5 or not words[0].isdigit():
            raise CheckError(f"{path}:{number}: not a chain line")
        flops = [word.strip("{}").replace("\\", "") for word in words[4:]]
        if len(set(flops)) != len(flops):
            raise CheckError(f"{path}:{number}: chain {words[0]} names a flop twice")
        chains[int(words[0])] = (words[1], words[2], words[3], flops)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def chain_length(chains, index, level):
    if index not in chains:
        raise CheckError(f"the chain list of {level} has no chain {index}")
    return len(chains[index][3])


def netlist_cells(path):
    """Return {instance: cell} of a structural netlist."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"could not read the netlist: {error}")
    cells = {}
    for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            cells[instance.lstrip("\\")] = cell
    return cells


def check_coverage(level, chains, cells):
    """Fail when a listed flop is missing or a scan flop of the netlist is in no chain."""
    listed = [flop for chain in chains.values() for flop in chain[3]]
    missing = [flop for flop in listed if not cells.get(flop, "").startswith("SDFH")]
    scan_flops = {instance for instance, cell in cells.items() if cell.startswith("SDFH")}
    unlisted = sorted(scan_flops - set(listed))
    other_flops = sorted(instance for instance, cell in cells.items() if cell.startswith("DFF"))
    say(f"{level}: {len(chains)} chains, {len(listed)} flops listed, {len(scan_flops)} scan flops in the netlist, "
        f"{len(other_flops)} flops without scan")
    problems = []
    if missing:
        problems.append(f"{len(missing)} listed flops are no scan flop of the netlist (first {missing[0]})")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain (first {unlisted[0]})")
    return problems


def build_cell_models(folder):
    """Write Verilog models of the kit's cells from its typical Liberty files."""
    models = folder / "cells.v"
    if models.exists():
        return models
    folder.mkdir(parents=True, exist_ok=True)
    library_folder = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")) / "lib/NLDM"
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavor in FLAVORS:
            found = sorted(library_folder.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no typical {group} {flavor} Liberty in {library_folder}")
            source = found[0]
            target = folder / source.name.removesuffix(".gz")
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rt") as stream:
                target.write_text(stream.read())
            libraries.append(target)
    say(f"writing cell models from {len(libraries)} Liberty files")
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}.new"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"yosys could not write the cell models: {result.stderr.strip()[-400:]}")
    Path(f"{models}.new").rename(models)
    return models


def extra_models(folder, netlists, models):
    """Model the clock gates and the physical cells, which the Liberty models leave out."""
    modelled = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    modelled.add("ICGx1_ASAP7_75t_R")
    needed = set()
    for netlist in netlists:
        needed.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(errors="replace"), re.M))
    lines = []
    for cell in sorted(needed - modelled):
        if CLOCK_GATES.fullmatch(cell):
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      "  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif PHYSICAL_CELLS.fullmatch(cell):
            lines += [f"module {cell} ();", "endmodule", ""]
        else:
            raise CheckError(f"no model for the cell {cell}")
    path = folder / "extra_cells.v"
    path.write_text("\n".join(lines))
    return path


def macro_count(level, netlists):
    """Return how many SRAM macros the level holds, its partitions' included."""
    cells = netlist_cells(netlists[0])
    count = sum(1 for cell in cells.values() if MACROS.fullmatch(cell))
    for partition, netlist in zip(PARTITIONS, netlists[1:]):
        instances = sum(1 for cell in cells.values() if cell == partition)
        count += instances * sum(1 for cell in netlist_cells(netlist).values() if MACROS.fullmatch(cell))
    return count


def check_macro_clocks(name, lines, expected):
    """Every macro's clock must rise with each core clock edge of the shift."""
    problems = []
    core = [int(value) for value in re.findall(r"^scan: core clock rose (\d+) times$", "\n".join(lines), re.M)]
    macros = re.findall(r"^scan: macro (\S+) clocked (\d+) times$", "\n".join(lines), re.M)
    if len(core) != 1:
        return [f"the simulation printed {len(core)} core clock counts"]
    if len(macros) != expected:
        problems.append(f"the simulation counted the clocks of {len(macros)} macros, the netlists hold {expected}")
    short = [(macro, int(edges)) for macro, edges in macros if int(edges) != core[0]]
    say(f"{name}: {len(macros) - len(short)} of {len(macros)} macros clocked on all {core[0]} core clock edges")
    for macro, edges in short[:5]:
        problems.append(f"macro {macro.removesuffix('.u_scan_clock')} clocked {edges} of {core[0]} times")
    if len(short) > 5:
        problems.append(f"{len(short) - 5} more macros missed core clock edges")
    return problems


def chain_table(path, lengths):
    path.write_text("".join(f"{length:04x}\n" for length in lengths))


def simulate(name, folder, sources, defines, table, seed, timeout):
    """Build the testbench with Verilator, run it and return the chain lines and the summary."""
    folder.mkdir(parents=True, exist_ok=True)
    build = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "-j", "3", "--build-jobs", "3", "-CFLAGS", "-O1", "--Mdir", str(build), "-o", "scan_shift"]
    command += [f"+define+{define}" for define in defines] + [str(source) for source in sources]
    say(f"{name}: building with Verilator")
    start = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise CheckError(f"{name}: Verilator build failed, see {folder / 'build.log'}")
    say(f"{name}: built in {time.time() - start:.0f} s, running")
    start = time.time()
    run = subprocess.run([str(build / "scan_shift"), f"+chains={table}", f"+seed={seed}", "+verilator+rand+reset+2",
                          f"+verilator+seed+{seed}"], capture_output=True, text=True, timeout=timeout)
    (folder / "run.log").write_text(run.stdout + run.stderr)
    lines = (run.stdout + run.stderr).splitlines()
    for line in lines:
        if line.startswith("scan: chain") or re.match(r"\d+ passed, \d+ failed", line):
            print(line if line.startswith("scan:") else f"scan: {name}: {line}", flush=True)
    chain_lines = [line for line in lines if re.match(r"scan: chain \d+ (passed|FAILED)", line)]
    summary = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    say(f"{name}: ran in {time.time() - start:.0f} s, exit {run.returncode}")
    return run.returncode, chain_lines, summary, lines


def run_level(level, options):
    """Return (passed, failed, problems) for one level."""
    source = Path(options.layouts)
    folder = Path(options.build) / level
    problems = []

    # read the chain lists and netlists
    netlists = [source / level / "final.v"]
    chains = read_chains(source / level / "scan_chains.txt")
    problems += check_coverage(level, chains, netlist_cells(netlists[0]))
    if level == "griffin_ec":
        block_chains = {}
        for partition in PARTITIONS:
            netlists.append(source / partition / "final.v")
            block_chains[partition] = read_chains(source / partition / "scan_chains.txt")
        lengths = []
        for lane in range(4):
            lengths += [chain_length(block_chains["ec_lane"], index, "ec_lane") for index in range(4)]
        lengths += [chain_length(block_chains["ec_estimator"], index, "ec_estimator") for index in range(4)]
        lengths += [chain_length(chains, index, level) for index in range(20, TOP_CHAINS)]
        defines = ["SCAN_TOP"]
    else:
        lengths = [chain_length(chains, index, level) for index in range(4)]
        defines = [f"SCAN_DUT={level}"]
    for index, (clock, scan_in, scan_out, flops) in sorted(chains.items()):
        if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
            problems.append(f"chain {index} runs from {scan_in} to {scan_out}")

    # assemble the sources
    models = build_cell_models(Path(options.build) / "cells")
    folder.mkdir(parents=True, exist_ok=True)
    extra = extra_models(folder, netlists, models)
    table = folder / "chains.hex"
    chain_table(table, lengths)
    sources = [ROOT / "tests/scan/scan_shift_tb.sv", models, extra, ROOT / "sim/ICGx1_ASAP7_75t_R.sv"]
    sources += sorted((ROOT / "sim").glob("fakeram*.sv")) + netlists

    # shift every chain
    status, chain_lines, summary, lines = simulate(level, folder, sources, defines, table, options.seed,
                                                   options.timeout)
    problems += check_macro_clocks(level, lines, macro_count(level, netlists))
    expected = len(lengths)
    if len(summary) != 1 or len(chain_lines) != expected:
        problems.append(f"the simulation printed {len(chain_lines)} of {expected} chain lines and "
                        f"{len(summary)} summaries (exit {status}), see {folder / 'run.log'}")
        return 0, expected, problems
    passed, failed = (int(value) for value in re.findall(r"\d+", summary[0]))
    for line in chain_lines:
        index, verdict, flops = re.match(r"scan: chain (\d+) (passed|FAILED)(?:, (\d+) flops)?", line).groups()
        if verdict == "passed" and int(flops) != lengths[int(index)]:
            problems.append(f"chain {index} passed with {flops} flops, the chain list has {lengths[int(index)]}")
    if passed + failed != expected or (failed == 0) != (status == 0):
        problems.append(f"the summary '{summary[0]}' does not fit {expected} chains and exit {status}")
    return passed, failed, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels to shift")
    parser.add_argument("--layouts", default=str(ROOT / "build"), help="folder holding LEVEL/final.v and LEVEL/scan_chains.txt")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan"), help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each build and each run")
    options = parser.parse_args()

    passed = failed = 0
    problems = []
    for level in options.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
        try:
            level_passed, level_failed, level_problems = run_level(level, options)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            level_passed, level_failed, level_problems = 0, 0, [str(error)]
        passed += level_passed
        failed += level_failed
        problems += [f"{level}: {problem}" for problem in level_problems]
        say(f"{level}: {level_passed} chains passed, {level_failed} failed")

    for problem in problems:
        say(f"FAIL, {problem}")
    failed += len(problems)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
