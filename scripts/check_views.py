#!/usr/bin/env python3
"""Hand-off views against their layouts"""

import argparse
import bisect
import fnmatch
import re
import sys

FAILURES = []


def fail(message):
    FAILURES.append(message)
    print("FAILED: " + message)


def note(message):
    print("  " + message)


# DEF

TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, origin, orient):
    x1, y1 = TRANSFORMS[orient](rect[0], rect[1])
    x2, y2 = TRANSFORMS[orient](rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.wire_layers = set()
        section = None
        entry = ""
        routed = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)")
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        if len(numbers) != 4:
                            raise SystemExit("check_views: %s: DIEAREA is not a rectangle" % path)
                        self.die = tuple(numbers)
                    elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "PINS":
                    entry += " " + line.strip()
                    if entry.rstrip().endswith(";"):
                        self._add_pin(entry)
                        entry = ""
                else:
                    for layer in routed.findall(line):
                        self.wire_layers.add(layer)
        if self.design is None or self.units is None or self.die is None:
            raise SystemExit("check_views: %s has no DESIGN, UNITS or DIEAREA line" % path)
        if not self.pins:
            raise SystemExit("check_views: %s has no pins" % path)

    def _add_pin(self, entry):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        name = words[1]
        shapes = []
        port_shapes = []
        origin = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if origin is not None:
                    shapes += [(layer, placed_rect(rect, origin, orient)) for layer, rect in port_shapes]
                port_shapes, origin = [], None
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(words[k]) for k in (index + 3, index + 4, index + 7, index + 8)]
                port_shapes.append((layer, tuple(numbers)))
                index += 9
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                index += 6
                continue
            index += 1
        if origin is None:
            raise SystemExit("check_views: pin %s of %s is not placed" % (name, self.path))
        shapes += [(layer, placed_rect(rect, origin, orient)) for layer, rect in port_shapes]
        self.pins.setdefault(name, []).extend(shapes)


# LEF

class Lef:
    def __init__(self, path, units):
        self.path = path
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        pin = None
        layer = None
        in_obs = False
        scale = float(units)
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    if self.macro is not None:
                        raise SystemExit("check_views: %s holds more than one macro" % path)
                    self.macro = words[1]
                elif words[0] == "SIZE":
                    self.size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                elif words[0] == "PIN":
                    pin = words[1]
                    self.pins[pin] = []
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(round(float(word) * scale) for word in words[1:5])
                    if in_obs:
                        self.obstructions.append((layer, rect))
                    elif pin is not None:
                        self.pins[pin].append((layer, rect))
                    else:
                        raise SystemExit("check_views: %s: a RECT outside a pin or OBS" % path)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == self.macro:
                        in_obs = False
                elif words[0] == "END" and in_obs:
                    in_obs = False
        if self.macro is None or self.size is None:
            raise SystemExit("check_views: %s has no MACRO or SIZE" % path)


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_lef(arguments):
    layout = Def(arguments.def_file)
    view = Lef(arguments.lef, layout.units)
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    print("views: abstract %s against %s" % (arguments.lef, arguments.def_file))

    # outline and name
    if view.macro != layout.design:
        fail("abstract names macro %s, the layout is %s" % (view.macro, layout.design))
    if view.size != (die_width, die_height):
        fail("abstract size %s against die %s (database units)" % (view.size, (die_width, die_height)))
    else:
        note("size %.3f x %.3f um" % (die_width / layout.units, die_height / layout.units))

    # pins by name, layer and shape
    missing = sorted(set(layout.pins) - set(view.pins))
    extra = sorted(set(view.pins) - set(layout.pins))
    for name in missing[:10]:
        fail("pin %s of the layout is not in the abstract" % name)
    for name in extra[:10]:
        fail("pin %s of the abstract is not in the layout" % name)
    moved = 0
    for name in sorted(set(layout.pins) & set(view.pins)):
        wanted = sorted(layout.pins[name])
        found = sorted(view.pins[name])
        if wanted != found:
            moved += 1
            if moved <= 10:
                fail("pin %s is %s in the abstract and %s in the layout" % (name, found[:2], wanted[:2]))
    if moved > 10:
        fail("%d pins differ in all" % moved)
    note("%d pins compared, %d shapes" % (len(layout.pins), sum(len(shapes) for shapes in layout.pins.values())))

    # Every obstruction must cover the whole outline, and every metal that the layout routes on must be blocked.
    outline = (layout.die[0], layout.die[1], layout.die[2], layout.die[3])
    blocked = set()
    for layer, rect in view.obstructions:
        if rect != outline:
            fail("obstruction on %s is %s, not the outline %s" % (layer, rect, outline))
        blocked.add(layer)
    used = {layer for layer in layout.wire_layers if metal_number(layer)}
    for layer in sorted(used - blocked, key=metal_number):
        fail("the layout routes on %s but the abstract does not block it" % layer)
    for layer in sorted({layer for layer in blocked if metal_number(layer)} - used, key=metal_number):
        fail("the abstract blocks %s, which the layout does not route on" % layer)
    if arguments.top_metal:
        for layer, _ in view.obstructions + [shape for shapes in view.pins.values() for shape in shapes]:
            if metal_number(layer) and metal_number(layer) > arguments.top_metal:
                fail("the abstract has %s above M%d" % (layer, arguments.top_metal))
                break
    note("obstructions on %s" % " ".join(sorted(blocked)))


