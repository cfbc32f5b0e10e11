#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# plan figures
# Utilization is held to its target within 5 points by default, because the clock tree and the repair that follow
# placement still add several points.
UTILIZATION = {"ec_lane": 50.0, "ec_estimator": 52.0}
MAX_HALO = 2.0
TOP_LAYER = {"ec_lane": "M6", "ec_estimator": "M6", "griffin_ec": "M7"}
OWN_CHAINS = {"ec_lane": 4, "ec_estimator": 4, "griffin_ec": 4}
TOP_CHAINS = 24
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
PIN_STEP = 6
FRONTEND = {"base": [("fe_ref", 312), ("fe_rx", 1562), ("clk_core", 2812), ("fe_res", 3125)],
            "eco": [("fe_ref", 312), ("fe_rx", 1562), ("clk_core", 2812), ("fe_res", 4375)]}
WEST_PINS = ["cfg_*", "core_rst_n", "scan_*"]
WEST_LAYERS = {"M4", "M6"}
EDGES = {
    "ec_lane": {"south": ["live_*", "bc_*", "res_*"], "north": ["el_*", "le_*", "reg_*", "scan_*"]},
    "ec_estimator": {"north": ["el_*", "le_*", "seq_*", "reg_*", "scan_*"]},
}
MAX_CHANNEL = 12.0
ASPECT = (1.6, 1.8)
MIN_DIE_WIDTH = 340.0
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

failures = []


def report(name, passed, detail):
    print(f"check_floorplan: {'ok  ' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def layer_number(layer):
    found = re.fullmatch(r"M(\d+)", layer or "")
    if not found:
        raise ValueError(f"not a metal layer: {layer}")
    return int(found[1])


def read_lefs(paths):
    """{macro: {class, width, height, pins: {name: {direction, use, xs}}}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "width": 0.0, "height": 0.0, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "xs": []})
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pin["xs"].append((numbers[0] + numbers[2]) / 2)
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and pin is None:
                macro = None
    return macros


def statements(text, section):
    """The '- name ...' statements of a DEF section, as word lists."""
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not found:
        return None
    body = found[1].replace("(", " ( ").replace(")", " ) ")
    parts = body.split(";")
    result = []
    for part in parts:
        words = part.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unparsed {section} statement: {' '.join(words)[:80]}")
        result.append(words[1:])
    return result


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise ValueError("the DEF has no UNITS or DIEAREA")
    scale = float(units[1])
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    xs, ys = [point[0] for point in points], [point[1] for point in points]
    rows = []
    for words in re.findall(r"^ROW\s+(.*?);", text, re.M):
        parts = words.split()
        x, y, count, step = int(parts[2]) / scale, int(parts[3]) / scale, int(parts[6]), int(parts[10]) / scale
        rows.append((x, y, x + count * step))

    sections = {name: statements(text, name) for name in ("COMPONENTS", "PINS", "NETS")}
    absent = [name for name, found in sections.items() if found is None]
    if absent:
        raise ValueError(f"the DEF has no {' or '.join(absent)} section")
    components = {}
    for words in sections["COMPONENTS"]:
        name, master = words[0], words[1]
        entry = {"master": master, "placed": False, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry.update(placed=True, x=int(words[index + 2]) / scale, y=int(words[index + 3]) / scale, orient=words[index + 5])
            elif word == "HALO":
                values = [word for word in words[index + 1:index + 6] if re.fullmatch(r"-?\d+", word)]
                entry["halo"] = [int(value) / scale for value in values[:4]]
        components[name] = entry

    pins = {}
    for words in sections["PINS"]:
        entry = {"layer": None, "rect": None, "at": None, "orient": "N", "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                numbers = [int(value) / scale for value in (words[index + 3], words[index + 4], words[index + 7], words[index + 8])]
                entry["layer"], entry["rect"] = words[index + 1], numbers
            elif word in ("PLACED", "FIXED", "COVER") and entry["at"] is None:
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        pins[words[0]] = entry

    nets = {}
    for words in sections["NETS"]:
        connections, index = [], 1
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[0]] = connections
    return {"die": (min(xs), min(ys), max(xs), max(ys)), "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_settings(path):
    """Plain 'set NAME VALUE' settings of a Tcl file, read by a Tcl interpreter."""
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    names = interpreter.eval("info vars").split()
    return {name: interpreter.eval(f"set {{{name}}}") for name in names if interpreter.eval(f"array exists {{{name}}}") == "0"}


def tcl_list(text):
    interpreter = tkinter.Tcl()
    interpreter.setvar("line", text)
    return list(interpreter.splitlist(interpreter.eval("lrange $line 0 end")))


def pin_box(pin):
    """The pin's shape in die coordinates."""
    a, b, c, d = ORIENT[pin["orient"]]
    x1, y1, x2, y2 = pin["rect"]
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((x1, y1), (x2, y2))]
    px, py = pin["at"]
    return (px + min(x for x, _ in corners), py + min(y for _, y in corners),
            px + max(x for x, _ in corners), py + max(y for _, y in corners))


