#!/usr/bin/env python3
"""Metal revision swap on the routed top"""

import argparse
import importlib.util
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "griffin_ec"
PARTITIONS = ("ec_lane", "ec_estimator")
BASE_REVISION = 0x0000_1500
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "module", "endmodule"}
TOKEN = re.compile(r"(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|(?P<space>\s+)|(?P<other>.)", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class CheckError(Exception):
    pass


def say(text):
    print(f"revision: {text}", flush=True)


def load_scan_script():
    """Load the scan shift script, whose cell models this test shares."""
    spec = importlib.util.spec_from_file_location("scan_run", ROOT / "tests/scan/run.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Netlist:
    """Instances, pin connections and net references of one module of a structural netlist."""

    def __init__(self, path, module):
        try:
            self.text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"could not read the netlist: {error}")
        self.path = path
        self.tokens = self.tokenize()
        self.instances = {}
        self.ports = set()
        self.declared = set()
        self.assigns = []
        self.parse(module)

    def tokenize(self):
        # Blank the comments in place, so that token offsets stay those of the file.
        text = COMMENT.sub(lambda match: " " * len(match.group(0)), self.text)
        tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind != "space":
                value = match.group(0)
                if kind == "escaped":
                    value, kind = value[1:], "name"
                tokens.append((kind, value, match.start(), match.end()))
        return tokens

    def parse(self, module):
        tokens = self.tokens
        start = next((index for index in range(len(tokens) - 1)
                      if tokens[index][1] == "module" and tokens[index + 1][1] == module), None)
        if start is None:
            raise CheckError(f"{self.path} holds no module {module}")
        index = start
        while tokens[index][1] != ";":
            index += 1
        self.body_start = tokens[index][3]
        index += 1
        while index < len(tokens) and tokens[index][1] != "endmodule":
            end = index
            while end < len(tokens) and tokens[end][1] != ";":
                end += 1
            if end == len(tokens):
                raise CheckError(f"{self.path}: module {module} does not end")
            self.statement(tokens[index:end])
            index = end + 1
        if index == len(tokens):
            raise CheckError(f"{self.path}: no endmodule after module {module}")

    def statement(self, tokens):
        if not tokens:
            return
        first = tokens[0][1]
        if first in KEYWORDS - {"assign"} and any(token[1] == "=" for token in tokens):
            raise CheckError(f"{self.path}: a declaration at offset {tokens[0][2]} assigns a value, which is not read")
        if first in ("input", "output", "inout"):
            self.ports.update(value for kind, value, *_ in tokens[1:] if kind == "name")
            self.declared.update(value for kind, value, *_ in tokens[1:] if kind == "name")
        elif first in KEYWORDS - {"assign"}:
            self.declared.update(value for kind, value, *_ in tokens[1:] if kind == "name")
        elif first == "assign":
            self.assigns.append(references(tokens[1:]))
        elif tokens[0][0] == "name" and len(tokens) > 2 and tokens[1][0] == "name":
            self.instance(tokens)
        else:
            raise CheckError(f"{self.path}: cannot read the statement at offset {tokens[0][2]}")

    def instance(self, tokens):
        cell, name = tokens[0][1], tokens[1][1]
        if tokens[2][1] != "(" or tokens[-1][1] != ")":
            raise CheckError(f"{self.path}: cannot read the pins of instance {name}")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index][1] == ",":
                index += 1
                continue
            if tokens[index][1] != "." or tokens[index + 2][1] != "(":
                raise CheckError(f"{self.path}: instance {name} has a connection by order, which is not read")
            pin = tokens[index + 1][1]
            depth = 0
            close = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[close][1], 0)
                if depth == 0:
                    break
                close += 1
            pins[pin] = {"references": references(tokens[index + 3:close]),
                         "open": tokens[index + 2][3], "close": tokens[close][2]}
            index = close + 1
        self.instances[name] = {"cell": cell, "pins": pins, "open": tokens[2][3], "close": tokens[-1][2]}

    def readers(self, net):
        """Return (instance, pin, reference) for every place that names net, and the assigns that name it."""
        found = []
        for name, instance in self.instances.items():
            for pin, connection in instance["pins"].items():
                for reference in connection["references"]:
                    if touches(reference, net):
                        found.append((name, pin, reference))
        assigns = sum(1 for names in self.assigns for reference in names if touches(reference, net))
        return found, assigns


