#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

# bank contents, one cell of each kind
KINDS = {
    "inv": "INVx2_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "mux2": "AO22x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)")
REGISTER_MASTERS = ("SDFH", "DFF", "ASYNC_DFF", "DHL", "DLL")
TAP_MASTERS = ("TAPCELL",)

# metal revision bits of the top
METAL_LEVEL = "griffin_ec"
METAL_BITS = 8
METAL_CELL = "u_regs.g_metal[{bit}].u_bit.u_{side}"
METAL_MASTERS = {"low": "TIELOx1_", "high": "TIEHIx1_"}
# The two ties of a bit must stand side by side, so that a metal change moves one pin between neighbouring nets.
# 2 um centre to centre (Manhattan) allows a few sites and one row between them.
MAX_PAIR_DISTANCE = 2.0

POWER_UNITS = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}

lines = []
failures = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def fail(reason):
    say(f"spare_report: FAIL {reason}")
    failures.append(reason)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def read_lefs(paths):
    """{macro: (class, width, height)} and {site: (width, height)}"""
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = [words[1], "", 0.0, 0.0]
                pin = None
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = [words[1], 0.0, 0.0]
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro[0]:
                    macros[macro[0]] = (macro[1], macro[2], macro[3])
                    macro = None
                elif site is not None and words[1] == site[0]:
                    sites[site[0]] = (site[1], site[2])
                    site = None
            elif pin is not None:
                continue
            elif words[0] == "CLASS" and macro is not None and not macro[1]:
                macro[1] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                target = macro if macro is not None else site
                if target is not None:
                    target[-2], target[-1] = float(words[1]), float(words[3])
    return macros, sites


def cell_block(text, start):
    """Text of the group whose opening brace ends at start"""
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            return None
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return text[start:index - 1]


def read_leakage(paths, cells):
    """{cell: leakage in uW} for the cells asked for"""
    leakage = {}
    for path in paths:
        text = read_text(path)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*(\w+)\s*\"?", text)
        if not unit or unit[2] not in POWER_UNITS:
            fail(f"{path} gives no leakage_power_unit that the report knows")
            continue
        scale = float(unit[1]) * POWER_UNITS[unit[2]]
        headers = {found[1]: found.end() for found in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)}
        for cell in sorted(cells - leakage.keys()):
            if cell not in headers:
                continue
            block = cell_block(text, headers[cell])
            if block is None:
                fail(f"{path}: cell {cell} has no end")
                continue

            # The kit's cells carry no cell_leakage_power. Their leakage_power group without a when condition holds
            # the mean over the input states, which stands in for it.
            total = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", block, re.M)
            if total:
                leakage[cell] = float(total[1]) * scale
                continue
            values = []
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", block):
                if re.search(r"\bwhen\s*:", group):
                    continue
                value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
                if value:
                    values.append(float(value[1]))
            if values:
                leakage[cell] = sum(values) * scale
    return leakage


def read_def(path):
    """units, rows and components {name: (master, x, y, orient)} of a DEF"""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
        return None
    rows = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text, re.M):
        rows.append((row[2], int(row[3]), int(row[4]), int(row[6] or 1), int(row[7] or 1),
                     int(row[8] or 0), int(row[9] or 0)))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
        return None

    # parse each statement, which ends at its semicolon
    components = {}
    count = 0
    first_line = text.count("\n", 0, section.start(2)) + 1
    statement = ""
    statement_line = first_line
    for number, line in enumerate(section[2].splitlines(), first_line):
        if not statement:
            statement_line = number
        statement = f"{statement} {line.strip()}".strip()
        if not statement or not statement.endswith(";"):
            continue
        count += 1
        found = re.fullmatch(r"-\s+(\S+)\s+(\S+)(.*);", statement)
        place = found and re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", found[3])
        if found and re.search(r"\+\s*UNPLACED\b", found[3]):
            fail(f"{path} line {statement_line}: component {found[1]} is not placed")
        elif not place or place[3] not in ORIENTS:
            fail(f"{path} line {statement_line}: unparsed COMPONENTS line: {statement[:120]}")
        else:
            name = found[1].replace("\\", "")
            if name in components:
                fail(f"{path} line {statement_line}: component {name} is named twice")
            components[name] = (found[2], int(place[1]), int(place[2]), place[3])
        statement = ""
    if statement:
        count += 1
        fail(f"{path} line {statement_line}: unparsed COMPONENTS line: {statement[:120]}")
    if count != int(section[1]):
        fail(f"{path}: {count} components, the header gives {section[1]}")
    return int(units[1]), rows, components


