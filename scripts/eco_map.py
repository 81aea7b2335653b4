#!/usr/bin/env python3
"""Spare-cell mapping of a metal-only ECO"""

import argparse
import math
import re
import sys
from collections import defaultdict

# Pins of the spare masters
INPUTS = {
    "inv": ["A"], "buf": ["A"], "dlygate4sd3": ["A"], "antennanp": ["A"],
    "nand2": ["A", "B"], "nor2": ["A", "B"], "xor2": ["A", "B"],
    "a21oi": ["A1", "A2", "B1"], "o21ai": ["A1", "A2", "B1"], "mux2": ["A0", "A1", "S"],
    "flop": ["D"],
}
OUTPUTS = {
    "inv": ["Y"], "nand2": ["Y"], "nor2": ["Y"], "a21oi": ["Y"], "o21ai": ["Y"],
    "buf": ["X"], "dlygate4sd3": ["X"], "xor2": ["X"], "mux2": ["X"], "antennanp": [], "flop": ["Q", "Q_N"],
}
SPARE = re.compile(r"^spare_g(\d+)_(\w+?)_?(\d+)$")


def fail(message):
    print(f"-- eco map: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Places of every cell and the net on every connected pin"""
    units = 1000
    cells = {}
    pin_net = {}
    net_pins = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            head = line.split(" ", 1)[0].strip()
            if head in ("COMPONENTS", "NETS"):
                section = head
                statement = ""
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "COMPONENTS":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if match:
                    cells[words[1]] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
            else:
                net = words[1]
                text = " ".join(words)
                text = text.split(" + ")[0]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if inst == "PIN":
                        continue
                    pin_net[(inst, pin)] = net
                    net_pins[net].append((inst, pin))
    return cells, pin_net, net_pins


def spare_kind(name, master):
    match = SPARE.match(name)
    if not match:
        return None, None
    group = int(match.group(1))
    if "flop" in name:
        return group, "flop"
    for kind in INPUTS:
        if master.startswith(f"sg13g2_{kind}"):
            return group, kind
    return group, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the base's DEF")
    parser.add_argument("--gates", required=True, help="the change as gates on spare cells")
    parser.add_argument("--out", required=True, help="the change list to write")
    parser.add_argument("--table", required=True, help="the cells used and the spares left")
    parser.add_argument("--tie-fanout", type=int, default=8, help="the most loads on a tie-low net")
    args = parser.parse_args()

    print(f"-- eco map: reading {args.def_path}")
    cells, pin_net, net_pins = read_def(args.def_path)
    print(f"-- eco map: {len(cells)} cells, {len(net_pins)} nets")

    # Index the spares
    spares = {}
    clock_of = {}
    for name, (master, x, y) in cells.items():
        group, kind = spare_kind(name, master)
        if kind:
            spares[name] = (kind, group, x, y)
            if kind == "flop":
                clock_of[name] = pin_net.get((name, "CLK"), "")
    print(f"-- eco map: {len(spares)} spare gates and flops")

    # Resolve a place: a cell, x,y, or the mean of several
    def place_of(text):
        points = []
        for item in text.split("+"):
            if re.match(r"^-?[\d.]+,-?[\d.]+$", item):
                x, y = item.split(",")
                points.append((float(x), float(y)))
            elif item in cells:
                points.append(cells[item][1:])
            elif item in chosen:
                points.append(spares[chosen[item]][2:])
            else:
                fail(f"no cell or place {item}")
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Resolve a signal: @CELL/PIN is the net on an existing pin, low leaves a tied input, else a new net
    new_nets = []
    def net_of(signal):
        if signal.startswith("@"):
            inst, pin = signal[1:].rsplit("/", 1)
            if (inst, pin) not in pin_net:
                fail(f"no net on {inst}/{pin}")
            return pin_net[(inst, pin)]
        return signal

    used = {}
    chosen = {}
    names_now = {}
    changes = []

    # Loads on each spare tie-low net, which the kit's fanout limit caps
    low_loads = {net: sum(1 for inst, pin in pins if pin != "L_LO")
                 for net, pins in net_pins.items() if re.match(r"^spare_\w+_low\d+$", net)}
    def disconnect(inst, pin):
        net = pin_net.get((inst, pin))
        if net in low_loads:
            low_loads[net] -= 1
        changes.append(f"disconnect {inst} {pin}")
    def tie_low(inst, pin, place):
        x, y = place
        rooms = [
            (math.hypot(cells[driver][1] - x, cells[driver][2] - y), net)
            for net, count in low_loads.items() if count < args.tie_fanout
            for driver, driver_pin in net_pins[net] if driver_pin == "L_LO"
        ]
        if not rooms:
            fail(f"no tie-low net with room for {inst}/{pin}")
        distance, net = min(rooms)
        low_loads[net] += 1
        changes.append(f"connect {inst} {pin} {net}")
        return net, distance
    rows = []
    number = 0
    for line in open(args.gates):
        number += 1
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        action = words[0]
        if action == "gate":
            # gate ROLE KIND near=PLACE [clock=GATE] PIN=SIGNAL ...
            role, kind = words[1], words[2]
            options = dict(word.split("=", 1) for word in words[3:])
            if kind not in INPUTS:
                fail(f"line {number}: unknown kind {kind}")
            target = place_of(options.pop("near"))
            clock = options.pop("clock", None)
            rename = options.pop("name", None)
            choices = [
                (math.hypot(x - target[0], y - target[1]), name)
                for name, (k, group, x, y) in spares.items()
                if k == kind and name not in used and (clock is None or clock_of.get(name, "").startswith(clock))
            ]
            if not choices:
                fail(f"line {number}: no {kind} spare left" + (f" behind {clock}" if clock else ""))
            distance, spare = min(choices)
            used[spare] = role
            chosen[role] = spare
            kind_, group, x, y = spares[spare]
            changes.append(f"# {role}: {kind} {spare} at {x:.2f},{y:.2f}, {distance:.0f} um from its target")
            pins = []
            for pin, signal in options.items():
                if pin not in INPUTS[kind] + OUTPUTS[kind]:
                    fail(f"line {number}: {kind} has no pin {pin}")
                if signal == "low":
                    continue
                net = net_of(signal)
                if pin in INPUTS[kind]:
                    disconnect(spare, pin)
                elif not signal.startswith("@") and net not in new_nets:
                    new_nets.append(net)
                changes.append(f"connect {spare} {pin} {net}")
                pins.append(f"{pin}={signal}")
            if rename:
                changes.append(f"rename {spare} {rename}")
                names_now[spare] = rename
            rows.append((role, kind, spare, group, x, y, " ".join(pins), rename or ""))
        elif action == "rewire":
            # rewire CELL/PIN SIGNAL: move an existing input onto another signal
            inst, pin = words[1].rsplit("/", 1)
            if (inst, pin) not in pin_net:
                fail(f"line {number}: {inst}/{pin} is on no net")
            net = net_of(words[2])
            changes.append(f"# rewire {inst}/{pin} from {pin_net[(inst, pin)]} to {net}")
            disconnect(inst, pin)
            changes.append(f"connect {inst} {pin} {net}")
            rows.append(("rewire", "", inst, "", cells[inst][1], cells[inst][2], f"{pin}={words[2]}", ""))
        elif action == "enable":
            # enable GATE: move a spare clock gate's enable onto the nearest group's tie-high
            gate = words[1]
            if gate not in cells:
                fail(f"line {number}: no clock gate {gate}")
            x, y = cells[gate][1:]
            highs = [
                (math.hypot(cx - x, cy - y), name) for name, (master, cx, cy) in cells.items()
                if name.startswith("spare_g") and name.endswith("_tiehi0") and name not in used
            ]
            distance, high = min(highs)
            used[high] = f"{gate} on"
            net = f"eco_{gate}_on"
            new_nets.append(net)
            changes += [f"# turn on {gate} from {high}, {distance:.0f} um away",
                        f"connect {high} L_HI {net}", f"disconnect {gate} GATE", f"connect {gate} GATE {net}"]
            rows.append((f"{gate} on", "tiehi", high, "", cells[high][1], cells[high][2], "", ""))
        elif action == "unclock":
            # unclock NET: every flop on a clock net that the change leaves unused moves to a tie-low
            net = words[1]
            if net not in net_pins:
                fail(f"line {number}: no net {net}")
            flops = [inst for inst, pin in net_pins[net] if pin == "CLK" and inst in spares and inst not in used]
            for flop in flops:
                changes.append(f"# {flop} stops: its clock pin moves from {net} to a tie-low")
                changes.append(f"disconnect {flop} CLK")
                low, distance = tie_low(flop, "CLK", cells[flop][1:])
                used[flop] = f"unclocked from {net}"
                rows.append((f"unclocked", "flop", flop, spares[flop][1], cells[flop][1], cells[flop][2], f"CLK={low}", ""))
        elif action == "move_clock":
            # move_clock NET TO_NET: the change's flops on a clock net move to another net of the same tree
            net, target = words[1], words[2]
            if net not in net_pins or target not in net_pins:
                fail(f"line {number}: no net {net if net not in net_pins else target}")
            flops = [inst for inst, pin in net_pins[net] if pin == "CLK" and inst in spares and inst in used
                     and not used[inst].startswith("unclocked")]
            if not flops:
                fail(f"line {number}: no flop of the change on {net}")
            for flop in flops:
                name = names_now.get(flop, flop)
                changes.append(f"# {used[flop]}: {name} takes its clock from {target} instead of {net}")
                changes.append(f"disconnect {name} CLK")
                changes.append(f"connect {name} CLK {target}")
                rows.append(("clock moved", "clock pin", flop, spares[flop][1], cells[flop][1], cells[flop][2],
                             f"CLK={target}", names_now.get(flop, "")))
        elif action == "stop":
            # stop BUFFER: a clock tree buffer that serves no flop of the change takes its input from a tie-low
            inst = words[1]
            if (inst, "A") not in pin_net:
                fail(f"line {number}: {inst} has no connected input A")
            changes.append(f"# {inst} stops: its input moves from {pin_net[(inst, 'A')]} to a tie-low")
            disconnect(inst, "A")
            low, distance = tie_low(inst, "A", cells[inst][1:])
            rows.append(("stopped", "buffer", inst, "", cells[inst][1], cells[inst][2], f"A={low}", ""))
        else:
            fail(f"line {number}: unknown action {action}")

    # Every new net needs one driver and at least one load
    drivers = defaultdict(int)
    loads = defaultdict(int)
    for line in changes:
        words = line.split()
        if words[0] == "connect":
            inst, pin, net = words[1:]
            kind = spares.get(inst, ("",))[0]
            if pin in OUTPUTS.get(kind, []) or pin == "L_HI":
                drivers[net] += 1
            else:
                loads[net] += 1
    for net in new_nets:
        if drivers[net] != 1 or loads[net] < 1:
            fail(f"new net {net} has {drivers[net]} drivers and {loads[net]} loads")

    with open(args.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_map.py from {args.gates} and {args.def_path}\n")
        handle.write("# new nets, made before any pin joins them\n")
        handle.write("".join(f"net {net}\n" for net in new_nets))
        handle.write("\n".join(changes) + "\n")
    print(f"-- eco map: wrote {args.out}: {len(used)} spare cells, {len(new_nets)} new nets")

    # The spares left in each region of the die
    regions = defaultdict(lambda: defaultdict(int))
    for name, (kind, group, x, y) in spares.items():
        if name not in used or used[name].startswith("unclocked"):
            regions[(int(x // 813), int(y // 815))][kind] += 1
    with open(args.table, "w") as handle:
        handle.write(f"# generated by scripts/eco_map.py from {args.gates} and {args.def_path}\n")
        handle.write("role\tkind\tcell\tgroup\tx_um\ty_um\tpins\tnew_name\n")
        for role, kind, spare, group, x, y, pins, rename in rows:
            handle.write(f"{role}\t{kind}\t{spare}\t{group}\t{x:.2f}\t{y:.2f}\t{pins}\t{rename}\n")
        handle.write("\n# spares left by region (column, row of 813 x 815 um)\n")
        kinds = sorted(INPUTS)
        handle.write("region\t" + "\t".join(kinds) + "\n")
        for region in sorted(regions):
            handle.write(f"x{region[0]}y{region[1]}\t" + "\t".join(str(regions[region][k]) for k in kinds) + "\n")
    print(f"-- eco map: wrote {args.table}")


if __name__ == "__main__":
    main()