def references(tokens):
    """Return the net references of a connection: (name, bit or None, start, end, whole)."""
    found = []
    index = 0
    while index < len(tokens):
        kind, value, start, end = tokens[index]
        if kind == "name":
            bit = None
            whole = True
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                close = index + 1
                while tokens[close][1] != "]":
                    close += 1
                select = [token[1] for token in tokens[index + 2:close]]
                if len(select) == 1 and select[0].isdigit():
                    bit = int(select[0])
                    whole = False
                end = tokens[close][3]
                index = close
            found.append((value, bit, start, end, whole))
        index += 1
    return found


def touches(reference, net):
    """True when a reference names net, a bus bit included, or a whole bus or part select that may hold it."""
    name, bit, *_ , whole = reference
    if name != net[0]:
        return False
    return net[1] is None or bit is None or whole or bit == net[1]


def pin_net(netlist, instance, pin):
    """Return the one net on a pin, None for an empty or missing pin."""
    connection = netlist.instances[instance]["pins"].get(pin)
    if connection is None or not connection["references"]:
        return None
    names = connection["references"]
    if len(names) != 1:
        raise CheckError(f"{instance}.{pin} is not connected to one net")
    return names[0][0], names[0][1]


def pins(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def net_text(net):
    return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def cell_pins(models):
    """Return {cell: {pin: direction}} of the cell models."""
    pins = {}
    cell = None
    for line in Path(models).read_text().splitlines():
        header = re.match(r"module\s+(\w+)", line)
        if header:
            cell = header.group(1)
            pins[cell] = {}
        declaration = re.match(r"\s*(input|output|inout)\s+(\w+)\s*;", line)
        if cell and declaration:
            pins[cell][declaration.group(2)] = declaration.group(1)
    return pins


def swap_tie(netlist, bit, directions, target):
    """Write a copy of the netlist with the reader of the bit's TIELO moved to its TIEHI."""
    low = f"u_regs.g_metal[{bit}].u_bit.u_low"
    high = f"u_regs.g_metal[{bit}].u_bit.u_high"
    problems = []
    for name, cell in ((low, "TIELO"), (high, "TIEHI")):
        if name not in netlist.instances:
            problems.append(f"the netlist has no instance {name}")
        elif not netlist.instances[name]["cell"].startswith(cell):
            problems.append(f"{name} is a {netlist.instances[name]['cell']}, not a {cell} cell")
    if problems:
        raise CheckError("; ".join(problems))

    # find the reader of the TIELO
    low_net = pin_net(netlist, low, "L")
    if low_net is None:
        raise CheckError(f"{low}.L has no net")
    readers, low_assigns = netlist.readers(low_net)
    readers = [reader for reader in readers if reader[:2] != (low, "L")]
    say(f"{low}.L drives net {net_text(low_net)}, read by {pins(len(readers))}: "
        + (", ".join(f"{name}.{pin}" for name, pin, _ in readers) or "none"))
    if not readers:
        problems.append(f"the TIELO net {net_text(low_net)} is read by no pin")
    if low_assigns:
        problems.append(f"the TIELO net {net_text(low_net)} is named in {low_assigns} assign statements")
    if low_net[0] in netlist.ports:
        problems.append(f"the TIELO net {net_text(low_net)} is a port")
    for name, pin, reference in readers:
        cell = netlist.instances[name]["cell"]
        direction = directions.get(cell, {}).get(pin)
        if direction != "input":
            problems.append(f"{name}.{pin} ({cell}) is not an input pin of a modelled cell")
        if reference[4] and low_net[1] is not None:
            problems.append(f"{name}.{pin} takes the whole bus {low_net[0]}")

    # check that the TIEHI drives nothing yet
    high_net = pin_net(netlist, high, "H")
    if high_net is None:
        say(f"{high}.H has no net")
    else:
        high_readers, high_assigns = netlist.readers(high_net)
        high_readers = [reader for reader in high_readers if reader[:2] != (high, "H")]
        say(f"{high}.H drives net {net_text(high_net)}, read by {pins(len(high_readers))}")
        if high_readers or high_assigns or high_net[0] in netlist.ports:
            loads = ", ".join(f"{name}.{pin}" for name, pin, _ in high_readers) or "a port or assign"
            problems.append(f"the TIEHI already has a load on net {net_text(high_net)} ({loads})")
    if problems:
        raise CheckError("; ".join(problems))

    # Edit the text from its end backwards, so that earlier offsets stay valid.
    edits = []
    if high_net is None:
        new_name = f"revision_bit{bit}_high"
        while new_name in netlist.declared or any(new_name == token[1] for token in netlist.tokens):
            new_name += "_net"
        high_net = (new_name, None)
        connection = netlist.instances[high]["pins"].get("H")
        if connection is None:
            instance = netlist.instances[high]
            separator = ", " if instance["pins"] else ""
            edits.append((instance["open"], instance["open"], f".H({new_name}){separator}"))
        else:
            edits.append((connection["open"], connection["close"], new_name))
        edits.append((netlist.body_start, netlist.body_start, f"\n  wire {new_name};"))
        say(f"named the TIEHI's output {new_name} in the copy")
    replacement = verilog_name(high_net[0]) + ("" if high_net[1] is None else f"[{high_net[1]}]")
    for _, _, reference in readers:
        edits.append((reference[2], reference[3], replacement))
    text = netlist.text
    for start, end, insert in sorted(edits, reverse=True):
        text = text[:start] + insert + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    moved = ", ".join(f"{name}.{pin}" for name, pin, _ in readers)
    say(f"moved {moved} from {net_text(low_net)} to {net_text(high_net)} in {target}")

    # read the copy back
    copy = Netlist(target, TOP)
    for name, pin, _ in readers:
        if pin_net(copy, name, pin) != high_net or pin_net(copy, high, "H") != high_net:
            raise CheckError(f"the copy does not connect {name}.{pin} to {high}.H")
    left, _ = copy.readers(low_net)
    if [reader for reader in left if reader[:2] != (low, "L")]:
        raise CheckError(f"the copy still reads the TIELO net {net_text(low_net)}")
    changed = [(name, pin) for name, instance in copy.instances.items() for pin, connection in instance["pins"].items()
               if [reference[:2] for reference in connection["references"]]
               != [reference[:2] for reference in
                   netlist.instances.get(name, {"pins": {}})["pins"].get(pin, {}).get("references", [])]]
    expected = {(name, pin) for name, pin, _ in readers} | ({(high, "H")} if pin_net(netlist, high, "H") is None else set())
    if set(changed) != expected or len(copy.instances) != len(netlist.instances):
        raise CheckError(f"the copy differs from the netlist at {len(changed)} pins: {changed[:4]}")
    return [(name, pin) for name, pin, _ in readers]


def simulate(name, folder, sources, expected, options):
    """Run the testbench on one set of netlists and return (passed, value, problem)."""
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    files.write_text("".join(f"{source}\n" for source in sources))
    log = folder / "run.log"
    say(f"{name}: simulating, expecting {expected:08x}, log in {log}")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run([str(ROOT / "tools/run_revision.sh"), str(files), f"{expected:08x}", str(options.seed)],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return False, None, f"the simulation timed out after {options.timeout} s"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("revision: ") or "BENCH FAIL" in line:
            print(f"revision: {name}: {line.removeprefix('revision: ')}", flush=True)
    say(f"{name}: simulator exit {status} after {time.time() - start:.1f} s")
    values = [match.group(1) for line in lines
              for match in [re.fullmatch(r"revision: REVISION reads (\S+), expected \S+", line.strip())] if match]
    summary = [line.strip() for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    if len(values) != 1:
        return False, None, f"the simulation printed {len(values)} read values (exit {status}), see {log}"
    value = values[0]
    if not re.fullmatch(r"[0-9a-f]{8}", value):
        return False, value, f"REVISION reads {value}, which is not a known value"
    if int(value, 16) != expected:
        return False, value, f"REVISION reads {value}, expected {expected:08x}"
    if status != 0 or summary != ["1 passed, 0 failed"]:
        return False, value, f"the simulation ended with exit {status} and summary {summary}, see {log}"
    return True, value, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layouts", default=str(ROOT / "build"), help="folder holding LEVEL/NETLIST of every level")
    parser.add_argument("--netlist", default="final.v", help="file name of each level's netlist")
    parser.add_argument("--build", default=str(ROOT / "build/checks/revision"), help="work folder")
    parser.add_argument("--bit", type=int, default=0, choices=range(8), help="metal revision bit to move")
    parser.add_argument("--skip-swap", action="store_true",
                        help="simulate the unchanged netlist in place of the swapped copy, which must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each simulation")
    options = parser.parse_args()

    started = time.time()
    layouts = Path(options.layouts)
    build = Path(options.build).resolve()
    top = layouts / TOP / options.netlist
    partitions = [layouts / partition / options.netlist for partition in PARTITIONS]
    swapped = build / "swapped" / f"{TOP}.v"
    runs = [("unchanged", BASE_REVISION), ("swapped", BASE_REVISION | (1 << options.bit))]
    results = []
    problems = []

    try:
        # read the top and the cell models
        say(f"reading {top}")
        netlist = Netlist(top, TOP)
        say(f"{len(netlist.instances)} instances in {TOP}")
        scan = load_scan_script()
        try:
            models = scan.build_cell_models(build / "cells")
        except scan.CheckError as error:
            raise CheckError(str(error))

        # make the swapped copy
        swapped.unlink(missing_ok=True)
        if options.skip_swap:
            say("the swapped copy is replaced by the unchanged netlist (--skip-swap)")
            shutil.rmtree(swapped.parent, ignore_errors=True)
            swapped.parent.mkdir(parents=True)
            shutil.copyfile(top, swapped)
        else:
            swap_tie(netlist, options.bit, cell_pins(models), swapped)

        # gather the sources
        missing = [str(path) for path in partitions if not path.is_file()]
        if missing:
            raise CheckError(f"missing netlists: {', '.join(missing)}")
        try:
            extra = scan.extra_models(build, [top, *partitions], models)
        except scan.CheckError as error:
            raise CheckError(str(error))
        common = [models, extra, ROOT / "sim/ICGx1_ASAP7_75t_R.sv", *sorted((ROOT / "sim").glob("fakeram*.sv")),
                  ROOT / "tb/ec_tb_pkg.sv", ROOT / "tb/ec_cfg_host.sv", ROOT / "tests/revision/revision_tb.sv"]

        # read REVISION from both netlists
        for (name, expected), netlist_path in zip(runs, (top, swapped)):
            sources = common + [Path(netlist_path).resolve(), *(path.resolve() for path in partitions)]
            passed, value, problem = simulate(name, build / name, sources, expected, options)
            results.append((name, expected, value, passed))
            if passed:
                say(f"{name}: passed, REVISION reads {value}")
            else:
                problems.append(f"{name}: {problem}")
                say(f"{name}: FAILED, {problem}")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        problems.append(str(error))

    # report both runs
    for name, expected, value, passed in results:
        say(f"{name:9s}  expected {expected:08x}  read {value or 'nothing'}  {'passed' if passed else 'FAILED'}")
    for problem in problems:
        say(f"FAIL, {problem}")
    passed = sum(1 for result in results if result[3])
    failed = len(runs) - passed
    say(f"done in {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and not problems else 1


if __name__ == "__main__":
    sys.exit(main())