def box(component, macros, units):
    """(x0, y0, x1, y1) in um of a placed component"""
    master, x, y, orient = component
    width, height = macros[master][1:]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def centre(area):
    return (area[0] + area[2]) / 2, (area[1] + area[3]) / 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def measure(label, registers, bank_centres, bound):
    """Report the distance from each register to its nearest bank centre against a bound"""
    say(f"{label:24s} {len(registers)}")
    if not registers:
        fail(f"no {label} to measure")
        return
    if not bank_centres:
        fail(f"{label}: no banks to measure the distance to")
        return
    nearest = {name: min(distance(point, bank) for bank in bank_centres) for name, point in registers.items()}
    farthest = max(nearest, key=nearest.get)
    mean = sum(nearest.values()) / len(nearest)
    beyond = sorted((name for name, value in nearest.items() if value > bound), key=nearest.get, reverse=True)
    say(f"{'  largest distance':24s} {nearest[farthest]:.2f} um ({farthest}), bound {bound:g} um")
    say(f"{'  mean distance':24s} {mean:.2f} um")
    if beyond:
        shown = ", ".join(f"{name} {nearest[name]:.2f} um" for name in beyond[:5])
        fail(f"{label} beyond {bound:g} um of a bank centre: {len(beyond)} ({shown})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name (griffin_ec adds the metal revision bits)")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology, cell and macro LEFs")
    parser.add_argument("--lib", nargs="+", action="extend", required=True,
                        help="typical cell Liberty files, gzip allowed")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="largest distance in um from a register centre to the nearest bank centre")
    parser.add_argument("--dense", nargs="+", action="extend", required=True,
                        help="instance name patterns of the registers held to --max-distance-dense")
    parser.add_argument("--max-distance-dense", type=float, required=True,
                        help="largest distance in um for the registers that --dense matches")
    parser.add_argument("--out", help="report file")
    options = parser.parse_args()
    status = report(options)
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text("\n".join(lines) + "\n")
    return status


def report(options):
    say(f"spare_report: {options.level}, {options.def_path}")

    # read the inputs
    for path in [options.def_path] + options.lef + options.lib:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    if failures:
        return finish()
    try:
        say(f"spare_report: reading {len(options.lef)} LEF files")
        macros, sites = read_lefs(options.lef)
        say(f"spare_report: reading {options.def_path}")
        layout = read_def(options.def_path)
    except (OSError, EOFError, ValueError) as error:
        fail(f"unreadable input: {error}")
        return finish()
    if layout is None:
        return finish()
    units, rows, components = layout
    unknown = sorted({master for master, *_ in components.values() if master not in macros})
    if unknown:
        fail(f"{len(unknown)} cell masters that no LEF gives: {', '.join(unknown[:8])}")
        return finish()

    # sort the instances
    spares = {}
    spare_masters = set()
    registers = {}
    block_area = cell_area = spare_area = 0.0
    logic = taps = 0
    for name, component in components.items():
        master = component[0]
        cell_class, width, height = macros[master]
        area = width * height
        if cell_class.startswith("BLOCK"):
            block_area += area
            continue
        if cell_class == "CORE SPACER":
            continue
        cell_area += area
        if master.startswith(TAP_MASTERS):
            taps += 1
            continue
        logic += 1
        if name.startswith("spare_"):
            found = SPARE_NAME.fullmatch(name)
            if not found or found[2] not in KINDS:
                fail(f"spare {name} is not named spare_NNN_KIND with a known kind")
                continue
            spares[name] = (found[1], found[2], component)
            spare_masters.add(master)
            spare_area += area
        elif master.startswith(REGISTER_MASTERS):
            registers[name] = centre(box(component, macros, units))

    # read the leakage of the spare cells
    try:
        say(f"spare_report: reading {len(options.lib)} Liberty files")
        leakage = read_leakage(options.lib, spare_masters)
    except (OSError, EOFError) as error:
        fail(f"unreadable Liberty file: {error}")
        leakage = {}
    missing = sorted(spare_masters - leakage.keys())
    if missing:
        fail(f"no leakage in the Liberty files for {', '.join(missing)}")

    # count the spares by kind
    say()
    say(f"{'kind':10s} {'cell':22s} {'count':>6s}")
    for kind, cell in KINDS.items():
        count = sum(1 for _, spare_kind, _ in spares.values() if spare_kind == kind)
        say(f"{kind:10s} {cell:22s} {count:6d}")
    for name, (_, kind, component) in sorted(spares.items()):
        if component[0] != KINDS[kind]:
            fail(f"spare {name} is a {component[0]}, not a {KINDS[kind]}")

    # locate each bank
    banks = {}
    for name, (index, kind, component) in spares.items():
        banks.setdefault(index, []).append((kind, box(component, macros, units)))
    bank_centres = []
    say()
    say(f"{'bank':6s} {'cells':>5s} {'centre x':>10s} {'centre y':>10s}  complete")
    for index, cells in sorted(banks.items()):
        kinds = [kind for kind, _ in cells]
        outline = (min(area[0] for _, area in cells), min(area[1] for _, area in cells),
                   max(area[2] for _, area in cells), max(area[3] for _, area in cells))
        bank_centre = centre(outline)
        bank_centres.append(bank_centre)
        absent = [kind for kind in KINDS if kind not in kinds]
        say(f"{index:6s} {len(cells):5d} {bank_centre[0]:10.2f} {bank_centre[1]:10.2f}  {'no' if absent else 'yes'}")
        if absent:
            fail(f"bank {index} lacks {', '.join(absent)}")
    complete_banks = sum(1 for cells in banks.values() if len(cells) == len(KINDS))
    say()
    say(f"{'banks':24s} {len(banks)} ({complete_banks} complete)")
    if not banks:
        fail("no banks: the layout holds no spare_NNN_KIND cells")

    # total the spares
    spare_leakage = sum(leakage.get(component[0], 0.0) for _, _, component in spares.values())
    say(f"{'spare cells':24s} {len(spares)}")
    say(f"{'spare area':24s} {spare_area:.2f} um2")
    say(f"{'spare leakage (TT)':24s} {spare_leakage:.4f} uW")

    # measure the distance to the nearest bank
    say()
    measure("registers", registers, bank_centres, options.max_distance)
    dense = {}
    for pattern in options.dense:
        matched = {name: point for name, point in registers.items() if fnmatch.fnmatchcase(name, pattern)}
        say(f"{'  pattern ' + pattern:24s} matches {len(matched)}")
        if not matched:
            fail(f"the dense pattern {pattern} matches no register")
        dense.update(matched)
    measure("dense registers", dense, bank_centres, options.max_distance_dense)

    # count cells and measure utilization
    placed = logic + taps
    say()
    say(f"{'logic cells':24s} {logic} (spares {100.0 * len(spares) / max(logic, 1):.2f}%)")
    say(f"{'placed cells with taps':24s} {placed} (spares {100.0 * len(spares) / max(placed, 1):.2f}%)")
    core = core_area(rows, sites, units)
    if core is None:
        fail("the DEF has no ROW whose site a LEF gives, so the core area is unknown")
    elif core - block_area <= 0:
        fail(f"the core area {core:.1f} um2 is not larger than the macro area {block_area:.1f} um2")
    else:
        free = core - block_area
        say(f"{'core area':24s} {core:.1f} um2, macros {block_area:.1f} um2")
        say(f"{'utilization':24s} {100.0 * cell_area / free:.2f}% with spares, "
            f"{100.0 * (cell_area - spare_area) / free:.2f}% without")

    # check the metal revision bits
    if options.level == METAL_LEVEL:
        metal_pairs(components, macros, units)
    return finish()