# ECO revision's pins against the base revision's

def residual_order(bits, chains, reverse):
    names = []
    width = bits // chains
    order = range(chains - 1, -1, -1) if reverse else range(chains)
    for chain in order:
        names += ["fe_res_data[%d]" % (chain * width + bit) for bit in range(width)]
    return names + ["fe_res_valid"]


def check_eco_pins(arguments):
    base = Lef(arguments.base, 1000)
    eco = Lef(arguments.eco, 1000)
    shift = round(arguments.shift_um * 1000)
    print("views: ECO abstract %s against the base revision's %s" % (arguments.eco, arguments.base))
    if base.size != eco.size:
        fail("ECO size %s against base %s" % (eco.size, base.size))
    if sorted(base.obstructions) != sorted(eco.obstructions):
        fail("ECO obstructions differ from the base revision's")
    if set(base.pins) != set(eco.pins):
        fail("ECO pins %s differ from the base revision's" % sorted(set(base.pins) ^ set(eco.pins))[:10])
        return

    # Slot k of the base revision's group (bits ascending, valid last) takes the ECO revision's k-th pin in chain
    # order 3, 2, 1, 0, moved east by the shift.
    base_order = residual_order(arguments.bits, arguments.chains, False)
    eco_order = residual_order(arguments.bits, arguments.chains, True)
    base_x = [min(rect[0] for _, rect in base.pins[name]) for name in base_order]
    if base_x != sorted(base_x):
        fail("the base revision's residual pins are not in ascending bit order from west to east")
    wrong = 0
    for slot, name in enumerate(eco_order):
        wanted = sorted((layer, (rect[0] + shift, rect[1], rect[2] + shift, rect[3]))
                        for layer, rect in base.pins[base_order[slot]])
        if sorted(eco.pins[name]) != wanted:
            wrong += 1
            if wrong <= 10:
                fail("%s is at %s, wanted %s (slot %d, %s of the base revision moved %.3f um east)"
                     % (name, sorted(eco.pins[name])[:1], wanted[:1], slot, base_order[slot], arguments.shift_um))
    note("%d residual pins checked in chain order %s" % (len(eco_order), " ".join(
        str(chain) for chain in range(arguments.chains - 1, -1, -1))))

    # every other pin where the base revision has it
    others = 0
    for name in sorted(set(base.pins) - set(eco_order)):
        others += 1
        if sorted(base.pins[name]) != sorted(eco.pins[name]):
            fail("%s moved from %s to %s" % (name, sorted(base.pins[name])[:1], sorted(eco.pins[name])[:1]))
    note("%d other pins checked" % others)


# Liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def read_liberty(path):
    text = open(path).read()
    stream = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise SystemExit("check_views: %s: cannot read at offset %d" % (path, position))
            break
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if string is not None:
            stream.append(string)
        elif punct is not None:
            stream.append(punct)
        elif word is not None:
            stream.append(word)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = stream[index + 1]
        if following == ":":
            stack[-1].attrs[token] = stream[index + 2].strip('"')
            index += 4 if stream[index + 3] == ";" else 3
            continue
        if following != "(":
            raise SystemExit("check_views: %s: %r after %r" % (path, following, token))
        cursor = index + 2
        args = []
        while stream[cursor] != ")":
            if stream[cursor] != ",":
                args.append(stream[cursor].strip('"'))
            cursor += 1
        cursor += 1
        if cursor < len(stream) and stream[cursor] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            cursor += 1
        else:
            stack[-1].attrs.setdefault(token, args)
            if cursor < len(stream) and stream[cursor] == ";":
                cursor += 1
        index = cursor
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise SystemExit("check_views: %s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


def table_value(table, templates, first, second):
    def axis(number):
        key = "index_%d" % number
        source = table.attrs.get(key) or templates[table.args[0]].attrs.get(key)
        return [float(value) for value in source[0].split(",")] if source else None

    def locate(points, value):
        if len(points) == 1:
            return 0, 0, 0.0
        upper = max(1, min(bisect.bisect_left(points, value), len(points) - 1))
        return upper - 1, upper, (value - points[upper - 1]) / (points[upper] - points[upper - 1])

    rows = [[float(value) for value in row.split(",")] for row in table.attrs["values"]]
    index_1 = axis(1)
    if len(rows) == 1:
        low, high, weight = locate(index_1, first)
        return rows[0][low] + weight * (rows[0][high] - rows[0][low])
    low, high, weight = locate(index_1, first)
    left, right, share = locate(axis(2), second)
    near = rows[low][left] + share * (rows[low][right] - rows[low][left])
    far = rows[high][left] + share * (rows[high][right] - rows[high][left])
    return near + weight * (far - near)


def model_arcs(path, load):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise SystemExit("check_views: %s holds %d cells" % (path, len(cells)))

    def pins(group):
        for child in group.groups:
            if child.kind == "pin":
                yield child
            elif child.kind in ("bus", "bundle"):
                yield from pins(child)

    arcs = {}
    for pin in pins(cells[0]):
        for timing in [group for group in pin.groups if group.kind == "timing"]:
            kind = timing.attrs.get("timing_type")
            clock = timing.attrs.get("related_pin")
            tables = {group.kind: group for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                values = [table_value(tables[name], templates, 0.0, 0.0)
                          for name in ("rise_constraint", "fall_constraint") if name in tables]
                key = (pin.args[0], clock, kind.split("_")[0])
                arcs[key] = max(values)
            elif kind == "rising_edge":
                # A parent loads the arc with its own load plus the pin's capacitance, which stands for the block's
                # wire to the pin.
                total = load + float(pin.attrs.get("capacitance", 0.0))
                values = [table_value(tables[name], templates, 0.0, total)
                          for name in ("cell_rise", "cell_fall") if name in tables]
                early = "sdf_cond" in timing.attrs
                key = (pin.args[0], clock, "output_min" if early else "output_max")
                arcs[key] = min(values) if early else max(values)
            else:
                continue
            if not values:
                fail("%s: %s arc of %s has no table" % (path, kind, pin.args[0]))
    return cells[0].args[0], arcs


def read_measured(path):
    figures = {}
    count = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 2 and words[0] == "measured":
                count = int(words[1])
            elif len(words) == 4:
                figures[(words[0], words[1], words[2])] = float(words[3])
            else:
                raise SystemExit("check_views: %s: cannot read %r" % (path, line.rstrip()))
    if count is None or count != len(figures):
        raise SystemExit("check_views: %s ends early (%s figures counted, %d read)" % (path, count, len(figures)))
    return figures


def check_timing(arguments):
    cell, arcs = model_arcs(arguments.lib, arguments.load)
    measured = read_measured(arguments.measured)
    print("views: timing model %s (%s) against %s" % (arguments.lib, cell, arguments.measured))

    def selected(port):
        return not arguments.ports or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ports)

    keys = sorted(key for key in set(arcs) | set(measured) if selected(key[0]))
    if not keys:
        fail("no arc to compare for ports %s" % " ".join(arguments.ports))
        return
    worst = {}
    off = 0
    for key in keys:
        if key not in arcs:
            fail("%s %s %s is timed in the layout (%.2f ps) but the model has no arc" % (key + (measured[key],)))
            off += 1
            continue
        if key not in measured:
            fail("the model's %s %s %s arc (%.2f ps) has no path in the layout" % (key + (arcs[key],)))
            off += 1
            continue
        difference = arcs[key] - measured[key]
        kind = key[2]
        tolerance = arguments.check_tolerance if kind in ("setup", "hold") else arguments.delay_tolerance
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key[0], key[1])
        if abs(difference) > tolerance:
            off += 1
            if off <= 12:
                fail("%s %s %s: model %.2f ps, layout %.2f ps, off by %+.2f (tolerance %.2f)"
                     % (key[0], key[1], kind, arcs[key], measured[key], difference, tolerance))
    if off > 12:
        fail("%d arcs off in all" % off)
    for kind in sorted(worst):
        difference, port, clock = worst[kind]
        note("%-10s worst %+.2f ps at %s (%s)" % (kind, difference, port, clock))
    note("%d arcs compared" % len(keys))


