#!/usr/bin/env python3
"""Parent netlist and constraints around the hand-off abstract"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import notes  # noqa: E402

FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
PARENT_PORTS = ["core_rst_n", "cfg_rst_n", "scan_en"] + [f"scan_in[{bit}]" for bit in range(24)] + \
    [f"scan_out[{bit}]" for bit in range(24)]


def flat(name):
    return name.replace("[", "_").replace("]", "")


def write_netlist(path, pins):
    signals = {name: value for name, value in pins.items() if value[1] == "SIGNAL"}
    missing = [name for name in PARENT_PORTS + ["clk_core", "cfg_clk"] if name not in signals]
    if missing:
        raise ValueError("abstract lacks " + ", ".join(missing))

    # net of every block pin
    nets = {}
    cells = []
    for name, (direction, _, _) in sorted(signals.items(), key=lambda item: notes.bit_key(item[0])):
        clock = notes.pin_clock(name)
        if name in ("clk_core", "cfg_clk"):
            nets[name] = name
        elif clock and direction == "INPUT":
            # A launch register toggles, so that its output changes every cycle.
            net = "launch_" + flat(name) + "_q"
            nets[name] = net
            cells.append(f"  {FLOP} launch_{flat(name)} (.CLK({clock}), .D({net}), .QN({net}));")
        elif clock and direction == "OUTPUT":
            net = "capture_" + flat(name) + "_d"
            nets[name] = net
            cells.append(f"  {FLOP} capture_{flat(name)} (.CLK({clock}), .D({net}), .QN());")
        elif name in PARENT_PORTS and direction == "INPUT":
            net = "to_" + flat(name)
            nets[name] = net
            cells.append(f"  {BUFFER} drive_{flat(name)} (.A({name}), .Y({net}));")
        elif name in PARENT_PORTS and direction == "OUTPUT":
            net = "from_" + flat(name)
            nets[name] = net
            cells.append(f"  {BUFFER} take_{flat(name)} (.A({net}), .Y({name}));")
        else:
            raise ValueError(f"abstract pin {name} ({direction}) has no place in the parent")

    # group the bits of each bus, most significant first
    buses = {}
    for name in nets:
        base, bit = notes.bit_key(name)
        buses.setdefault(base, []).append(bit)
    connections = []
    for base, bits in sorted(buses.items()):
        if bits == [-1]:
            connections.append(f"    .{base}({nets[base]})")
        else:
            joined = ", ".join(nets[f"{base}[{bit}]"] for bit in sorted(bits, reverse=True))
            connections.append(f"    .{base}({{{joined}}})")

    wires = sorted(set(nets.values()) - {"clk_core", "cfg_clk"} - {name for name in PARENT_PORTS})
    with open(path, "w") as file:
        file.write("// Parent of griffin_ec, written by tests/parent/make_parent.py\n\n")
        file.write("module griffin_parent (clk_core, cfg_clk, core_rst_n, cfg_rst_n, scan_en, scan_in, scan_out);\n")
        file.write("  input clk_core;\n  input cfg_clk;\n  input core_rst_n;\n  input cfg_rst_n;\n  input scan_en;\n")
        file.write("  input [23:0] scan_in;\n  output [23:0] scan_out;\n\n")
        for wire in wires:
            file.write(f"  wire {wire};\n")
        file.write("\n  griffin_ec u_ec (\n" + ",\n".join(connections) + "\n  );\n\n")
        file.write("\n".join(cells) + "\n\nendmodule\n")
    return sum(1 for cell in cells if cell.startswith(f"  {FLOP} launch")), \
        sum(1 for cell in cells if cell.startswith(f"  {FLOP} capture")), \
        sum(1 for cell in cells if cell.startswith(f"  {BUFFER}"))


def write_constraints(path, corner):
    registers = {"clk_core": "launch_fe_*/CLK capture_fe_*/CLK", "cfg_clk": "launch_cfg_*/CLK capture_cfg_*/CLK"}
    lines = ["# Parent clocks, written by tests/parent/make_parent.py", ""]
    for clock, period in notes.PERIOD.items():
        lines += [
            f"create_clock -name {clock} -period {period * 1000:g} [get_ports {clock}]",
            f"set_clock_uncertainty -setup {notes.SETUP_UNCERTAINTY[clock] * 1000:g} [get_clocks {clock}]",
            f"set_clock_uncertainty -hold {notes.HOLD_UNCERTAINTY * 1000:g} [get_clocks {clock}]",
            "",
        ]
    lines += [
        "# The parent's trees are built for their slews, and their insertion delay is set on the clock pins: the edge",
        "# reaches the block's pin at 0 and the parent's registers one mean tree latency of the block later. The clocks",
        "# stay propagated, because with an ideal clock the timer puts the block's own registers at the ideal latency",
        "# and takes the model's clock tree path off its arcs.",
        "set_propagated_clock [all_clocks]",
        "set_clock_latency 0 [get_pins {u_ec/clk_core u_ec/cfg_clk}]",
    ]
    for clock in notes.PERIOD:
        latency = notes.MEAN_ARRIVAL[corner][clock]
        lines.append(f"set_clock_latency {latency * 1000:g} [get_pins {{{registers[clock]}}}]")
    lines += [
        "",
        "# The block's two clocks are asynchronous, and it synchronizes every path between them itself.",
        "set_clock_groups -asynchronous -group clk_core -group cfg_clk",
        "",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macro, size, pins = notes.read_abstract(arguments.lef)
    if macro != "griffin_ec":
        print(f"make_parent: the abstract's cell is {macro}, not griffin_ec")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    try:
        launch, capture, buffers = write_netlist(os.path.join(arguments.out, "parent.v"), pins)
    except ValueError as error:
        print(f"make_parent: {error}")
        return 1
    for corner in notes.MEAN_ARRIVAL:
        write_constraints(os.path.join(arguments.out, f"parent_{corner}.sdc"), corner)
    print(f"make_parent: {macro} {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{launch} launch and {capture} capture registers, {buffers} port buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
