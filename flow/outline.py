#!/usr/bin/env python3
# Outlines from measured areas

import argparse
import os
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings"
ROW = ["ec_lane", "ec_lane", "ec_estimator", "ec_lane", "ec_lane"]

# Sizes are kept in nanometres so that snapping is exact.
# Partition widths sit on the site and the M5 pitch (0.432 um), heights on rows and the M4 pitch (2.16 um),
# and the top's row origins and width on the pitch of every layer from M1 to M7 (1.728 um).
WIDTH_GRID = 432
HEIGHT_GRID = 2160
TOP_GRID = 1728


def nm(um):
    return int(round(float(um) * 1000))


def um(value):
    return value / 1000.0


def snap_up(value, grid):
    return -(-value // grid) * grid


def read_settings(level, folder=SETTINGS):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{Path(folder) / (level + '.tcl')}}}")
    return {name: interpreter.eval(f"set {{{name}}}") for name in interpreter.eval("info vars").split()
            if interpreter.eval(f"array exists {{{name}}}") == "0"}


def read_summary(level, build):
    path = build / level / "synth_summary.txt"
    if not path.is_file():
        sys.exit(f"outline: no synthesis summary {path}; synthesize {level} first")
    area = None
    macros = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "std_cell_area_um2":
            area = float(words[1])
        elif len(words) == 3 and words[0] == "macro":
            macros[words[1]] = int(words[2])
    if area is None:
        sys.exit(f"outline: {path} gives no standard-cell area")
    return area, macros


def macro_sizes(platform):
    sizes = {}
    for lef in (platform / "lef").glob("fakeram*.lef"):
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if found:
                sizes[name] = (nm(found[1]), nm(found[2]))
    return sizes


def column_heights(level, settings, macros, sizes):
    halo = nm(settings["macro_halo"])

    # Stacked macros keep two halos apart.
    def column(masters):
        stack = [sizes[master][1] for master in masters for _ in range(macros.get(master, 0))]
        return sum(stack) + 2 * halo * max(len(stack) - 1, 0)

    if level == "ec_lane":
        west = settings["west_macros"].split()
        return [column(west), column([settings["east_macro"]])]
    return [column([settings["gram_macro"], settings["support_macro"]])]


def partition(level, build, sizes, folder):
    settings = read_settings(level, folder)
    area, macros = read_summary(level, build)
    missing = sorted(set(macros) - set(sizes))
    if missing:
        sys.exit(f"outline: no LEF size for {missing}")
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    growth = float(settings["placement_growth"])
    utilization = float(settings["core_utilization"]) / 100.0
    return {
        "level": level,
        "synth_area": area,
        "growth": growth,
        "utilization": utilization,
        "cell_area": nm(area * growth / utilization * 1000),
        "macro_area": macro_area,
        "margin": nm(settings["core_margin"]),
        "columns": column_heights(level, settings, macros, sizes),
    }