def edge_of(box, die):
    if abs(box[1] - die[1]) < 1e-3:
        return "south"
    if abs(box[3] - die[3]) < 1e-3:
        return "north"
    if abs(box[0] - die[0]) < 1e-3:
        return "west"
    if abs(box[2] - die[2]) < 1e-3:
        return "east"
    return "inside"


def bits(pins, base):
    """The bits of a bus in ascending order, or the scalar port."""
    if base in pins:
        return [base]
    found = [(int(match[1]), name) for name in pins if (match := re.fullmatch(rf"{re.escape(base)}\[(\d+)\]", name))]
    return [name for _, name in sorted(found)]


def macro_box(component, lef):
    width, height = lef["width"], lef["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pins_face(component, lef):
    """The side that a macro's signal pins face once placed."""
    xs = [x for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND") for x in pin["xs"]]
    if not xs:
        return "unknown"
    west = sum(xs) / len(xs) < lef["width"] / 2
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def trace(design, lefs, instance, pin, through, depth=0):
    """The port or register output that drives a pin, passing through the cells that through() accepts."""
    net = design["pin_net"].get((instance, pin))
    if net is None or depth > 40:
        return None
    for other, other_pin in design["nets"][net]:
        if other == "PIN":
            if design["pins"].get(other_pin, {}).get("use", "SIGNAL") == "SIGNAL" and other_pin in design["inputs"]:
                return ("port", other_pin)
            continue
        master = design["components"].get(other, {}).get("master")
        direction = lefs.get(master, {}).get("pins", {}).get(other_pin, {}).get("direction")
        if direction != "OUTPUT":
            continue
        onward = through(master)
        if onward:
            return trace(design, lefs, other, onward, through, depth + 1)
        return ("cell", other, other_pin)
    return None


def clock_path(master):
    if master.startswith("ICG"):
        return "CLK"
    if re.match(r"(BUF|HB\d|INV|CKINV)", master):
        return "A"
    return None


def buffer_path(master):
    return "A" if re.match(r"(BUF|HB\d|INV|CKINV)", master) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--settings", help="flow settings (default flow/settings/LEVEL.tcl)")
    parser.add_argument("--chains", help="scan chain list (default scan_chains.txt beside the DEF)")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the partitions' abstracts")
    parser.add_argument("--revision", choices=["base", "eco"], default="base")
    parser.add_argument("--tolerance", type=float, default=5.0, help="utilization tolerance in percentage points")
    options = parser.parse_args()
    level = options.level
    settings_path = options.settings or ROOT / "flow" / "settings" / f"{level}.tcl"
    chains_path = options.chains or Path(options.def_path).parent / "scan_chains.txt"

    # read the layout and the flow settings
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    lef_paths = [path for path in sorted((platform / "lef").glob("*.lef")) if "tech" not in path.name] + options.lef
    print(f"check_floorplan: reading {len(lef_paths)} LEF files, {options.def_path} and {settings_path}")
    lefs = read_lefs(lef_paths)
    design = read_def(options.def_path)
    settings = read_settings(settings_path)
    die = design["die"]
    components = design["components"]
    design["pin_net"] = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}
    design["inputs"] = {name for name, pin in design["pins"].items() if pin["direction"] == "INPUT"}
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in lefs})
    report("views", not unknown, f"{len(components)} instances, masters without LEF: {unknown[:5] or 'none'}")
    unplaced = [name for name, entry in components.items() if not entry["placed"]]
    report("placed", not unplaced, f"{len(unplaced)} instances unplaced {unplaced[:3]}")
    if unknown:
        return finish()

    # find the core and the macros
    margin = float(settings["core_margin"]) if "core_margin" in settings else None
    if margin is not None:
        core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    else:
        core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + 0.27)
    macros = {name: entry for name, entry in components.items() if lefs[entry["master"]]["class"].startswith("BLOCK")}
    boxes = {name: macro_box(entry, lefs[entry["master"]]) for name, entry in macros.items()}
    print(f"check_floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros")

    # check utilization
    if level in UTILIZATION:
        cells = [entry for entry in components.values() if lefs[entry["master"]]["class"].startswith("CORE")]
        counted = [entry for entry in cells if "SPACER" not in lefs[entry["master"]]["class"] and not re.match(r"(DECAP|FILLER)", entry["master"])]
        cell_area = sum(lefs[entry["master"]]["width"] * lefs[entry["master"]]["height"] for entry in counted)
        macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
        free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
        utilization = 100.0 * cell_area / free
        target = UTILIZATION[level]
        setting = float(settings.get("core_utilization", "nan"))
        report("utilization setting", abs(setting - target) <= options.tolerance, f"core_utilization {setting:g}%, target {target:g}%")
        report("utilization", abs(utilization - target) <= options.tolerance,
               f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2), target {target:.0f}% within {options.tolerance:g} points")

    # check macro keep-outs
    halo = float(settings.get("macro_halo", "nan"))
    report("halo setting", halo <= MAX_HALO, f"macro_halo {halo} um, at most {MAX_HALO}")
    wide = [name for name, entry in macros.items() if entry["halo"] and max(entry["halo"]) > MAX_HALO + 1e-6]
    report("halo", not wide, f"{len(wide)} macros with a halo over {MAX_HALO} um {wide[:3]}")
    outside = [name for name, box in boxes.items() if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report("macros in core", not outside, f"{len(outside)} outside the core {outside[:3]}")
    names = sorted(boxes)
    overlaps = [(one, two) for index, one in enumerate(names) for two in names[index + 1:]
                if min(boxes[one][2], boxes[two][2]) - max(boxes[one][0], boxes[two][0]) > 1e-3
                and min(boxes[one][3], boxes[two][3]) - max(boxes[one][1], boxes[two][1]) > 1e-3]
    report("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    # check macro columns and orientation
    centre = (die[0] + die[2]) / 2
    if level == "ec_lane":
        west = {name: entry for name, entry in macros.items() if entry["master"] in ("fakeram_256x64", "fakeram_256x128")}
        east = {name: entry for name, entry in macros.items() if entry["master"] == "fakeram7_256x32"}
        for side, group, count, facing in (("west", west, 3, "east"), ("east", east, 4, "west")):
            xs = {round(entry["x"], 3) for entry in group.values()}
            placed_side = all((boxes[name][0] + boxes[name][2]) / 2 < centre if side == "west" else
                              (boxes[name][0] + boxes[name][2]) / 2 > centre for name in group)
            report(f"{side} column", len(group) == count and len(xs) == 1 and placed_side,
                   f"{len(group)} macros of {count}, at x = {sorted(xs)}, {'on' if placed_side else 'not on'} the {side} side")
            wrong = [f"{name} {entry['orient']}" for name, entry in group.items() if pins_face(entry, lefs[entry["master"]]) != facing]
            report(f"{side} column pins", not wrong, f"pins must face {facing}, wrong: {wrong[:3] or 'none'}")
    if level == "ec_estimator":
        gram = [entry for entry in macros.values() if entry["master"] == "fakeram_256x64"]
        support = [entry for entry in macros.values() if entry["master"] == "fakeram_32x46"]
        xs = {round(entry["x"], 3) for entry in gram}
        report("gram column", len(gram) == 4 and len(xs) == 1 and len(support) == 2,
               f"{len(gram)} Gram macros at x = {sorted(xs)}, {len(support)} support macros")

    # check pin edges, layers and tracks
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    missing = [name for name, pin in pins.items() if pin["at"] is None or pin["rect"] is None]
    report("pins placed", not missing, f"{len(pins)} signal pins, {len(missing)} without a shape {missing[:3]}")
    if missing:
        return finish()
    sides = {name: edge_of(pin_box(pin), die) for name, pin in pins.items()}
    top_layer = layer_number(TOP_LAYER[level])
    high = [name for name, pin in pins.items() if layer_number(pin["layer"]) > top_layer]
    report("pin layers", not high, f"{len(high)} pins above {TOP_LAYER[level]} {high[:3]}")
    if level == "griffin_ec":
        check_frontend(pins, die, options.revision)
        west = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in WEST_PINS)]
        wrong = [name for name in west if sides[name] != "west" or pins[name]["layer"] not in WEST_LAYERS]
        report("west pins", west and not wrong, f"{len(west)} configuration, reset and scan pins, {len(wrong)} off the west edge or off M4 and M6 {wrong[:3]}")
    else:
        for edge, patterns in EDGES[level].items():
            group = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            wrong = [f"{name} ({sides[name]})" for name in group if sides[name] != edge]
            report(f"{edge} pins", group and not wrong, f"{len(group)} pins, {len(wrong)} elsewhere {wrong[:3]}")

    # check the outline and channels of the top
    if level == "griffin_ec":
        width, height = die[2] - die[0], die[3] - die[1]
        report("outline", ASPECT[0] <= width / height <= ASPECT[1] and width >= MIN_DIE_WIDTH,
               f"{width:.2f} x {height:.2f} um, aspect {width / height:.2f}, long edge south")
        blocks = sorted((box for name, box in boxes.items() if macros[name]["master"] in ("ec_lane", "ec_estimator")), key=lambda box: box[0])
        gaps = [round(two[0] - one[2], 3) for one, two in zip(blocks, blocks[1:])]
        north = round(die[3] - max((box[3] for box in blocks), default=0.0), 3)
        report("channels", len(blocks) == 5 and all(gap <= MAX_CHANNEL for gap in gaps) and north <= MAX_CHANNEL,
               f"{len(blocks)} partitions, gaps {gaps} um, north channel {north} um, at most {MAX_CHANNEL:g}")

    # check routing layers
    low, top, grid = (settings.get(name, "") for name in ("min_routing_layer", "max_routing_layer", "grid_top_layer"))
    try:
        layers_ok = 1 <= layer_number(low) and layer_number(top) == top_layer and layer_number(grid) <= top_layer
    except ValueError:
        layers_ok = False
    report("routing layers", layers_ok, f"routing {low} to {top}, grid up to {grid}, plan M1 to {TOP_LAYER[level]}")

    # check scan chains
    check_chains(design, lefs, chains_path, level)
    return finish()


