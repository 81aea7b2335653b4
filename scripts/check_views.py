#!/usr/bin/env python3
"""Check of the top's hand-off views and constraints against its routed layout and flat timing.

Usage: check_views.py --lef TOP.lef --def FINAL.def
                      [--timing MODE:CORNER:LIBERTY:FLAT_TABLE:MODEL_TABLE]...
                      [--constraints MODE:CORNER:PLAIN_TABLE:PROJECT_TABLE]...
                      [--plain-sdc SDC]...

Exits with 1 if any check fails and with 2 if the inputs cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STRAP_LAYERS = ["TopMetal1", "TopMetal2"]
SUPPLIES = ["VDD", "VSS"]

# Tolerances in ns
# A port whose paths stay in the top is timed by the model's own arcs, which differ from flat timing only
# by the tables' interpolation and rounding (6 ps or less so far). The chain ports 0 to 15 run into the
# tiles, and the clock latency spans the tiles' registers; both are compared with flat timing on the tile
# flow's own parasitics, which the models were written with (5.9 ps and 1 ps or less in release-1.1). Both
# groups take the same tolerance; they are kept apart so that the report names each group's worst port.
TOLERANCE_TOP = 0.020
TOLERANCE_TILE = 0.020
TILE_PORTS = re.compile(r"^scan_(in|out)\[(\d|1[0-5])\]$")

# The project's file resolves its reference pins in the session that times it, where the mean clock arrival
# counts the tiles' registers as well, and the hand-off SDC names the pin found on the routed top with the
# tiles as models. Both are timed without the credit of common clock paths, so each port's slack moves by the
# difference of the two pins' latencies alone (12 ps or less on clk and 1 ps on hclk so far).
TOLERANCE_CONSTRAINTS = 0.015

# Arcs of the resets and test controls in each mode, by clock and type
# rst_n is released through the synchronizer in functional mode and reaches every compute flop with test_mode
# high. hresetn is released synchronously to hclk. test_mode, and scan_en outside shift, are static.
CONTROL_ARCS = {
    "func": {
        "rst_n": set(),
        "hresetn": {("hclk", "recovery_rising"), ("hclk", "removal_rising")},
        "scan_en": set(),
        "test_mode": set(),
    },
    "shift": {
        "rst_n": {("clk", "recovery_rising"), ("clk", "removal_rising")},
        "hresetn": {("hclk", "recovery_rising"), ("hclk", "removal_rising")},
        "scan_en": {("clk", "setup_rising"), ("clk", "hold_rising"), ("hclk", "setup_rising"), ("hclk", "hold_rising")},
        "test_mode": set(),
    },
}

# Commands of a plain SDC, and the queries that may stand in brackets
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis", "set_driving_cell",
    "set_drive", "set_load", "set_input_transition", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "all_clocks", "all_inputs",
               "all_outputs", "all_registers"}

# Geometry in database units of 1 nm
UNITS = 1000


def report(text):
    print(f"-- views: {text}", flush=True)


class Failures:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        report(f"FAIL {text}")


# Read the abstract: size, pins with their shapes, obstructions
def read_lef(path):
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (round(float(words[1]) * UNITS), round(float(words[3]) * UNITS))
            elif keyword == "ORIGIN":
                origin = (round(float(words[1]) * UNITS), round(float(words[2]) * UNITS))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = [round(float(value) * UNITS) for value in words[1:5]]
                box = (layer, min(box[0], box[2]) + origin[0], min(box[1], box[3]) + origin[1],
                       max(box[0], box[2]) + origin[0], max(box[1], box[3]) + origin[1])
                if pin is not None:
                    pin["shapes"].add(box)
                elif in_obs:
                    obstructions[layer].append(box[1:])
    return size, pins, obstructions


# Turn a pin shape of the DEF to the placed orientation
def orient(box, orientation):
    x1, y1, x2, y2 = box
    turns = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }
    return turns[orientation]


# Read the routed DEF: die, pins, the supply straps and the extent of the metal on each layer
def read_def(path):
    die = None
    pins = {}
    straps = defaultdict(list)
    extent = {}
    section = None
    pin = None
    pending = []
    net = None
    point_pattern = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    route_pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)?")

    def grow(layer, x1, y1, x2, y2):
        if layer not in METALS:
            return
        box = extent.get(layer)
        extent[layer] = (x1, y1, x2, y2) if box is None else \
            (min(box[0], x1), min(box[1], y1), max(box[2], x2), max(box[3], y2))

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif re.match(r"^(PINS|SPECIALNETS|NETS)\s+\d+", text):
                    section = text.split()[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # Pins: shapes relative to the placed point
            if section == "PINS":
                if text.startswith("- "):
                    words = text.split()
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    use = re.search(r"\+ USE (\w+)", text)
                    pin = {"direction": direction.group(1) if direction else None,
                           "use": use.group(1) if use else "SIGNAL", "shapes": set()}
                    pins[words[1]] = pin
                    pending = []
                match = re.search(r"\+ LAYER (\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    pending.append((match.group(1), *[int(value) for value in match.groups()[1:]]))
                match = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if match:
                    x, y = int(match.group(1)), int(match.group(2))
                    for layer, *box in pending:
                        x1, y1, x2, y2 = orient(box, match.group(3))
                        pin["shapes"].add((layer, x + x1, y + y1, x + x2, y + y2))
                        grow(layer, x + x1, y + y1, x + x2, y + y2)
                    pending = []
                continue

            # Wires: points on a layer, widened by half the wire's width where the DEF gives it
            if text.startswith("- "):
                net = text.split()[1]
            for match in route_pattern.finditer(text):
                layer = match.group(1)
                width = int(match.group(2) or 0)
                rest = text[match.end():]
                cut = re.search(r"\b(NEW|ROUTED|FIXED|COVER)\b", rest)
                if cut:
                    rest = rest[:cut.start()]
                last = None
                points = []
                for x, y in point_pattern.findall(rest):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                if not points:
                    continue
                half = width // 2
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                grow(layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
                # A strap ends flush at its points, as special wires do, and a point alone is a via
                strap = section == "SPECIALNETS" and net in SUPPLIES and layer in STRAP_LAYERS and "STRIPE" in rest
                if strap and len(set(points)) > 1:
                    if max(xs) - min(xs) > max(ys) - min(ys):
                        box = (min(xs), min(ys) - half, max(xs), max(ys) + half)
                    else:
                        box = (min(xs) - half, min(ys), max(xs) + half, max(ys))
                    straps[net, layer].append(box)
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    for layer, box in extent.items():
        extent[layer] = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
    return die, pins, straps, extent


# Area of a box left uncovered by a set of boxes, slab by slab
def uncovered(box, cover):
    x1, y1, x2, y2 = box
    pieces = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in cover]
    pieces = [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]
    edges = sorted({x1, x2} | {piece[0] for piece in pieces} | {piece[2] for piece in pieces})
    missing = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((piece[1], piece[3]) for piece in pieces if piece[0] <= left and piece[2] >= right)
        covered = 0
        top = y1
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        missing += (right - left) * ((y2 - y1) - covered)
    return missing


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return edges


# Compare the abstract with the routed DEF
def check_abstract(lef_path, def_path, failures):
    size, lef_pins, obstructions = read_lef(lef_path)
    die, def_pins, straps, extent = read_def(def_path)
    report(f"abstract {lef_path} against {def_path}")

    # Size
    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        failures.add(f"size {size[0] / UNITS:.3f} x {size[1] / UNITS:.3f} um, the die is "
                     f"{width / UNITS:.3f} x {height / UNITS:.3f} um")
    else:
        report(f"size {width / UNITS:.2f} x {height / UNITS:.2f} um, as the die")

    # Pins: names, direction, use and every shape
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing:
        failures.add(f"{len(missing)} pins of the DEF missing from the abstract: {', '.join(missing[:8])}")
    if extra:
        failures.add(f"{len(extra)} pins of the abstract not in the DEF: {', '.join(extra[:8])}")
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            failures.add(f"pin {name} is {ours['direction']} {ours['use']} in the abstract, "
                         f"{theirs['direction']} {theirs['use']} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            moved.append(name)
    if moved:
        failures.add(f"{len(moved)} pins with other shapes than in the DEF: {', '.join(moved[:8])}")

    # Signal pins on an edge, by edge and layer
    plan = defaultdict(lambda: defaultdict(list))
    for name, pin in sorted(def_pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        for shape in pin["shapes"]:
            edges = edge_of(shape, die)
            if not edges:
                failures.add(f"pin {name} on {shape[0]} does not reach the die's edge")
                continue
            along = (shape[1] + shape[3]) / 2 if edges[0] in ("north", "south") else (shape[2] + shape[4]) / 2
            plan[edges[0]][re.sub(r"\[\d+\]$", "", name)].append((along / UNITS, shape[0]))
    signals = sum(1 for pin in def_pins.values() if pin["use"] == "SIGNAL")
    report(f"{len(set(def_pins) & set(lef_pins))} pins as in the DEF, {signals} signal pins on the die's edge")
    for edge in ("north", "east", "south", "west"):
        for base, places in sorted(plan[edge].items(), key=lambda item: min(item[1])):
            layers = "/".join(sorted({layer for _, layer in places}))
            report(f"  {edge:5} {base:14} {len(places):4} pins, {layers:15} "
                   f"{min(places)[0]:8.2f} to {max(places)[0]:8.2f} um")

    # Supply pins on every strap of TopMetal1 and TopMetal2
    for supply in SUPPLIES:
        pin = lef_pins.get(supply)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            failures.add(f"no supply pin {supply} in the abstract")
            continue
        for layer in STRAP_LAYERS:
            shapes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            bare = [strap for strap in straps[supply, layer] if uncovered(strap, shapes)]
            if not straps[supply, layer]:
                failures.add(f"{supply} has no strap on {layer} in the DEF")
            elif bare:
                failures.add(f"{len(bare)} of {len(straps[supply, layer])} {supply} straps on {layer} "
                             f"are not pins of the abstract")
            else:
                report(f"{supply} pin on all {len(straps[supply, layer])} straps of {layer}")

    # Obstructions over all metal of the block
    for layer in METALS:
        if layer not in extent:
            continue
        cover = list(obstructions.get(layer, []))
        cover += [shape[1:] for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == layer]
        bare = uncovered(extent[layer], cover)
        if bare:
            failures.add(f"{bare / UNITS / UNITS:.1f} um2 of the metal's extent on {layer} is neither "
                         f"obstruction nor pin")
    covered = [layer for layer in METALS if layer in extent]
    report(f"obstructions and pins cover the metal on {', '.join(covered)}")
    return set(def_pins)


# Read a port table of the timing sessions
def read_table(path):
    ports = {}
    latency = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                continue
            if words[0].startswith("@latency"):
                latency[words[0].split()[1]] = (float(words[2]), float(words[3]))
                continue
            ports[words[0]] = {"direction": words[1], "clock": words[2],
                               "setup": None if words[3] == "-" else float(words[3]),
                               "hold": None if words[4] == "-" else float(words[4]),
                               "setup check": words[5], "hold check": words[6]}
    return ports, latency


# Read the timing groups of every pin: related pin and type
def read_arcs(path):
    arcs = defaultdict(set)
    pin = None
    related = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"timing\s*\(", text):
                related = None
                continue
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match and pin is not None:
                arcs[pin].add((related, match.group(1)))
    return arcs


# Read the clock tree path arcs of the clock pins, at the table's first input slew
def read_clock_paths(path):
    paths = {}
    pin = None
    kind = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(min|max)_clock_tree_path", text)
            if match:
                kind = match.group(1)
                continue
            if kind and text.startswith("values("):
                value = float(re.match(r'values\(\s*"\s*([-0-9.eE+]+)', text).group(1))
                paths.setdefault(pin, {}).setdefault(kind, value)
                kind = None
    return paths


# Compare one mode's model at one corner with flat timing
def check_timing(mode, corner, liberty, flat_path, model_path, pins, failures):
    flat, flat_latency = read_table(flat_path)
    model, _ = read_table(model_path)
    label = f"{mode} {corner}"
    report(f"{label}: model {model_path} against flat {flat_path}")
    signals = {name for name in pins if name not in SUPPLIES}
    for name, table in (("flat timing", flat), ("model", model)):
        if set(table) != signals:
            lost = sorted(signals - set(table)) + sorted(set(table) - signals)
            failures.add(f"{label}: the ports of the {name} differ from the DEF's pins: {', '.join(lost[:8])}")

    # Arcs of the resets and test controls
    arcs = read_arcs(liberty)
    for name, expected in CONTROL_ARCS[mode].items():
        found = {arc for arc in arcs.get(name, set()) if arc[1] not in ("min_pulse_width", "minimum_period")}
        if found != expected:
            text = ", ".join(f"{kind} on {clock}" for clock, kind in sorted(found, key=str)) or "none"
            want = ", ".join(f"{kind} on {clock}" for clock, kind in sorted(expected)) or "none"
            failures.add(f"{label}: {name} has the arcs {text} in {liberty}, expected {want}")
        else:
            report(f"{label}: {name} arcs as expected: "
                   f"{', '.join(f'{kind} on {clock}' for clock, kind in sorted(expected)) or 'none'}")

    # Setup and hold slack of each port, under the same constraints
    compared = 0
    worst = {"top": (0.0, ""), "tile": (0.0, "")}
    for name in sorted(set(flat) & set(model)):
        ours, theirs = model[name], flat[name]
        group = "tile" if TILE_PORTS.match(name) else "top"
        tolerance = TOLERANCE_TILE if group == "tile" else TOLERANCE_TOP
        for side in ("setup", "hold"):
            if ours[side] is None and theirs[side] is None:
                continue
            if ours[side] is None or theirs[side] is None:
                failures.add(f"{label}: {name} {side} is timed only in the "
                             f"{'flat timing' if ours[side] is None else 'model'}")
                continue
            compared += 1
            difference = ours[side] - theirs[side]
            if abs(difference) > worst[group][0]:
                worst[group] = (abs(difference), f"{name} {side}")
            if abs(difference) > tolerance:
                failures.add(f"{label}: {name} {side} slack {ours[side]:.3f} ns in the model, "
                             f"{theirs[side]:.3f} ns flat ({difference:+.3f}, tolerance {tolerance:.3f})")
            if ours[side + " check"] != theirs[side + " check"]:
                failures.add(f"{label}: {name} {side} ends at a {ours[side + ' check']} check in the model, "
                             f"a {theirs[side + ' check']} check flat")
        if ours["clock"] != theirs["clock"]:
            failures.add(f"{label}: {name} is timed against {ours['clock']} in the model, {theirs['clock']} flat")
    report(f"{label}: {compared} port checks compared; largest difference {worst['top'][0] * 1000:.1f} ps "
           f"({worst['top'][1]}) at the top's ports, {worst['tile'][0] * 1000:.1f} ps ({worst['tile'][1]}) "
           f"at the tiles' chain ports")

    # Clock latency at the clock pins
    paths = read_clock_paths(liberty)
    for clock, (early, late) in sorted(flat_latency.items()):
        arcs = paths.get(clock, {})
        if "min" not in arcs or "max" not in arcs:
            failures.add(f"{label}: {clock} has no clock tree path arcs in {liberty}")
            continue
        text = (f"{label}: {clock} latency {arcs['min']:.3f} to {arcs['max']:.3f} ns in the model, "
                f"{early:.3f} to {late:.3f} ns flat")
        if abs(arcs["min"] - early) > TOLERANCE_TILE or abs(arcs["max"] - late) > TOLERANCE_TILE:
            failures.add(text)
        else:
            report(text)


# Compare the hand-off SDC with the project's own file, both on the flat block
def check_constraints(mode, corner, plain_path, project_path, pins, failures):
    plain, _ = read_table(plain_path)
    project, _ = read_table(project_path)
    label = f"{mode} {corner}"
    report(f"{label}: hand-off SDC {plain_path} against the project's file {project_path}")
    signals = {name for name in pins if name not in SUPPLIES}
    for name, table in (("hand-off SDC", plain), ("project's file", project)):
        if set(table) != signals:
            lost = sorted(signals - set(table)) + sorted(set(table) - signals)
            failures.add(f"{label}: the ports timed under the {name} differ from the DEF's pins: {', '.join(lost[:8])}")
    compared = 0
    worst = (0.0, "")
    for name in sorted(set(plain) & set(project)):
        ours, theirs = plain[name], project[name]
        for side in ("setup", "hold"):
            if ours[side] is None and theirs[side] is None:
                continue
            if ours[side] is None or theirs[side] is None:
                failures.add(f"{label}: {name} {side} is timed only under the "
                             f"{'project' if ours[side] is None else 'hand-off SDC'}'s constraints")
                continue
            compared += 1
            difference = ours[side] - theirs[side]
            if abs(difference) > worst[0]:
                worst = (abs(difference), f"{name} {side}")
            if abs(difference) > TOLERANCE_CONSTRAINTS:
                failures.add(f"{label}: {name} {side} slack {ours[side]:.3f} ns under the hand-off SDC, "
                             f"{theirs[side]:.3f} ns under the project's ({difference:+.3f}, tolerance "
                             f"{TOLERANCE_CONSTRAINTS:.3f})")
            if ours[side + " check"] != theirs[side + " check"]:
                failures.add(f"{label}: {name} {side} ends at a {ours[side + ' check']} check under the hand-off "
                             f"SDC, a {theirs[side + ' check']} check under the project's")
        if ours["clock"] != theirs["clock"]:
            failures.add(f"{label}: {name} is timed against {ours['clock']} under the hand-off SDC, "
                         f"{theirs['clock']} under the project's")
    report(f"{label}: {compared} port checks compared with the project's file; largest difference "
           f"{worst[0] * 1000:.1f} ps ({worst[1]})")


# Hold a hand-off SDC to plain SDC: constraint commands and object queries, with no Tcl around them
def check_plain_sdc(path, failures):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if words[0] == "source":
            found.append(f"line {number} sources {words[1] if len(words) > 1 else 'a file'}")
        elif words[0] not in SDC_COMMANDS:
            found.append(f"line {number} runs {words[0]}, which is no constraint command")
        if "$" in bare or "{*}" in line:
            found.append(f"line {number} reads a Tcl variable")
        for command in re.findall(r"\[\s*([^\s\]]+)", bare):
            if command not in SDC_QUERIES:
                found.append(f"line {number} calls {command} in brackets")
        if ";" in bare:
            found.append(f"line {number} holds several commands")
    if found:
        for item in found[:6]:
            failures.add(f"{path}: {item}")
        if len(found) > 6:
            failures.add(f"{path}: {len(found) - 6} more lines are not plain SDC")
    else:
        report(f"{path} is plain SDC")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--timing", action="append", default=[], metavar="MODE:CORNER:LIBERTY:FLAT:MODEL")
    parser.add_argument("--constraints", action="append", default=[], metavar="MODE:CORNER:PLAIN:PROJECT")
    parser.add_argument("--plain-sdc", action="append", default=[], metavar="SDC")
    arguments = parser.parse_args()
    failures = Failures()
    try:
        pins = check_abstract(arguments.lef, arguments.def_path, failures)
        for item in arguments.timing:
            mode, corner, liberty, flat_path, model_path = item.split(":")
            check_timing(mode, corner, liberty, flat_path, model_path, pins, failures)
        for item in arguments.constraints:
            mode, corner, plain_path, project_path = item.split(":")
            check_constraints(mode, corner, plain_path, project_path, pins, failures)
        for path in arguments.plain_sdc:
            check_plain_sdc(path, failures)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report(f"FAIL, cannot read the inputs: {error}")
        return 2
    if failures.items:
        report(f"FAIL, {len(failures.items)} items")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
