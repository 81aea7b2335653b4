#!/usr/bin/env python3
"""Floorplan and scan check of a placed tile, and scan check of the top.

Usage: check_floorplan.py --settings SETTINGS.tcl [--settings PART.tcl] [--floorplan FLOORPLAN.def] [--lef CELLS.lef]
       [--macro-lef MACRO.lef ...] [--scan-only] [--used-spares CELLS.tsv] PLACED.def

Holds the placed DEF, and the floorplan DEF for the starting utilization, to the targets in the
layout settings. The top's settings carry scan targets only, so the top is checked with --scan-only.
Exits with 1 if any check fails and with 2 if the inputs cannot be read.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HIGHEST_LAYER = "Metal5"
# Cells that a chain or a clock passes through: buffers, inverters and the delay cells of hold repair
TREE_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"), "sg13g2_dlygate": ("A", "X")}
CLOCK_GATES = {"sg13g2_slgcp_": ("CLK", "GCLK"), "sg13g2_lgcp_": ("CLK", "GCLK")}
SPARE_PREFIX = "spare_"


def pattern_regex(pattern):
    """Turn a port or instance pattern, in which only * is a wildcard, into a regular expression."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(?:tile|top)\((\w+)\)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    settings[match.group(1)] = value[1:-1].split()
                else:
                    settings[match.group(1)] = value
    return settings


def read_used_spares(path):
    """Return (old name, new name) of each flop row of an ECO's cell table."""
    flops = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or (header is None and not line.strip()):
                continue
            fields = line.split("\t")
            if header is None:
                if fields[:2] != ["role", "kind"] or "cell" not in fields or "new_name" not in fields:
                    raise ValueError(f"{path}:{number}: no cell table header")
                header = fields
                continue

            # The cell table ends at the first blank line, and the spare counts by region follow
            if not line.strip():
                break
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if row["kind"] == "flop":
                if not row["cell"] and not row["new_name"]:
                    raise ValueError(f"{path}:{number}: a flop row without a cell name")
                flops.append((row["cell"], row["new_name"]))
    if header is None:
        raise ValueError(f"{path}: no cell table")
    if not flops:
        raise ValueError(f"{path}: no flop rows")
    return flops


