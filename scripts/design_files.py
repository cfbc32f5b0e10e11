#!/usr/bin/env python3
"""Design descriptions for sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FOLDERS = ["rtl/pkg", "rtl/common", "rtl/lane", "rtl/est", "rtl/top"]
OWN_FOLDERS = {"griffin_ec": FOLDERS, "ec_lane": FOLDERS[:3], "ec_estimator": FOLDERS[:2] + ["rtl/est"]}
INSTANCES = {"ec_lane": "dut.u_lane0", "ec_estimator": "dut.u_est"}
MODELS = {"griffin_ec": "model/*.py", "ec_lane": "model/lane.py", "ec_estimator": "model/estimator.py"}
GOALS = {"griffin_ec": "bench_latency_cycles", "ec_lane": "utilisation_pct", "ec_estimator": "utilisation_pct"}
SRAMS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram_32x46"]
BLOCKS = ["ec_lane", "ec_estimator"]
RUNS = ["latency", "correlation", "tracking", "resets", "pursuit", "workload", "shift", "track_during_acq", "track_change"]
CLOCKS = {
    "griffin_ec": [{"port": "clk_core", "period_ns": 1.01725, "target_ns": 1.01725},
                   {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}],
    "partition": [{"port": "clk_core", "period_ns": 1.01725, "target_ns": 1.01725}],
}
DOCUMENT = "Signal Processing Logic Implementation for Compressive Sensing Digital Receiver, section 5"


def sources(folder):
    """SystemVerilog files of a folder, packages first, then by name."""
    files = sorted((ROOT / folder).glob("*.sv"))
    return [str(path.relative_to(ROOT)) for path in sorted(files, key=lambda path: (not path.stem.endswith("_pkg"), path.name))]


def bench_files():
    """The testbench's own files, from its file list where there is one."""
    listing = ROOT / "tb" / "files.f"
    if listing.exists():
        names = []
        for line in listing.read_text().splitlines():
            word = line.split("//")[0].split("#")[0].strip()
            if word and not word.startswith(("+", "-")):
                names.append(word)
        names = [str((ROOT / name).resolve().relative_to(ROOT)) if (ROOT / name).exists() else f"tb/{name}" for name in names]
        return [name for name in names if name.startswith("tb/")]
    files = sorted((ROOT / "tb").glob("*.sv"))
    ordered = sorted(files, key=lambda path: (not path.stem.endswith("_pkg"), path.stem.endswith("_tb"), path.name))
    return [str(path.relative_to(ROOT)) for path in ordered]


def words_of(files):
    text = " ".join((ROOT / name).read_text(errors="replace") for name in files)
    return set(re.findall(r"\w+", re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)))


def describe(level):
    own = [name for folder in OWN_FOLDERS[level] for name in sources(folder)]
    rest = [name for folder in FOLDERS if folder not in OWN_FOLDERS[level] for name in sources(folder)]
    words = words_of(own)
    macros = [{"name": name, "model": f"sim/{name}.sv"} for name in SRAMS if name in words]
    if level == "griffin_ec":
        macros += [{"name": name, "model": None} for name in BLOCKS if name in words]
    plusargs = [f"+test={run}" for run in RUNS]
    data = ["tests/cases"] if (ROOT / "tests" / "cases").is_dir() else None
    bench = {"top": "griffin_ec_tb", "files": rest + bench_files(), "inc": [], "data": data, "plusargs": plusargs}
    if level in INSTANCES:
        bench["instance"] = INSTANCES[level]
    resets = {"reset": {"port": "core_rst_n", "active": "low", "sync": False},
              "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}]}
    if level != "griffin_ec":
        resets = {"reset": {"port": "rst_n", "active": "low", "sync": True}}
    return {
        "generated": "by scripts/design_files.py, which lists the RTL in dependency order",
        "top": level,
        "files": own,
        "inc": [],
        "clocks": CLOCKS.get(level, CLOCKS["partition"]),
        **resets,
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": MODELS[level],
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/settings/{level}.tcl", "sdc": [f"constraints/{level}.func.sdc", f"constraints/{level}.flow.sdc"]},
        "goal": {"figure": GOALS[level], "claimed": None},
        "lineage": {"kind": "own", "documents": [DOCUMENT]},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    options = parser.parse_args()
    stale = 0
    for level in OWN_FOLDERS:
        path = ROOT / "designs" / f"{level}.json"
        text = json.dumps(describe(level), indent=2) + "\n"
        if options.check:
            same = path.exists() and path.read_text() == text
            print(f"design_files: {path.relative_to(ROOT)} {'is current' if same else 'is stale'}")
            stale += not same
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
            print(f"design_files: wrote {path.relative_to(ROOT)} ({len(describe(level)['files'])} RTL files)")
    if stale:
        print("design_files: run scripts/design_files.py to regenerate them")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