def width_at(part, core_height):
    # The free core holds the cells at the target, halos included, because utilization counts the core less the macros alone.
    core_width = -(-(part["cell_area"] + part["macro_area"]) // core_height)
    return snap_up(core_width + 2 * part["margin"], WIDTH_GRID)


def derive(parts, top):
    west = nm(top["partition_row_start_x"])
    row_y = nm(top["partition_row_y"])
    north = nm(top["north_channel"])
    channel = nm(top["partition_channel"])
    aspect = float(top["outline_aspect"])
    tolerance = float(top["outline_aspect_tolerance"])
    min_width = nm(top["die_min_width"])
    tallest = max(column + 2 * part["margin"] for part in parts.values() for column in part["columns"])

    best = None
    for steps in range(tallest // HEIGHT_GRID + 1, 400):
        height = steps * HEIGHT_GRID
        widths = {level: width_at(part, height - 2 * part["margin"]) for level, part in parts.items()}
        origins = []
        x = west
        for level in ROW:
            origins.append(x)
            x = snap_up(x + widths[level] + channel, TOP_GRID)
        die = (x, row_y + height + north)
        error = abs(die[0] / die[1] - aspect) / aspect
        if die[0] >= min_width and (best is None or error < best["error"]):
            best = {"error": error, "height": height, "widths": widths, "origins": origins, "die": die}
    if best is None or best["error"] > tolerance:
        sys.exit(f"outline: no partition height gives an aspect of {aspect} within {tolerance:.0%} at {um(min_width)} um wide or more")
    return best


def main():
    parser = argparse.ArgumentParser(description="Derive the partition and top outlines from the synthesized areas.")
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder with LEVEL/synth_summary.txt")
    parser.add_argument("--settings", default=str(SETTINGS), help="folder of the levels' settings")
    parser.add_argument("--output", default=str(SETTINGS / "outline.tcl"), help="generated settings")
    parser.add_argument("--table", default=None, help="derivation table (default BUILD/flow/outline.txt)")
    options = parser.parse_args()
    build = Path(options.build)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))

    # read areas and settings
    sizes = macro_sizes(platform)
    parts = {level: partition(level, build, sizes, options.settings) for level in ("ec_lane", "ec_estimator")}
    top = read_settings("griffin_ec", options.settings)
    for part in parts.values():
        print(f"outline: {part['level']} {part['synth_area']:.1f} um2 synthesized x {part['growth']:.2f} / {part['utilization']:.0%}"
              f" = {um(um(part['cell_area'])):.0f} um2 free core, macros {um(um(part['macro_area'])):.0f} um2")

    # choose the partition height
    best = derive(parts, top)
    height = best["height"]
    die = best["die"]
    print(f"outline: partitions {um(height):.3f} um tall, die {um(die[0]):.3f} x {um(die[1]):.3f} um, aspect {die[0] / die[1]:.3f}")

    # table of the derivation
    lines = ["level width_um height_um core_um2 macro_um2 free_core_um2 cells_after_routing_um2 utilization_percent"]
    for level, part in parts.items():
        width = best["widths"][level]
        core = (width - 2 * part["margin"]) * (height - 2 * part["margin"])
        free = core - part["macro_area"]
        cells = part["synth_area"] * part["growth"]
        lines.append(f"{level} {um(width):.3f} {um(height):.3f} {um(um(core)):.0f} {um(um(part['macro_area'])):.0f} {um(um(free)):.0f} {cells:.0f} {100.0 * cells / um(um(free)):.1f}")
    lines.append(f"griffin_ec {um(die[0]):.3f} {um(die[1]):.3f} - - - - -")
    gaps = [um(origin - (previous + best["widths"][level])) for previous, origin, level in zip(best["origins"], best["origins"][1:], ROW)]
    lines.append("row_x_um " + " ".join(f"{um(x):.3f}" for x in best["origins"]))
    lines.append("channels_um " + " ".join(f"{gap:.3f}" for gap in gaps))
    table = Path(options.table) if options.table else build / "flow" / "outline.txt"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # write the settings
    text = [
        "# Outlines",
        "# Written by python3 flow/outline.py (make outline) from the synthesized areas; rerun it rather than edit this file.",
        "",
        "# die of each level",
        "set outline_die {",
    ]
    for level in ("ec_lane", "ec_estimator"):
        text.append(f"  {level} {{{um(best['widths'][level]):.3f} {um(height):.3f}}}")
    text.append(f"  griffin_ec {{{um(die[0]):.3f} {um(die[1]):.3f}}}")
    text += ["}", "", "# partition origins at the top, west to east", "set partition_row_x {" + " ".join(f"{um(x):.3f}" for x in best["origins"]) + "}", ""]
    Path(options.output).write_text("\n".join(text))
    print(f"outline: wrote {options.output} and {table}")


if __name__ == "__main__":
    main()
