#!/usr/bin/env python3
"""Parent test of one hand-off revision"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import notes  # noqa: E402

FAILURES = []
TOLERANCE = 0.0005


def fail(message):
    FAILURES.append(message)
    print("FAILED: " + message)


def passed(message):
    print("  " + message)


def near(a, b):
    return abs(a - b) < TOLERANCE


# abstract against the rules of the notes

def check_abstract(lef, revision):
    macro, size, pins = notes.read_abstract(lef)
    if macro != "griffin_ec":
        fail(f"abstract cell is {macro}, not griffin_ec")
    if not (near(size[0], notes.SIZE[0]) and near(size[1], notes.SIZE[1])):
        fail(f"abstract size {size[0]} x {size[1]} um, the notes give {notes.SIZE[0]} x {notes.SIZE[1]} um")

    expected = notes.expected_pins(revision)
    signals = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
    for name in sorted(set(expected) - set(signals)):
        fail(f"pin {name} is missing from the abstract")
    for name in sorted(set(signals) - set(expected)):
        fail(f"pin {name} is in the abstract but not in the notes")
    misplaced = 0
    for name in sorted(set(expected) & set(signals), key=notes.bit_key):
        layer, x, y = expected[name]
        shapes = signals[name][2]
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, not one")
            misplaced += 1
            continue
        shape_layer, x1, y1, x2, y2 = shapes[0]
        width, height = notes.PIN_SIZE[layer]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        if shape_layer != layer or not (near(centre[0], x) and near(centre[1], y)):
            fail(f"pin {name} is on {shape_layer} at ({centre[0]:.3f}, {centre[1]:.3f}), "
                 f"the notes put it on {layer} at ({x:.3f}, {y:.3f})")
            misplaced += 1
        elif not (near(x2 - x1, width) and near(y2 - y1, height)):
            fail(f"pin {name} is {x2 - x1:.3f} x {y2 - y1:.3f} um, the notes give {width} x {height} um")
            misplaced += 1
    passed(f"{len(expected) - misplaced} of {len(expected)} signal pins where the notes put them ({revision} rules)")

    supply = {}
    for net, count in notes.SUPPLY_SHAPES.items():
        shapes = [shape for shape in pins.get(net, (None, None, []))[2] if shape[0] == "M7"]
        supply[net] = shapes
        if len(shapes) != count:
            fail(f"{net} has {len(shapes)} M7 pin shapes, the notes give {count}")
        else:
            passed(f"{net}: {count} M7 pin shapes")
    return signals, supply


# placed block against the parent's tracks

def read_def(path):
    tracks = {}
    origin = None
    nets = {}
    section = None
    net = None
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "TRACKS":
            tracks.setdefault((words[-2], words[1]), []).append((int(words[2]) / units, int(words[6]) / units))
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[:3] == ["-", "u_ec", "griffin_ec"]:
            origin = (int(words[6]) / units, int(words[7]) / units, words[9])
        elif section == "NETS":
            if words[0] == "-":
                net = {"pins": re.findall(r"\( (\S+) (\S+) \)", line), "wires": []}
                nets[words[1]] = net
            if net is not None and ("ROUTED" in words or words[0] == "NEW"):
                net["wires"].append(line)
    return units, tracks, origin, nets


def parse_wire(line, units):
    """Layer, points and via of one routed piece, in um"""
    body = line.split("ROUTED", 1)[1] if "ROUTED" in line else line.split("NEW", 1)[1]
    body = re.sub(r"RECT \( [^)]* \)|TAPERRULE \S+|TAPER|STYLE \d+|MASK \d+", "", body)
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    via = None
    index = 1
    last = (None, None)
    while index < len(words):
        if words[index] == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1]) / units
            y = last[1] if words[index + 2] == "*" else int(words[index + 2]) / units
            last = (x, y)
            points.append(last)
            index = words.index(")", index) + 1
        elif words[index] in (";", "+"):
            break
        else:
            via = words[index]
            index += 1
    return layer, points, via


def reaches(pieces, layer, rect):
    """Whether a wire or via of the net overlaps the pin's shape on its layer"""
    x1, y1, x2, y2 = rect
    half = 0.012
    for piece_layer, points, via in pieces:
        if via:
            numbers = re.findall(r"\d", via)
            layers = {f"M{numbers[0]}", f"M{numbers[1]}"} if len(numbers) >= 2 else {piece_layer}
            if layer in layers and points and x1 - half < points[0][0] < x2 + half and y1 - half < points[0][1] < y2 + half:
                return True
            continue
        if piece_layer != layer or len(points) < 2:
            continue
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            low_x, high_x = min(ax, bx) - half, max(ax, bx) + half
            low_y, high_y = min(ay, by) - half, max(ay, by) + half
            if low_x < x2 and high_x > x1 and low_y < y2 and high_y > y1:
                return True
    return False