def read_lef(path):
    """Return {macro: (width, height, {pin: direction})} and {site: (width, height)}."""
    macros = {}
    sites = {}
    name = None
    kind = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                kind, name, pin = words[0], words[1], None
                if kind == "MACRO":
                    macros[name] = [0.0, 0.0, {}]
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name][0:2] = size
                else:
                    sites[name] = size
            elif words[0] == "PIN" and kind == "MACRO":
                pin = words[1]
                macros[name][2][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                macros[name][2][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def pin_shape(box, place, orient):
    """Return a pin's rectangle on the die from its shape about the pin's origin, its place and orientation."""
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
               "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    turn = corners.get(orient, corners["N"])
    points = [turn(x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [place[0] + x for x, _ in points]
    ys = [place[1] + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def statements(text, section):
    """Return the statements of a DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, rows_by, step_x, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * int(rows_by), float(step_x) / units))

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
        components[words[1]] = (words[2], place)

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        layers = [words[at + 1] for at, word in enumerate(words) if word == "LAYER"]
        place = None
        orient = "N"
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / units, float(words[at + 3]) / units)
                orient = words[at + 5]
        shapes = []
        for at, word in enumerate(words):
            if word == "LAYER":
                numbers = [float(value) / units for value in words[at + 2:at + 10] if re.match(r"-?\d+$", value)][:4]
                if len(numbers) == 4 and place:
                    shapes.append(pin_shape(numbers, place, orient))
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        special = "SPECIAL" in words
        pins[words[1]] = {"net": net, "layers": layers, "place": place, "direction": direction, "special": special,
                          "shapes": shapes}

    nets = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
        nets[words[1]] = connections

    special_layers = set()
    for words in statements(text, "SPECIALNETS"):
        special_layers.update(word for word in words if word in LAYERS)
    for words in statements(text, "NETS"):
        special_layers.update(word for word in words if word in LAYERS)

    blockages = []
    for words in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            numbers = [float(word) / units for word in words[at + 1:] if re.match(r"-?\d+$", word)][:4]
            blockages.append(numbers)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "layers": special_layers, "blockages": blockages}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(f"-- {'pass' if ok else 'FAIL'}: {text}")
        if not ok:
            self.failures += 1


def utilization(design, macros, sites):
    cell_area = sum(macros[master][0] * macros[master][1] for master, _ in design["components"].values())
    row_area = sum(count * step * sites[site][1] for site, _, _, count, step in design["rows"])
    return 100.0 * cell_area / row_area


def core_box(design, sites):
    x0 = min(row[1] for row in design["rows"])
    y0 = min(row[2] for row in design["rows"])
    x1 = max(row[1] + row[3] * row[4] for row in design["rows"])
    y1 = max(row[2] + sites[row[0]][1] for row in design["rows"])
    return x0, y0, x1, y1


def check_outline(check, settings, floorplan, placed, macros, sites):
    target = 100.0 * float(settings["utilization"])
    start = utilization(floorplan, macros, sites)
    check.result(abs(start - target) <= 1.5, f"utilization at the floorplan {start:.1f}% (target {target:.0f}%)")
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    slot = float(settings["width"])
    check.result(slot - 1.0 <= width <= slot, f"tile {width:.2f} x {height:.2f} um fills its {slot:.0f} um slot")


def check_pins(check, settings, design):
    x0, y0, x1, y1 = design["die"]
    north = [pattern_regex(pattern) for pattern in settings["north_pins"]]
    south = [pattern_regex(pattern) for pattern in settings["south_pins"]]
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        x, y = pin["place"]
        edge = min((y1 - y, "north"), (y - y0, "south"), (x - x0, "west"), (x1 - x, "east"))[1]
        wanted = "north" if any(regex.match(name) for regex in north) else \
                 "south" if any(regex.match(name) for regex in south) else None
        if wanted is None:
            wrong.append(f"{name} (no side given)")
        elif edge != wanted:
            wrong.append(f"{name} on the {edge} edge, not the {wanted}")
    check.result(not unplaced, f"every pin placed{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")
    check.result(not wrong, f"pins on their edges{': ' + ', '.join(wrong[:5]) if wrong else ''}")

    # A pin shape that crosses the die's edge makes the top's abstract block the channel beside the tile
    tolerance = 1e-6
    outside = [name for name, pin in design["pins"].items() for left, bottom, right, top in pin.get("shapes", [])
               if left < x0 - tolerance or bottom < y0 - tolerance or right > x1 + tolerance or top > y1 + tolerance]
    check.result(not outside, f"pin shapes inside the die{': ' + ', '.join(sorted(set(outside))[:5]) if outside else ''}")

    clock = design["pins"].get(settings["clock_pin"])
    if clock is None or clock["place"] is None:
        check.result(False, f"clock pin {settings['clock_pin']} placed")
    else:
        offset = clock["place"][0] - (x0 + x1) / 2
        check.result(abs(offset) <= 0.05 * (x1 - x0),
                     f"clock pin {settings['clock_pin']} {offset:+.1f} um from the middle of the south edge")


def check_layers(check, settings, design):
    lowest, highest = settings["min_layer"], settings["max_layer"]
    inside = LAYERS.index("Metal1") <= LAYERS.index(lowest) <= LAYERS.index(highest) <= LAYERS.index(HIGHEST_LAYER)
    check.result(inside, f"routing layers {lowest}-{highest} within Metal1-{HIGHEST_LAYER}")
    used = set(design["layers"])
    for pin in design["pins"].values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if LAYERS.index(layer) > LAYERS.index(HIGHEST_LAYER))
    check.result(not above, f"no pin, strap or wire above {HIGHEST_LAYER}{': ' + ', '.join(above) if above else ''}")


def check_keep_outs(check, settings, design, macros, sites):
    x0, y0, x1, y1 = core_box(design, sites)
    boxes = [list(map(float, settings["keep_outs"][at:at + 4])) for at in range(0, len(settings.get("keep_outs", [])), 4)]
    boxes += design["blockages"]
    outside = []
    blocked = []
    unplaced = []
    for name, (master, place) in design["components"].items():
        if place is None:
            unplaced.append(name)
            continue
        width, height = macros[master][0:2]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom, right, top = place[0], place[1], place[0] + width, place[1] + height
        if left < x0 - 1e-6 or bottom < y0 - 1e-6 or right > x1 + 1e-6 or top > y1 + 1e-6:
            outside.append(name)
        for box in boxes:
            if left < box[2] and right > box[0] and bottom < box[3] and top > box[1]:
                blocked.append(name)
    check.result(not unplaced, f"every cell placed{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")
    check.result(not outside, f"no cell in the margin outside the core{': ' + ', '.join(outside[:5]) if outside else ''}")
    check.result(not blocked, f"no cell in the {len(boxes)} keep-outs{': ' + ', '.join(blocked[:5]) if blocked else ''}")


class Netlist:
    """Pin-level connectivity of a DEF."""

    def __init__(self, design, macros, spares=(), scan_ports=("scan_in", "scan_out")):
        self.design = design
        self.macros = macros
        self.spares = set(spares)
        self.macro_scan_in = re.compile(rf"^{re.escape(scan_ports[0])}\[(\d+)\]$")
        self.macro_scan_out = scan_ports[1]
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst][0]

    def direction(self, inst, pin):
        return self.macros[self.master(inst)][2].get(pin, "INOUT")

    def through(self, inst, table):
        for prefix, pins in table.items():
            if self.master(inst).startswith(prefix):
                return pins
        return None

    def macro_chain_end(self, inst, pin):
        """Return the scan output of a macro's chain whose scan input is this pin, or None."""
        match = self.macro_scan_in.match(pin)
        if not match:
            return None
        end = f"{self.macro_scan_out}[{match.group(1)}]"
        return end if end in self.macros[self.master(inst)][2] else None

    def forward(self, net):
        """Return the SCD pins, spare flop pins, macro scan inputs and output ports that a net reaches through
        buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if inst == "PIN" or inst in self.spares:
                    found.append((inst, pin))
                elif pin == "SCD" or self.macro_chain_end(inst, pin):
                    found.append((inst, pin))
                else:
                    pins = self.through(inst, TREE_CELLS)
                    if pins and pin == pins[0] and (inst, pins[1]) in self.net_of:
                        pending.append(self.net_of[(inst, pins[1])])
        return found

    def clock_root(self, inst):
        """Follow a flop's clock back through buffers, inverters and clock gates to its source."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(100):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            pins = self.through(source, TREE_CELLS) or self.through(source, CLOCK_GATES)
            if not pins or pin != pins[1]:
                return f"{source}/{pin}"
            net = self.net_of.get((source, pins[0]))
        return None


def is_flop(master, macros):
    return master.startswith(("sg13g2_dfr", "sg13g2_dll")) or "SCD" in macros[master][2]


def chain_clocks(settings, design):
    """Return {chain: clock}, with None for a chain that passes straight through a macro's chain.

    The tile gives a count of chains on one clock, the top the chain numbers of each clock.
    """
    chains = settings["scan_chains"]
    if isinstance(chains, str):
        return {chain: settings["scan_clock"] for chain in range(int(chains))}
    clocks = {}
    for clock, numbers in re.findall(r"(\S+)\s+\{([^{}]*)\}", " ".join(chains)):
        clocks.update((int(number), clock) for number in numbers.split())
    if not clocks:
        raise KeyError("scan_chains")
    start = re.compile(rf"^{re.escape(settings['scan_in'])}\[(\d+)\]$")
    numbers = [int(match.group(1)) for match in map(start.match, design["pins"]) if match]
    return {chain: clocks.get(chain) for chain in range(max(numbers + list(clocks)) + 1)}


def find_used_spares(design, macros, used):
    """Return {name: spare name} of the flops of the ECO's table, each found by its new name or else its old
    one, and the rows that are found by neither or by both."""
    found = {}
    problems = []
    for old, new in used:
        names = [name for name in (new, old) if name in design["components"]
                 and is_flop(design["components"][name][0], macros)]
        if names:
            found[names[0]] = old
        if not names:
            problems.append("no flop " + " or ".join(name for name in (new, old) if name))

        # A spare still beside its new name means that the layout was built from another table
        elif len(names) == 2 and new != old:
            problems.append(f"{old} beside {new}")
    return found, problems


def join_numbers(numbers):
    """Write a sorted list of chain numbers with runs as ranges (16-22)."""
    runs = []
    for number in numbers:
        if runs and number == runs[-1][1] + 1:
            runs[-1][1] = number
        else:
            runs.append([number, number])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in runs)


def check_scan(check, settings, design, macros, used=None):
    # Spare flops are inserted after stitching and must stay off every chain
    spares = {name for name, (master, _) in design["components"].items()
              if name.startswith(SPARE_PREFIX) and is_flop(master, macros)}

    # The ECO's flops are spares put to use, so they keep the spares' rules under their new names
    eco_flops = {}
    if used is not None:
        eco_flops, problems = find_used_spares(design, macros, used)
        check.result(not problems, f"every flop of the ECO found once ({len(used) - len(problems)} of {len(used)})"
                                   f"{': ' + ', '.join(problems) if problems else ''}")
    off_chain = spares | set(eco_flops)
    netlist = Netlist(design, macros, off_chain, (settings["scan_in"], settings["scan_out"]))
    planned = chain_clocks(settings, design)
    count = len(planned)
    flops = {name for name, (master, _) in design["components"].items()
             if "SCD" in macros[master][2] and name not in off_chain}
    plain = [name for name, (master, _) in design["components"].items()
             if (master.startswith("sg13g2_dfr") or master.startswith("sg13g2_dll")) and name not in off_chain]
    check.result(not plain, f"every flop a scan flop{': ' + ', '.join(plain[:5]) if plain else ''}")

    lengths = {}
    chained = set()
    spares_chained = {}
    passed = set()
    faults = []
    clocks = []
    for chain, clock in planned.items():
        start = f"{settings['scan_in']}[{chain}]"
        end = f"{settings['scan_out']}[{chain}]"
        net = design["pins"].get(start, {}).get("net")
        members = []
        through = []
        while True:
            reached = netlist.forward(net) if net else []
            met = sorted({inst for inst, _ in reached if inst in off_chain})
            scan_pins = [inst for inst, pin in reached if pin == "SCD" and inst not in off_chain]
            macro_pins = [(inst, pin) for inst, pin in reached
                          if inst != "PIN" and inst not in off_chain and pin != "SCD"]
            if any(spare in spares_chained for spare in met):
                faults.append(f"chain {chain} meets {met[0]} twice")
                break
            spares_chained.update((spare, chain) for spare in met)
            if ("PIN", end) in reached and not scan_pins and not macro_pins:
                break

            # Step over a spare that sits alone in the chain, so that the rest of the chain is still traced
            if len(met) == 1 and not scan_pins and not macro_pins:
                net = netlist.net_of.get((met[0], "Q"))
                continue

            # Step through a hard macro's chain, whose flops the macro's own check counts
            if len(macro_pins) == 1 and not scan_pins:
                inst, pin = macro_pins[0]
                if (inst, pin) in passed:
                    faults.append(f"chain {chain} meets {inst}/{pin} twice")
                    break
                passed.add((inst, pin))
                through.append(f"{inst}/{pin}")
                net = netlist.net_of.get((inst, netlist.macro_chain_end(inst, pin)))
                continue
            if len(scan_pins) != 1:
                faults.append(f"chain {chain} breaks after {len(members)} flops ({len(scan_pins)} next flops)")
                break
            flop = scan_pins[0]
            if flop in chained:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            members.append(flop)
            chained.add(flop)
            net = netlist.net_of.get((flop, "Q"))
        if clock is None:
            if len(through) != 1 or members:
                faults.append(f"chain {chain} passes {len(through)} macro chains and {len(members)} flops, "
                              f"not one macro chain alone")
            continue
        if through:
            faults.append(f"chain {chain} passes through {', '.join(through)}")
        lengths[chain] = len(members)
        roots = {netlist.clock_root(flop) for flop in members}
        clocks.append((roots, clock))
        if roots != {clock}:
            faults.append(f"chain {chain} has the clocks {sorted(str(root) for root in roots)}")

    check.result(not faults and len(lengths) + len(passed) == count,
                 f"{count} chains traced{': ' + '; '.join(faults[:4]) if faults else ''}")
    check.result(chained == flops, f"every scan flop on a chain ({len(chained)} of {len(flops)})")
    on_chain = [f"{spare} on chain {chain}" for spare, chain in sorted(spares_chained.items()) if spare in spares]
    check.result(not on_chain, f"every spare flop off the chains ({len(spares) - len(on_chain)} of {len(spares)})"
                               f"{': ' + ', '.join(on_chain[:5]) if on_chain else ''}")
    if used is not None:
        eco_on_chain = [f"{flop} on chain {chain}" for flop, chain in sorted(spares_chained.items())
                        if flop in eco_flops]
        check.result(not eco_on_chain,
                     f"every flop of the ECO off the chains ({len(eco_flops) - len(eco_on_chain)} of {len(eco_flops)})"
                     f"{': ' + ', '.join(eco_on_chain) if eco_on_chain else ''}")
        print(f"-- flops of the ECO, not scanned ({len(eco_flops)}):")
        for name, old in sorted(eco_flops.items()):
            print(f"--   {name}{f' (was {old})' if old and old != name else ''}")

    # Chains are balanced among the chains of each clock
    groups = defaultdict(list)
    for chain, length in lengths.items():
        groups[planned[chain]].append(length)
    balanced = bool(lengths) and all(max(group) - min(group) <= 1 for group in groups.values())
    if len(groups) <= 1:
        check.result(balanced, f"chains balanced: {', '.join(map(str, lengths.values()))} flops")
        check.result(all(roots == {clock} for roots, clock in clocks),
                     f"one clock ({next(iter(groups), None)}) on each chain")
    else:
        check.result(balanced, "chains balanced: " + "; ".join(
            f"{clock} {', '.join(map(str, group))}" for clock, group in groups.items()) + " flops")
        check.result(all(roots == {clock} for roots, clock in clocks), "one clock on each chain (" + ", ".join(
            f"{clock} on {join_numbers([chain for chain in lengths if planned[chain] == clock])}"
            for clock in groups) + ")")
    if passed:
        straight = [chain for chain, clock in planned.items() if clock is None]
        check.result(len(passed) == len(straight),
                     f"chains {join_numbers(straight)} each pass one macro's chain ({len(passed)} of {len(straight)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings; a later file overrides an earlier one, as a part's does")
    parser.add_argument("--floorplan")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--macro-lef", action="append", default=[], help="views of the hard macros")
    parser.add_argument("--scan-only", action="store_true", help="run the scan checks alone")
    parser.add_argument("--used-spares", help="cell table of an ECO, whose flop rows name the spare flops it uses")
    parser.add_argument("placed")
    args = parser.parse_args()

    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        macros, sites = read_lef(args.lef)
        sites.update(read_lef(args.tech_lef)[1])
        for path in args.macro_lef:
            macros.update(read_lef(path)[0])
        used = read_used_spares(args.used_spares) if args.used_spares else None
        placed = read_def(args.placed)
        floorplan = read_def(args.floorplan) if args.floorplan else placed
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2
    print(f"-- checking {args.placed} against {' and '.join(args.settings)}")
    if args.used_spares:
        print(f"-- flops of the ECO from {args.used_spares}")

    check = Check()
    try:
        if args.scan_only:
            print("-- scan checks only")
        else:
            check_outline(check, settings, floorplan, placed, macros, sites)
            check_pins(check, settings, placed)
            check_layers(check, settings, placed)
            check_keep_outs(check, settings, placed, macros, sites)
        check_scan(check, settings, placed, macros, used)
    except KeyError as error:
        print(f"check_floorplan: missing setting or cell {error}")
        return 2
    if check.failures:
        print(f"-- {check.failures} checks failed")
        return 1
    print("-- all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
