#!/usr/bin/env python3
# GDS layer comparison

import argparse
import os
import sys

import klayout.db as db

LAYER_MAP = os.path.join("asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
TILE_UM = 100.0


def fail(message):
    print("gds_layers: " + message, file=sys.stderr)
    sys.exit(2)


def read_layer_map(path):
    """Return (name, purpose, layer, datatype) rows in the kit's order."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                fail("%s line %d: expected NAME PURPOSE LAYER DATATYPE, read '%s'" % (path, number, text))
            rows.append((words[0], words[1], int(words[2]), int(words[3])))
    if not rows:
        fail("%s holds no layer" % path)
    return rows


def is_interconnect(name):
    return name[0] in "MV" and name[1:].isdigit()


def ordered_layers(rows):
    """Drawn layers with the front end first and the interconnect from V0 up, then pins, labels and the rest."""
    names = {}
    front = []
    stack = []
    other = []
    apart = []
    for name, purpose, layer, datatype in rows:
        key = (layer, datatype)
        if key in names:
            continue
        if purpose == "drawing":
            label = name
            if is_interconnect(name):
                stack.append(key)
            elif name in ("BOUNDARY", "TEXT"):
                other.append(key)
            else:
                front.append(key)
        else:
            label = "%s.%s" % (name, purpose)
            apart.append(key)
        names[key] = label
    return names, [("front end", front), ("interconnect", stack), ("other drawn", other), ("pins and labels", apart)]


def read_layout(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells, expected one" % (path, len(tops)))
    return layout, tops[0]


def layer_index(layout, key):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == key:
            return index
    return None


def texts(layout, top, index):
    found = set()
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_area(first, second, key, threads):
    """Area in um2 of the XOR of the merged, flattened shapes of one layer, the counts of shapes and texts, and
    the texts that one file holds and the other lacks."""
    regions = []
    counts = []
    labels = []
    for layout, top in (first, second):
        index = layer_index(layout, key)
        if index is None:
            regions.append(db.Region())
            counts.append(0)
            labels.append(set())
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        regions.append(region)
        labels.append(texts(layout, top, index))
        counts.append(region.count() + len(labels[-1]))
    if first[0].dbu != second[0].dbu:
        fail("database units differ: %g and %g" % (first[0].dbu, second[0].dbu))

    # Tile the XOR, because a flattened front end of the whole top holds millions of shapes.
    result = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = first[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    processor.input("a", regions[0])
    processor.input("b", regions[1])
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute("xor of layer %d/%d" % key)
    area = result.merged().area() * first[0].dbu * first[0].dbu
    return area, counts, len(labels[0] ^ labels[1])


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell layer by layer.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--report", required=True, help="file that gets the table")
    parser.add_argument("--layer-map", help="the kit's layer map (default: under PDK_ROOT)")
    parser.add_argument("--frozen", nargs="*", default=[], help="layer names that must not differ")
    parser.add_argument("--layers", nargs="*", help="compare only these layer names")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    map_path = arguments.layer_map
    if map_path is None:
        if "PDK_ROOT" not in os.environ:
            fail("PDK_ROOT is not set and no --layer-map was given")
        map_path = os.path.join(os.environ["PDK_ROOT"], LAYER_MAP)
    if not os.path.isfile(map_path):
        fail("no layer map %s" % map_path)
    names, groups = ordered_layers(read_layer_map(map_path))
    unknown = [name for name in arguments.frozen + (arguments.layers or []) if name not in names.values()]
    if unknown:
        fail("layers not in the layer map: %s" % " ".join(unknown))
    if arguments.layers is not None:
        missing = [name for name in arguments.frozen if name not in arguments.layers]
        if missing:
            fail("frozen layers left out of --layers: %s" % " ".join(missing))
        groups = [(title, [key for key in keys if names[key] in arguments.layers]) for title, keys in groups]

    # read both layouts
    print("gds_layers: reading %s" % arguments.first, flush=True)
    first = read_layout(arguments.first)
    print("gds_layers: reading %s" % arguments.second, flush=True)
    second = read_layout(arguments.second)
    if first[1].name != second[1].name:
        fail("top cells differ: %s and %s" % (first[1].name, second[1].name))

    # Compare the layers that the kit names, then any other layer that either file holds.
    present = set()
    for layout, _ in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present.add((info.layer, info.datatype))
    if arguments.layers is None:
        groups.append(("not in the kit's layer map", sorted(present - set(names))))

    lines = ["%s and %s, top cell %s, flattened, XOR with no tolerance" % (arguments.first, arguments.second, first[1].name),
             "%-18s %-9s %-9s %10s %10s %14s %8s" % ("layer", "gds", "result", "shapes_1", "shapes_2", "xor_um2", "texts")]
    differing = []
    for title, keys in groups:
        rows = []
        for key in keys:
            if key not in present:
                continue
            name = names.get(key, "unnamed")
            print("gds_layers: comparing %s %d/%d" % (name, key[0], key[1]), flush=True)
            try:
                area, counts, text_changes = xor_area(first, second, key, arguments.threads)
            except RuntimeError as error:
                fail("cannot compare layer %d/%d: %s" % (key[0], key[1], error))
            changed = area > 0.0 or text_changes > 0
            if changed:
                differing.append(name)
            rows.append("%-18s %-9s %-9s %10d %10d %14.6f %8d" % (name, "%d/%d" % key, "differs" if changed else "same",
                                                              counts[0], counts[1], area, text_changes))
        if rows:
            lines.append("")
            lines.append(title)
            lines.extend(rows)
    lines.append("")
    lines.append("layers that differ: %s" % (" ".join(differing) if differing else "none"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.report, "w") as handle:
        handle.write(text)

    broken = [name for name in arguments.frozen if name in differing]
    if broken:
        print("gds_layers: frozen layers differ: %s" % " ".join(broken), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