def core_area(rows, sites, units):
    """Area in um2 of the bounding box of the rows"""
    corners = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            continue
        width, height = sites[site]
        span_x = (count_x - 1) * step_x / units + width
        span_y = (count_y - 1) * step_y / units + height
        corners.append((x / units, y / units, x / units + span_x, y / units + span_y))
    if not corners:
        return None
    return ((max(corner[2] for corner in corners) - min(corner[0] for corner in corners))
            * (max(corner[3] for corner in corners) - min(corner[1] for corner in corners)))


def metal_pairs(components, macros, units):
    """Report each metal revision bit's two ties and their distance"""
    say()
    say(f"{'bit':4s} {'low':24s} {'high':24s} {'distance':>9s}")
    problems = []
    for bit in range(METAL_BITS):
        names = {side: METAL_CELL.format(bit=bit, side=side) for side in METAL_MASTERS}
        cells = {side: components.get(name) for side, name in names.items()}
        row = f"{bit:<4d} {(cells['low'] or ['missing'])[0]:24s} {(cells['high'] or ['missing'])[0]:24s}"
        absent = [names[side] for side, cell in cells.items() if cell is None]
        wrong = [f"{names[side]} is a {cell[0]}, not a {prefix}*" for side, prefix in METAL_MASTERS.items()
                 if (cell := cells[side]) is not None and not cell[0].startswith(prefix)]
        if absent:
            problems.append(f"metal revision bit {bit} lacks {' and '.join(absent)}")
        elif wrong:
            problems.append(f"metal revision bit {bit}: {', '.join(wrong)}")
        else:
            gap = distance(centre(box(cells["low"], macros, units)), centre(box(cells["high"], macros, units)))
            row += f" {gap:6.2f} um"
            if gap > MAX_PAIR_DISTANCE:
                problems.append(f"metal revision bit {bit}: its ties are {gap:.2f} um apart, "
                                f"more than {MAX_PAIR_DISTANCE:g} um")
        say(row)
    for problem in problems:
        fail(problem)


def finish():
    say()
    if failures:
        say(f"spare_report: FAIL, {len(failures)} failed")
        return 1
    say("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