def check_layout(folder, signals, supply):
    units, tracks, origin, nets = read_def(os.path.join(folder, "parent.def"))
    if origin is None:
        fail("the parent's DEF holds no placed u_ec")
        return
    x0, y0, orientation = origin
    if orientation != "N":
        fail(f"u_ec is placed {orientation}, not R0")
    for value, step, axis in ((x0, notes.ORIGIN_STEP[0], "x"), (y0, notes.ORIGIN_STEP[1], "y")):
        if abs(value / step - round(value / step)) > 1e-6:
            fail(f"block origin {axis} = {value} um is not a multiple of {step} um")
    passed(f"block at ({x0:.3f}, {y0:.3f}) um, R0")

    # pins on the parent's tracks, in their routing direction
    grid = {"M7": ("X", 0), "M6": ("Y", 1), "M4": ("Y", 1)}
    off_track = 0
    for name, (_, _, shapes) in signals.items():
        layer, x1, y1, x2, y2 = shapes[0]
        axis, coordinate = grid.get(layer, (None, None))
        if axis is None or (layer, axis) not in tracks:
            fail(f"pin {name} is on {layer}, which has no parent tracks across it")
            off_track += 1
            continue
        centre = (x0 + (x1 + x2) / 2, y0 + (y1 + y2) / 2)[coordinate]
        if not any(abs((centre - start) / step - round((centre - start) / step)) < 1e-4
                   for start, step in tracks[(layer, axis)]):
            fail(f"pin {name} at {centre:.4f} um is off the parent's {layer} tracks")
            off_track += 1
    passed(f"{len(signals) - off_track} of {len(signals)} signal pins on the parent's tracks")

    # every signal pin reached by its net's wires
    by_pin = {}
    for net_name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance == "u_ec":
                by_pin[pin] = net_name
    unreached = 0
    for name, (_, _, shapes) in sorted(signals.items(), key=lambda item: notes.bit_key(item[0])):
        layer, x1, y1, x2, y2 = shapes[0]
        net_name = by_pin.get(name)
        if net_name is None:
            fail(f"pin {name} has no net in the parent")
            unreached += 1
            continue
        pieces = [parse_wire(line, units) for line in nets[net_name]["wires"]]
        if not reaches(pieces, layer, (x0 + x1, y0 + y1, x0 + x2, y0 + y2)):
            fail(f"pin {name}: the routed wires of {net_name} do not reach it")
            unreached += 1
    passed(f"{len(signals) - unreached} of {len(signals)} signal pins reached by routed wires")

    # V7 cuts from the parent's M8 straps onto every M7 supply shape
    cuts = {"VDD": [], "VSS": []}
    with open(os.path.join(folder, "supply_vias.txt")) as file:
        for line in file:
            words = line.split()
            if words[0] in cuts:
                cuts[words[0]].append(tuple(float(word) for word in words[1:5]))
            elif words[0] != "origin":
                fail(f"supply_vias.txt: cannot read '{line.strip()}'")
    for net, shapes in supply.items():
        joined = 0
        for _, x1, y1, x2, y2 in shapes:
            inside = [cut for cut in cuts[net] if x0 + x1 - TOLERANCE <= (cut[0] + cut[2]) / 2 <= x0 + x2 + TOLERANCE
                      and y0 + y1 - TOLERANCE <= (cut[1] + cut[3]) / 2 <= y0 + y2 + TOLERANCE]
            if inside:
                joined += 1
            else:
                fail(f"{net} strap at x = {(x1 + x2) / 2:.3f} um has no V7 from the parent's M8")
        if joined == notes.SUPPLY_SHAPES[net] == len(shapes):
            passed(f"{net}: {joined} of {len(shapes)} M7 shapes joined through V7 ({len(cuts[net])} V7 vias)")

    # router figures
    figures = {}
    with open(os.path.join(folder, "layout.txt")) as file:
        for line in file:
            key, value = line.split()
            figures[key] = value
    for key, label in (("overflow", "global routing overflow"), ("crowded", "global routing warnings of crowding"),
                       ("violations", "router violations"), ("wiring_faults", "wiring faults (opens, dead ends)")):
        value = figures.get(key)
        if value is None or not value.isdigit():
            fail(f"{label}: no figure ({value})")
        elif int(value):
            fail(f"{label}: {value}")
        else:
            passed(f"{label}: 0")