# GDS

def check_gds(arguments):
    try:
        import klayout.db as db
    except ImportError:
        raise SystemExit("check_views: the klayout module is missing, so the GDS cannot be checked")
    layout = Def(arguments.def_file)
    stream = db.Layout()
    stream.read(arguments.gds)
    print("views: GDS %s against %s" % (arguments.gds, arguments.def_file))

    # top cell and size
    tops = stream.top_cells()
    if len(tops) != 1:
        fail("GDS has %d top cells: %s" % (len(tops), " ".join(cell.name for cell in tops[:5])))
        return
    top = tops[0]
    if top.name != layout.design:
        fail("GDS top cell is %s, the layout is %s" % (top.name, layout.design))
    box = top.dbbox()
    die = tuple(value / layout.units for value in layout.die)
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > 1e-6 for a, b in zip(found, die)):
        fail("GDS extent %s against die %s (um)" % (found, die))
    else:
        note("top cell %s, %.3f x %.3f um" % (top.name, box.width(), box.height()))

    # one label for each pin, inside one of its shapes
    labels = {}
    for index in stream.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.dtext.trans.disp
            labels.setdefault(shape.text_string, []).append((position.x, position.y))
    for name in sorted(set(layout.pins) - set(labels))[:10]:
        fail("pin %s has no label in the GDS" % name)
    for name in sorted(set(labels) - set(layout.pins))[:10]:
        fail("label %s names no pin of the layout" % name)
    misplaced = 0
    scale = float(layout.units)
    for name in sorted(set(layout.pins) & set(labels)):
        rects = [tuple(value / scale for value in rect) for _, rect in layout.pins[name]]
        for x, y in labels[name]:
            if not any(r[0] - 1e-6 <= x <= r[2] + 1e-6 and r[1] - 1e-6 <= y <= r[3] + 1e-6 for r in rects):
                misplaced += 1
                if misplaced <= 10:
                    fail("label %s at (%.3f, %.3f) is outside its pin" % (name, x, y))
    note("%d labels checked against %d pins" % (sum(len(spots) for spots in labels.values()), len(layout.pins)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="an abstract against its layout's DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top-metal", type=int, help="highest metal the level may use")
    lef.set_defaults(run=check_lef)

    eco = commands.add_parser("eco-pins", help="the ECO revision's abstract against the base revision's")
    eco.add_argument("--base", required=True)
    eco.add_argument("--eco", required=True)
    eco.add_argument("--shift-um", type=float, default=80.0)
    eco.add_argument("--bits", type=int, default=128)
    eco.add_argument("--chains", type=int, default=4)
    eco.set_defaults(run=check_eco_pins)

    timing = commands.add_parser("timing", help="a timing model against the layout's own timing")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--measured", required=True)
    timing.add_argument("--ports", nargs="*", default=[])
    timing.add_argument("--load", type=float, default=5.0, help="output load of the measurement, fF")
    timing.add_argument("--check-tolerance", type=float, default=0.5, help="setup and hold, ps")
    timing.add_argument("--delay-tolerance", type=float, default=2.5, help="clock to output, ps")
    timing.set_defaults(run=check_timing)

    gds = commands.add_parser("gds", help="a GDS against its layout's DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.set_defaults(run=check_gds)

    arguments = parser.parse_args()
    arguments.run(arguments)
    if FAILURES:
        print("check_views: %d failed" % len(FAILURES))
        sys.exit(1)
    print("check_views: passed")


if __name__ == "__main__":
    main()