def check_frontend(pins, die, revision):
    expected = []
    for group, track in FRONTEND[revision]:
        if group == "clk_core":
            names = ["clk_core"]
        elif group == "fe_res" and revision == "eco":
            data = bits(pins, "fe_res_data")
            names = [name for chain in (3, 2, 1, 0) for name in data[32 * chain:32 * chain + 32]] + ["fe_res_valid"]
        else:
            names = bits(pins, f"{group}_data") + [f"{group}_valid"]
        expected += [(name, track + PIN_STEP * index) for index, name in enumerate(names)]
    wrong = []
    for name, track in expected:
        pin = pins.get(name)
        x = TRACK_OFFSET + TRACK_PITCH * track
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        box = pin_box(pin)
        centre = (box[0] + box[2]) / 2
        if pin["layer"] != "M7" or abs(centre - x) > 0.0015 or edge_of(box, die) != "south":
            wrong.append(f"{name} at x = {centre:.3f} on {pin['layer']}, wanted {x:.3f} (track {track}) on M7")
    report(f"front-end tracks ({revision})", len(expected) == 2 * 129 + 1 + 129 and not wrong,
           f"{len(expected)} pins, {len(wrong)} off their track {wrong[:3]}")


def check_chains(design, lefs, path, level):
    if not Path(path).exists():
        return report("scan chains", False, f"no chain list {path}")
    chains = [tcl_list(line) for line in Path(path).read_text().splitlines() if line.strip()]
    components = design["components"]
    report("own chains", len(chains) == OWN_CHAINS[level], f"{len(chains)} chains in {path}, {OWN_CHAINS[level]} wanted")
    mixed, absent, unlinked, ends = [], [], [], []
    for words in chains:
        index, clock, scan_in, flops = words[0], words[1], words[2], words[4:]
        if flops and flops[0] in components and trace(design, lefs, flops[0], "SI", buffer_path) != ("port", scan_in):
            unlinked.append(f"{scan_in} to {flops[0]}")
        for flop in flops:
            if flop not in components:
                absent.append(flop)
                continue
            source = trace(design, lefs, flop, "CLK", clock_path)
            if source != ("port", clock):
                mixed.append(f"{flop} on {source}")
        for previous, flop in zip(flops, flops[1:]):
            driver = trace(design, lefs, flop, "SI", buffer_path) if flop in components else None
            if not driver or driver[0] != "cell" or driver[1] != previous:
                unlinked.append(f"{previous} to {flop}")
        if flops and re.search(r"\bmeta\b|\.meta\b|meta\$", flops[-1]):
            ends.append(f"chain {index} ends on {flops[-1]}")
    count = sum(len(words) - 4 for words in chains)
    report("chain flops", not absent, f"{count} flops, {len(absent)} not in the layout {absent[:3]}")
    report("chain clocks", not mixed, f"{len(mixed)} flops on another clock than their chain's {mixed[:3]}")
    report("chain links", not unlinked, f"{len(unlinked)} breaks between listed neighbours {unlinked[:3]}")
    report("chain ends", not ends, f"{len(ends)} chains end on a synchronizer's first stage {ends[:3]}")
    if level != "griffin_ec":
        return
    reached, wrong = 0, []
    for chain in range(TOP_CHAINS - OWN_CHAINS[level]):
        block = f"u_lane{chain // 4}" if chain < 16 else "u_est"
        found = [connection for net, connections in design["nets"].items()
                 for connection in connections if connection == (block, f"scan_in[{chain % 4}]")]
        source = trace(design, lefs, block, f"scan_in[{chain % 4}]", buffer_path) if found else None
        if source == ("port", f"scan_in[{chain}]"):
            reached += 1
        else:
            wrong.append(f"scan_in[{chain}] to {block}: {source}")
    report("partition chains", not wrong, f"{reached} of {TOP_CHAINS - OWN_CHAINS[level]} reach their partition, {len(chains) + reached} chains in all {wrong[:2]}")


def finish():
    if failures:
        print(f"check_floorplan: FAIL ({len(failures)} items: {', '.join(failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, tkinter.TclError) as error:
        print(f"check_floorplan: FAIL, could not run: {error}")
        sys.exit(2)