# timing of the paths between the parent's registers and the block

def read_timing(path):
    with open(path) as file:
        return {row["pin"]: row for row in csv.DictReader(file, delimiter="\t")}


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def check_timing(folder, signals, revision):
    clocked = sorted((name for name in signals if notes.pin_clock(name)), key=notes.bit_key)
    setup = read_timing(os.path.join(folder, "timing_slow.tsv"))
    hold = read_timing(os.path.join(folder, "timing_fast.tsv"))
    worst = {}
    for name in clocked:
        clock = notes.pin_clock(name)
        group = "front end" if name.startswith("fe_") else "configuration"
        limit = notes.budget(name, revision) * 1000
        row = setup.get(name)
        slack = number(row["slack"]) if row else None
        arrival = number(row["pin_arrival"]) if row else None
        if slack is None or arrival is None:
            fail(f"{name}: no setup path at SS ({row['slack'] if row else 'not in the report'})")
            continue
        parent = row["startpoint"] if row["direction"] == "input" else row["endpoint"]
        if not re.match(r"(launch|capture)_", parent):
            fail(f"{name}: setup path runs to {parent}, not a parent register")
        latency = notes.MEAN_ARRIVAL["slow"][clock] * 1000
        if row["direction"] == "input":
            outside = arrival - latency
        else:
            period = notes.PERIOD[clock] * 1000
            outside = period + latency - notes.SETUP_UNCERTAINTY[clock] * 1000 - slack - arrival
        if slack < 0:
            fail(f"{name}: setup slack {slack:.1f} ps at SS")
        if outside > limit:
            fail(f"{name}: {outside:.1f} ps outside the block, over the {limit:.0f} ps budget")
        key = (group, row["direction"])
        if key not in worst or outside > worst[key][0]:
            worst[key] = (outside, name, slack, limit)
        if "setup" not in worst or slack < worst["setup"][0]:
            worst["setup"] = (slack, name)

        row = hold.get(name)
        slack = number(row["slack"]) if row else None
        if slack is None:
            fail(f"{name}: no hold path at FF ({row['slack'] if row else 'not in the report'})")
        elif slack < 0:
            fail(f"{name}: hold slack {slack:.1f} ps at FF")
        else:
            key = ("hold", row["direction"])
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, name)
    if "setup" in worst:
        passed(f"worst setup slack at SS: {worst['setup'][0]:.1f} ps ({worst['setup'][1]})")
    for (group, direction), figures in sorted((key, value) for key, value in worst.items() if key != "setup"):
        if group == "hold":
            passed(f"worst hold slack at FF, block {direction}s: {figures[0]:.1f} ps ({figures[1]})")
        else:
            passed(f"{group} {direction}s: at most {figures[0]:.1f} ps outside of {figures[3]:.0f} ps "
                   f"({figures[1]}, setup slack {figures[2]:.1f} ps)")
    passed(f"{len(clocked)} front-end and configuration pins timed at SS and FF")

    for corner, label in (("slow", "SS"), ("fast", "FF")):
        with open(os.path.join(folder, f"electrical_{corner}.txt")) as file:
            words = file.read().split()
        if len(words) != 2 or words[0] != "violators" or not words[1].isdigit():
            fail(f"electrical_{corner}.txt: cannot read '{' '.join(words)}'")
            continue
        with open(os.path.join(folder, f"electrical_{corner}.rpt")) as file:
            named = [line.split()[0] for line in file if "(VIOLATED)" in line]
        if int(words[1]):
            fail(f"{words[1]} slew, capacitance or fanout violators at {label}, first {', '.join(named[:5])}")
        else:
            passed(f"slew, capacitance and fanout violators at {label}: 0")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--revision", choices=["base", "eco"], required=True)
    parser.add_argument("--dir", help="parent run folder; without it only the abstract is checked")
    arguments = parser.parse_args()

    print(f"check_parent: {arguments.revision} revision, {arguments.lef}")
    try:
        signals, supply = check_abstract(arguments.lef, arguments.revision)
        if arguments.dir:
            check_layout(arguments.dir, signals, supply)
            check_timing(arguments.dir, signals, arguments.revision)
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        fail(f"cannot read the inputs: {error}")
    if FAILURES:
        print(f"check_parent: {len(FAILURES)} failed")
        return 1
    print("check_parent: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
