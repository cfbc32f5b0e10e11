"""Figures of doc/integration.rst that the parent test holds the views to"""

import re

# outline and tracks, in um from the block's origin
SIZE = (457.920, 267.840)
M7_X = (0.016, 0.064)
M6_Y = (0.016, 0.064)
M4_Y = (0.012, 0.048)
PIN_SIZE = {"M7": (0.032, 0.070), "M6": (0.070, 0.032), "M4": (0.084, 0.024)}
ORIGIN_STEP = (0.064, 0.192)

# south edge, one pin every sixth M7 track
SOUTH_PITCH = 6
SOUTH_GROUPS = [("fe_ref", 312), ("fe_rx", 1562)]
CLOCK_TRACK = 2812
RESIDUAL_TRACK = {"base": 3125, "eco": 4375}
RESIDUAL_CHAIN_ORDER = {"base": [0, 1, 2, 3], "eco": [3, 2, 1, 0]}
CHAIN_BITS = 32

# west edge, one pin every 0.768 um
WEST_M4_FIRST_TRACK = 834
WEST_M4_STEP = 16
WEST_M6_FIRST_TRACK = 1875
WEST_M6_STEP = 12
WEST_M4_ORDER = ["core_rst_n", "scan_en"] + [f"scan_in[{bit}]" for bit in range(24)] + \
    [f"scan_out[{bit}]" for bit in range(24)]
WEST_M6_ORDER = ["cfg_clk", "cfg_rst_n"] + [f"cfg_in_data[{bit}]" for bit in range(32)] + \
    ["cfg_in_valid", "cfg_in_ready"] + [f"cfg_out_data[{bit}]" for bit in range(32)] + ["cfg_out_valid", "cfg_out_ready"]

# supply straps on M7
SUPPLY_SHAPES = {"VDD": 44, "VSS": 45}

# clocks, in ns, and the mean clock arrival of the block's registers after the edge at its pin
PERIOD = {"clk_core": 1.01725, "cfg_clk": 4.0}
MEAN_ARRIVAL = {"slow": {"clk_core": 0.6367, "cfg_clk": 0.3440}, "fast": {"clk_core": 0.3517, "cfg_clk": 0.1897}}
SETUP_UNCERTAINTY = {"clk_core": 0.030, "cfg_clk": 0.120}
HOLD_UNCERTAINTY = 0.008

# time outside the block, in ns
FRONT_END_BUDGET = {"base": 0.407, "eco": 0.509}
CONFIG_BUDGET = 1.8


def pin_clock(name):
    """The clock of a front-end or configuration port, else None"""
    if name.startswith("fe_"):
        return "clk_core"
    if name.startswith(("cfg_in_", "cfg_out_")):
        return "cfg_clk"
    return None


def budget(name, revision):
    return FRONT_END_BUDGET[revision] if name.startswith("fe_") else CONFIG_BUDGET


def south_tracks(revision):
    """M7 track of every south pin, from the rules in the notes"""
    tracks = {}
    for prefix, first in SOUTH_GROUPS:
        for bit in range(128):
            tracks[f"{prefix}_data[{bit}]"] = first + SOUTH_PITCH * bit
        tracks[f"{prefix}_valid"] = first + SOUTH_PITCH * 128
    tracks["clk_core"] = CLOCK_TRACK
    first = RESIDUAL_TRACK[revision]
    slot = 0
    for chain in RESIDUAL_CHAIN_ORDER[revision]:
        for bit in range(chain * CHAIN_BITS, (chain + 1) * CHAIN_BITS):
            tracks[f"fe_res_data[{bit}]"] = first + SOUTH_PITCH * slot
            slot += 1
    tracks["fe_res_valid"] = first + SOUTH_PITCH * slot
    return tracks


def expected_pins(revision):
    """Centre and layer of every signal pin, in um from the block's origin"""
    pins = {}
    for name, track in south_tracks(revision).items():
        pins[name] = ("M7", M7_X[0] + M7_X[1] * track, PIN_SIZE["M7"][1] / 2)
    for layer, order, (offset, pitch), first, step in (("M4", WEST_M4_ORDER, M4_Y, WEST_M4_FIRST_TRACK, WEST_M4_STEP),
                                                      ("M6", WEST_M6_ORDER, M6_Y, WEST_M6_FIRST_TRACK, WEST_M6_STEP)):
        for index, name in enumerate(order):
            pins[name] = (layer, PIN_SIZE[layer][0] / 2, offset + pitch * (first + step * index))
    return pins


def read_abstract(path):
    """Macro name, size and pins of a LEF abstract: {pin: (direction, use, [(layer, x1, y1, x2, y2)])}"""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["INPUT", "SIGNAL", []]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                pins[pin][1] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[pin][2].append((layer, *numbers))
            elif words[0] == "OBS":
                pin = None
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro, size or pins")
    return macro, size, {name: tuple(value) for name, value in pins.items()}


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)
