#!/usr/bin/env python3
"""Sources of the gate-level power simulation"""

import argparse
import hashlib
import importlib.util
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("griffin_ec", "ec_lane", "ec_estimator")


def scan_helpers():
    """The cell models of the scan shift simulation, which this run shares."""
    spec = importlib.util.spec_from_file_location("scan_run", ROOT / "tests/scan/run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default="build", help="folder with LEVEL/final.v")
    parser.add_argument("--out", default="build/power/sim", help="folder for the models and the file list")
    options = parser.parse_args()

    # check the netlists
    netlists = [Path(options.layouts) / level / "final.v" for level in LEVELS]
    missing = [str(path) for path in netlists if not path.is_file()]
    if missing:
        print(f"power: FAIL, no netlist {', '.join(missing)}")
        return 1

    # write the cell models
    scan = scan_helpers()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        models = scan.build_cell_models(out / "cells")
        extra = scan.extra_models(out, netlists, models)
    except scan.CheckError as error:
        print(f"power: FAIL, {error}")
        return 1

    # list the bench around the netlists
    bench = [line.strip() for line in (ROOT / "tb/files.f").read_text().splitlines() if line.strip()]
    rtl = [line for line in bench if line.startswith("rtl/") and not line.startswith("rtl/pkg/")]
    files = [line for line in bench if line not in rtl]
    files[files.index("sim/ICGx1_ASAP7_75t_R.sv"):] = []
    files += ["sim/ICGx1_ASAP7_75t_R.sv", str(models), str(extra), *map(str, netlists)]
    files += [line for line in bench if line.startswith("tb/")] + ["tests/power/window.sv"]
    listing = "\n".join(files) + "\n"
    digest = "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in netlists)
    digest += hashlib.sha256(listing.encode()).hexdigest() + "  sources.f\n"
    stamp = out / "netlists.sha"
    if stamp.is_file() and stamp.read_text() == digest and (out / "sources.f").is_file():
        print(f"power: {out / 'sources.f'} is up to date")
        return 0
    (out / "sources.f").write_text(listing)
    stamp.write_text(digest)
    print(f"power: {out / 'sources.f'} lists {len(files)} files, RTL replaced by {len(netlists)} routed netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
