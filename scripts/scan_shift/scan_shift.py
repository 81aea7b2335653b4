#!/usr/bin/env python3
# Scan shift check

import argparse
import hashlib
import json
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SHIFT_PERIOD_NS = 40.0
THREADS = 3
SPARE_PREFIX = "spare_"

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM_VIEWS = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
CELL_LIBERTY = PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# Layout views and models of each level
# At the top the tiles are hard macros. Their chains are checked by the tile's own run, and the top's run checks
# only that each tile chain is wired from its scan_in port to its scan_out port.
LEVELS = {
    "tarpon_tile": {
        "description": "designs/tarpon_tile.json",
        "lefs": [],
        "memories": [],
        "tiles": None,
    },
    "tarpon_sf": {
        "description": "design.json",
        "lefs": [
            SRAM_VIEWS / "lef" / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
            SRAM_VIEWS / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
            ROOT / "build" / "tarpon_tile" / "views" / "tarpon_tile.lef",
        ],
        "memories": [
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        ],
        "tiles": "tarpon_tile",
    },
    "tarpon_sf_sp": {
        "description": "designs/tarpon_sf_sp.json",
        "lefs": [
            SRAM_VIEWS / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
            SRAM_VIEWS / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
            ROOT / "build" / "tarpon_tile" / "views" / "tarpon_tile.lef",
        ],
        "memories": [
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            SRAM_VIEWS / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        ],
        "tiles": "tarpon_tile",
    },
}


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Views of the cells and macros

# Return {cell: {"inputs": [...], "outputs": {pin: function}}}
def read_liberty_cells(path):
    cells = {}
    stack = []
    cell = pin = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as text:
        for line in text:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = name
                    cells[cell] = {"inputs": [], "outputs": {}}
                elif kind == "pin" and len(stack) == 3:
                    pin = name
                continue
            match = attribute.match(line)
            if match and cell and pin and stack and stack[-1] == "pin":
                key, value = match.groups()
                if key == "direction" and value == "input":
                    cells[cell]["inputs"].append(pin)
                elif key == "direction" and value == "output":
                    cells[cell]["outputs"].setdefault(pin, "")
                elif key == "function" and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = value.replace(" ", "")
            closing = line.count("}") - line.count("{") + (1 if group.match(line) else 0)
            for _ in range(max(closing, 0)):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


# Return {macro: {pin: direction}} with bus bits as NAME[i]
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def bus_widths(pins):
    widths = {}
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# Return (old name, new name) of each flop row of an ECO's cell table, as the netlist spells them
def read_used_spares(path):
    flops = []
    header = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or (header is None and not line.strip()):
                continue
            fields = line.split("\t")
            if header is None:
                if fields[:2] != ["role", "kind"] or "cell" not in fields or "new_name" not in fields:
                    raise CheckError(f"{path}:{number}: no cell table header")
                header = fields
                continue

            # The cell table ends at the first blank line, and the spare counts by region follow
            if not line.strip():
                break
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if row["kind"] == "flop":
                if not row["cell"] and not row["new_name"]:
                    raise CheckError(f"{path}:{number}: a flop row without a cell name")

                # The table gives DEF names, whose brackets are escaped
                flops.append(tuple(re.sub(r"\\(.)", r"\1", row[key]) for key in ("cell", "new_name")))
    if header is None:
        raise CheckError(f"{path}: no cell table")
    if not flops:
        raise CheckError(f"{path}: no flop rows")
    return flops


# Netlist

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# A flat structural netlist as written by OpenROAD's write_verilog
class Netlist:

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        tokens = tokenize(Path(path).read_text())
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                raise CheckError(f"netlist: expected {expected!r} and read {token!r} near token {position}")
            position += 1
            return token

        def skip_to(stop):
            nonlocal position
            while tokens[position] != stop:
                position += 1
            position += 1

        def read_range():
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            return high, low

        def read_expression():
            token = tokens[position]
            if token == "{":
                take("{")
                bits = []
                while tokens[position] != "}":
                    bits += read_expression()
                    if tokens[position] == ",":
                        take(",")
                take("}")
                return bits
            if token == ")":
                return []
            name = plain(take())
            if re.match(r"^\d+'[bB]", name):
                return [f"1'b{bit}" for bit in name.split("'")[1][1:].replace("_", "")]
            if tokens[position] == "[":
                take("[")
                high = int(take())
                if tokens[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    return [f"{name}[{bit}]" for bit in self.bit_range(high, low)]
                take("]")
                return [f"{name}[{high}]"]
            if name in self.ranges:
                return [f"{name}[{bit}]" for bit in self.bit_range(*self.ranges[name])]
            return [name]

        while position < len(tokens):
            token = take()
            if token == "module":
                self.module = plain(take())
                skip_to(";")
            elif token in ("input", "output", "inout", "wire"):
                span = read_range() if tokens[position] == "[" else None
                while True:
                    name = plain(take())
                    if span:
                        self.ranges[name] = span
                    if token != "wire":
                        self.ports[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                left = read_expression()
                take("=")
                right = read_expression()
                take(";")
                self.assigns += list(zip(left, right))
            elif token == "endmodule":
                break
            else:
                cell = token
                if tokens[position] == "#":
                    take("#")
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                name = plain(take())
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = plain(take())
                    take("(")
                    pins[pin] = read_expression()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (cell, pins)

    @staticmethod
    def bit_range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def port_bits(self, name):
        if name in self.ranges:
            return [f"{name}[{bit}]" for bit in self.bit_range(*self.ranges[name])]
        return [name]


# Drivers of every net bit, and the pins that stop or pass a trace
class Graph:

    def __init__(self, netlist, cells, macros, used=()):
        self.netlist = netlist
        self.cells = cells
        self.macros = macros
        self.drivers = {}
        self.pin_nets = {}
        self.alias = dict(netlist.assigns)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(port):
                    self.drivers[bit] = ("port", bit, None)
        for name, (cell, pins) in netlist.instances.items():
            directions = self.directions(cell)
            if directions is None:
                raise CheckError(f"no view of cell {cell} (instance {name})")
            widths = bus_widths(directions)
            for pin, bits in pins.items():
                if pin in widths and len(bits) == widths[pin]:
                    names = [f"{pin}[{index}]" for index in range(widths[pin] - 1, -1, -1)]
                elif len(bits) == 1:
                    names = [pin]
                elif not bits:
                    continue
                else:
                    raise CheckError(f"{name}.{pin} has {len(bits)} bits, the view has {widths.get(pin, 1)}")
                for pin_bit, net in zip(names, bits):
                    self.pin_nets[(name, pin_bit)] = net
                    if directions.get(pin_bit) == "output":
                        self.drivers[net] = ("pin", name, pin_bit)

        # Find the ECO's flops by their new names, or else by their spare names
        # A spare still beside its new name means that the layout was built from another table.
        self.eco_flops = {}
        self.eco_problems = []
        for old, new in used:
            names = [name for name in (new, old) if name in netlist.instances and self.is_flop(name)]
            if names:
                self.eco_flops[names[0]] = old
            if not names:
                self.eco_problems.append("matches no instance: " + " or ".join(name for name in (new, old) if name))
            elif len(names) == 2 and new != old:
                self.eco_problems.append(f"found twice: {old} beside {new}")

    def directions(self, cell):
        if cell in self.cells:
            view = self.cells[cell]
            found = {pin: "input" for pin in view["inputs"]}
            found.update({pin: "output" for pin in view["outputs"]})
            return found
        return self.macros.get(cell)

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def is_scan_flop(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell in self.cells and "SCD" in self.cells[cell]["inputs"]

    def is_flop(self, instance):
        cell = self.netlist.instances[instance][0]
        return cell in self.cells and any("IQ" in function for function in self.cells[cell]["outputs"].values())

    # Spare flops are inserted after stitching, so they are never shifted and must stay off the chains
    # The flops of an ECO are spares put to use, and keep that rule under their new names.
    def is_spare_flop(self, instance):
        return (instance.startswith(SPARE_PREFIX) or instance in self.eco_flops) and self.is_flop(instance)

    def is_eco_flop(self, instance):
        return instance in self.eco_flops

    def must_shift(self, instance):
        return self.is_scan_flop(instance) and not self.is_spare_flop(instance)

    # Follow a net back through buffers and inverters to what drives it
    # Returns (kind, where, inverted): kind is flop, spare, port, macro, constant, open or logic.
    def trace(self, net):
        inverted = False
        seen = set()
        while True:
            if net is None:
                return ("open", None, inverted)
            net = self.alias.get(net, net)
            if net in seen:
                return ("logic", f"a loop at {net}", inverted)
            seen.add(net)
            if net.startswith("1'b"):
                return ("constant", net, inverted)
            driver = self.drivers.get(net)
            if driver is None:
                return ("open", net, inverted)
            kind, name, pin = driver
            if kind == "port":
                return ("port", name, inverted)
            cell = self.netlist.instances[name][0]
            if cell not in self.cells:
                return ("macro", (name, pin), inverted)
            view = self.cells[cell]
            function = view["outputs"].get(pin, "")
            if self.is_spare_flop(name):
                return ("spare", name, inverted ^ ("IQN" in function))
            if self.is_scan_flop(name):
                return ("flop", name, inverted ^ ("IQN" in function))
            inputs = view["inputs"]
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
                inverted ^= function != inputs[0]
                net = self.net(name, inputs[0])
                continue
            if function in ("0", "1"):
                return ("constant", f"{cell}", inverted)
            return ("logic", f"{name} ({cell})", inverted)


def describe(end):
    kind, where, _ = end
    if kind == "macro":
        return f"macro pin {where[0]}/{where[1]}"
    if kind == "open":
        return f"an undriven net {where}" if where else "an open pin"
    return f"{kind} {where}"


# Walk each chain from scan_out back to scan_in and return its flops in shift order
def trace_chains(graph, chains, tiles):
    results = []
    chained = {}
    for chain in range(chains):
        result = {"chain": chain, "flops": [], "spares": [], "inverted": False, "problems": [], "through": None}
        end = graph.trace(f"scan_out[{chain}]")
        while end[0] in ("flop", "spare"):
            flop = end[1]
            if flop in chained:
                result["problems"].append(f"{flop} is also on chain {chained[flop]}")
                break
            chained[flop] = chain
            result["inverted"] ^= end[2]

            # Trace on through a spare flop so that the rest of the chain is still checked
            if end[0] == "spare":
                result["spares"].append(flop)
                kind = "flop of the ECO" if graph.is_eco_flop(flop) else "spare flop"
                result["problems"].append(f"{kind} {flop} is on the chain")
                end = graph.trace(graph.net(flop, "SCD" if graph.is_scan_flop(flop) else "D"))
                continue
            result["flops"].append(flop)
            end = graph.trace(graph.net(flop, "SCD"))
        result["inverted"] ^= end[2]
        result["flops"].reverse()
        if end[0] == "macro" and tiles is not None:
            result["through"] = check_through(graph, chain, end, tiles, result)
        elif end[0] != "port" or end[1] != f"scan_in[{chain}]":
            last = f" after {len(result['flops'])} flops from scan_out" if result["flops"] else ""
            result["problems"].append(f"reaches {describe(end)}{last}, not scan_in[{chain}]")
        results.append(result)
    return results, chained


# Check a chain that runs through a tile: scan_in[c] to the tile's scan_in[j], its scan_out[j] to scan_out[c]
def check_through(graph, chain, end, tiles, result):
    instance, pin = end[1]
    width = tiles["chains"]
    expected = (tiles["instances"][chain // width], chain % width) if chain < width * len(tiles["instances"]) else None
    match = re.match(r"^scan_out\[(\d+)\]$", pin)
    if expected is None or not match or (instance, int(match.group(1))) != expected:
        result["problems"].append(f"reaches {describe(end)}, which is not the tile chain that it must pass")
        return None
    if result["flops"]:
        result["problems"].append(f"holds {len(result['flops'])} flops of the top behind the tile")
    start = graph.trace(graph.net(instance, f"scan_in[{expected[1]}]"))
    if start[0] != "port" or start[1] != f"scan_in[{chain}]":
        result["problems"].append(f"{instance}/scan_in[{expected[1]}] is fed by {describe(start)}, not scan_in[{chain}]")
    elif start[2] or end[2]:
        result["problems"].append("inverts on its way through the top")
    return f"{instance} chain {expected[1]}"


# Return the scan flops whose SCE is not scan_en, through buffers
def check_enables(graph):
    wrong = []
    for name in graph.netlist.instances:
        if graph.must_shift(name):
            end = graph.trace(graph.net(name, "SCE"))
            if end[0] != "port" or end[1] != "scan_en" or end[2]:
                wrong.append((name, describe(end)))
    return wrong


# Layout to netlist

def write_netlist(level, def_path, lefs, out):
    script = out / "write_netlist.tcl"
    netlist = out / f"{level}.v"
    lines = [f"read_lef {PLATFORM / 'lef' / 'sg13g2_tech.lef'}", f"read_lef {PLATFORM / 'lef' / 'sg13g2_stdcell.lef'}"]
    lines += [f"read_lef {path}" for path in lefs]
    lines += [f"read_def {def_path}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    command = ["openroad", "-exit", "-no_splash", "-threads", str(THREADS), str(script)]
    log = out / "write_netlist.log"
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    if status != 0 or not netlist.exists():
        raise CheckError(f"writing the netlist failed (status {status}), see {log}")
    return netlist


def write_cell_models(out):
    models = out / "cells.v"
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {CELL_LIBERTY}; "
               f"write_verilog -noattr {models}"]
    log = out / "cells.log"
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=300).returncode
    if status != 0 or not models.exists():
        raise CheckError(f"writing the cell models failed (status {status}), see {log}")
    return models


# The spare clock gates are plain latch gates, which the Liberty models leave out like the scan gate
def write_clock_gate_model(out):
    model = out / "sg13g2_lgcp_1.v"
    model.write_text("\n".join([
        "module sg13g2_lgcp_1 (GCLK, GATE, CLK);",
        "  output GCLK;",
        "  input GATE, CLK;",
        "  reg enable;",
        "  always @(CLK or GATE)",
        "    if (!CLK)",
        "      enable = GATE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        "",
    ]))
    return model


# Copy the netlist with the scan input of the middle flop of one chain left open
def break_chain(netlist, graph, chains, out):
    chain = next((result for result in chains if result["flops"]), None)
    if chain is None:
        raise CheckError("no chain holds a flop to break")
    flop = chain["flops"][len(chain["flops"]) // 2]
    text = netlist.read_text()
    name = re.escape(f"\\{flop} " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", flop) else flop)
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;])*?\.SCD\()([^)]*)(\))", re.S)
    edited, count = pattern.subn(r"\1\3", text, count=1)
    if count != 1:
        raise CheckError(f"could not find the scan input of {flop} in {netlist}")
    broken = out / f"{netlist.stem}_broken.v"
    broken.write_text(edited)
    say(f"broke chain {chain['chain']}: left the scan input of {flop} open in {broken.relative_to(ROOT)}")
    return broken


# Copy the netlist with a spare flop put between the middle flop of one chain and the flop before it
def add_spare_to_chain(netlist, graph, chains, out):
    chain = next((result for result in chains if result["flops"]), None)
    if chain is None:
        raise CheckError("no chain holds a flop to put a spare flop before")
    flop = chain["flops"][len(chain["flops"]) // 2]
    text = netlist.read_text()
    name = re.escape(f"\\{flop} " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", flop) else flop)
    match = re.search(r"\s" + name + r"\s*\(((?:[^;])*?)\);", text, re.S)
    scan_in = re.search(r"\.SCD\(([^)]*)\)", match.group(1)) if match else None
    clock = re.search(r"\.CLK\(([^)]*)\)", match.group(1)) if match else None
    if not scan_in or not clock:
        raise CheckError(f"could not find the scan input and clock of {flop} in {netlist}")
    spare = f"{SPARE_PREFIX}chain_flop0"
    ports = match.group(1)[:scan_in.start()] + f".SCD({spare}_q)" + match.group(1)[scan_in.end():]
    edited = text[:match.start(1)] + ports + text[match.end(1):]
    edited, count = re.subn(r"^(module\s.*?\);\n)", rf"\1  wire {spare}_q;\n", edited, count=1, flags=re.S | re.M)
    instance = (f"  sg13g2_dfrbp_1 {spare} (.CLK({clock.group(1)}), .D({scan_in.group(1)}), .RESET_B(1'b1), "
                f".Q({spare}_q), .Q_N());\n")
    edited, placed = re.subn(r"^endmodule", lambda found: instance + found.group(0), edited, count=1, flags=re.M)
    if count != 1 or placed != 1:
        raise CheckError(f"could not add {spare} to {netlist}")
    copy = out / f"{netlist.stem}_spare.v"
    copy.write_text(edited)
    say(f"put {spare} into chain {chain['chain']} before {flop} in {copy.relative_to(ROOT)}")
    return copy


# Copy the netlist with the first renamed flop of the ECO put between the middle flop of one chain and the flop
# before it
def add_eco_flop_to_chain(netlist, graph, chains, out):
    renamed = sorted(name for name, old in graph.eco_flops.items() if name != old)
    if not renamed:
        raise CheckError("no renamed flop of the ECO to put into a chain")
    eco_flop = renamed[0]
    chain = next((result for result in chains if result["flops"]), None)
    if chain is None:
        raise CheckError("no chain holds a flop to put the flop of the ECO before")
    flop = chain["flops"][len(chain["flops"]) // 2]
    text = netlist.read_text()

    # Return the match of an instance and of one of its pins
    def find(name, pin):
        escaped = re.escape(f"\\{name} " if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else name)
        instance = re.search(r"\s" + escaped + r"\s*\(((?:[^;])*?)\);", text, re.S)
        connection = re.search(rf"\.{pin}\(([^)]*)\)", instance.group(1)) if instance else None
        if not connection or not connection.group(1).strip():
            raise CheckError(f"could not find the net on {name}/{pin} in {netlist}")
        return instance, connection

    def reconnect(name, pin, net):
        nonlocal text
        instance, connection = find(name, pin)
        ports = instance.group(1)[:connection.start()] + f".{pin}({net})" + instance.group(1)[connection.end():]
        text = text[:instance.start(1)] + ports + text[instance.end(1):]

    # Feed the ECO's flop from the chain, and the chain's next flop from the ECO's flop
    scan_net = find(flop, "SCD")[1].group(1)
    output_net = find(eco_flop, "Q")[1].group(1)
    reconnect(eco_flop, "D", scan_net)
    reconnect(flop, "SCD", output_net)
    copy = out / f"{netlist.stem}_eco_chained.v"
    copy.write_text(text)
    say(f"put {eco_flop} into chain {chain['chain']} before {flop} in {copy.relative_to(ROOT)}")
    return copy


# Bench

# A stand-in for the hard tile that only wires each scan_in bit to its scan_out bit
def tile_stub(tiles, macros, out):
    pins = macros[tiles["module"]]
    widths = bus_widths(pins)
    declared = []
    outputs = []
    for pin, direction in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in [entry[1] for entry in declared]:
            continue
        span = f" [{widths[base] - 1}:0]" if base in widths else ""
        declared.append((f"{'output' if direction == 'output' else 'input'} logic{span}", base))
        if direction == "output" and base != "scan_out":
            outputs.append(base)
    lines = [f"module {tiles['module']} ("]
    lines.append(",\n".join(f"  {kind} {base}" for kind, base in declared))
    lines.append(");")
    lines.append("  assign scan_out = scan_in;")
    lines += [f"  assign {base} = '0;" for base in outputs]
    lines.append("endmodule")
    stub = out / f"{tiles['module']}_stub.sv"
    stub.write_text("\n".join(lines) + "\n")
    return stub


def write_bench(netlist, settings, chains, cycles, pattern_file, out):
    held_high = settings["held_high"]
    clocks = settings["clocks"]
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic clock = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] scan_in = '0;")
    lines.append(f"  logic [{chains - 1}:0] pattern [{cycles}];")
    connections = []
    for port, direction in netlist.ports.items():
        span = netlist.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        if port in clocks:
            connections.append((port, "clock"))
        elif port == "scan_in":
            connections.append((port, "scan_in"))
        elif direction == "input":
            value = "'1" if port in held_high else "'0"
            connections.append((port, value))
        else:
            lines.append(f"  wire{width} {port};")
            connections.append((port, port))
    lines += ["", f"  always #{SHIFT_PERIOD_NS / 2:g} clock = ~clock;", ""]
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(f"    .{port}({signal})" for port, signal in connections))
    lines += ["  );", ""]
    lines += [
        "  // Apply each pattern word after the falling edge and report scan_out before the next rising edge",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clock);",
        "      scan_in = pattern[cycle];",
        "      #1;",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = out / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# Return the smallest delay after which scan_out repeats scan_in, or None
def measure(observed, applied, inverted):
    cycles = len(observed)
    known_from = cycles
    while known_from > 0 and observed[known_from - 1] in "01":
        known_from -= 1
    for delay in range(known_from, cycles):
        if all(observed[cycle] == str(applied[cycle - delay] ^ inverted) for cycle in range(delay, cycles)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a layout.")
    parser.add_argument("--level", default="tarpon_tile", choices=sorted(LEVELS))
    parser.add_argument("--stage", default="place", help="layout stage whose DEF is read (build/LEVEL/STAGE.def)")
    parser.add_argument("--build", help="folder of the layout stages (build/LEVEL)")
    parser.add_argument("--def", dest="def_path", help="DEF to read instead of the stage's")
    parser.add_argument("--used-spares", help="cell table of an ECO, whose flop rows name the spare flops it uses")
    parser.add_argument("--out", help="work folder (build/checks/scan_shift_LEVEL)")
    parser.add_argument("--margin", type=int, default=100, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds the simulation may take")
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--break-chain", action="store_true",
                        help="leave the scan input of one flop open in a copy of the netlist, to show that the check fails")
    faults.add_argument("--spare-in-chain", action="store_true",
                        help="put a spare flop into one chain of a copy of the netlist, to show that the check fails")
    faults.add_argument("--used-spare-in-chain", action="store_true",
                        help="put a flop of the ECO into one chain of a copy of the netlist, to show that the check fails")
    arguments = parser.parse_args()

    # Exit with 1 when a chain fails and with 2 when the check could not run
    started = time.time()
    status = 2
    try:
        status = 0 if run(arguments) else 1
    except CheckError as error:
        say(str(error))
    except subprocess.TimeoutExpired as error:
        say(f"{shlex.join(str(word) for word in error.cmd[:2])} ran past {error.timeout} s")
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"the check could not run: {type(error).__name__}: {error}")
    say(f"finished in {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if status == 0 else "SCAN SHIFT FAIL", flush=True)
    return status


def run(arguments):
    level = arguments.level
    config = LEVELS[level]
    out = Path(arguments.out) if arguments.out else ROOT / "build" / "checks" / f"scan_shift_{level}"
    out = out if out.is_absolute() else ROOT / out
    build = Path(arguments.build) if arguments.build else Path("build") / level
    build = build if build.is_absolute() else ROOT / build
    def_path = Path(arguments.def_path) if arguments.def_path else build / f"{arguments.stage}.def"
    if arguments.used_spare_in_chain and not arguments.used_spares:
        raise CheckError("--used-spare-in-chain needs --used-spares")
    used = read_used_spares(arguments.used_spares) if arguments.used_spares else []
    simulate = os.environ.get("SIMULATE")
    if not simulate:
        raise CheckError("SIMULATE is not set (run the check through make)")
    for path in [def_path, CELL_LIBERTY, ROOT / config["description"], *config["lefs"], *config["memories"]]:
        if not Path(path).is_file():
            raise CheckError(f"{path} is missing")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Read the level's clocks and resets
    description = json.loads((ROOT / config["description"]).read_text())
    settings = {
        "clocks": [clock["port"] for clock in description["clocks"]],
        "held_high": ["scan_en", "test_mode"] + [
            reset["port"] for reset in [description["reset"], *description.get("more_resets", [])]
            if reset["active"] == "low"
        ],
    }
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()[:12]
    shown = def_path.relative_to(ROOT) if def_path.is_relative_to(ROOT) else def_path
    say(f"level {level}, layout {shown} (sha256 {digest})")

    # Write the netlist and the cell models
    step = time.time()
    netlist_path = write_netlist(level, def_path, config["lefs"], out)
    cell_models = write_cell_models(out)
    cells = read_liberty_cells(CELL_LIBERTY)
    macros = read_lef_macros(config["lefs"])
    netlist = Netlist(netlist_path)
    graph = Graph(netlist, cells, macros, used)
    say(f"wrote {netlist_path.name} ({len(netlist.instances)} instances) and the cell models in {time.time() - step:.1f} s")
    settings["held_high"] = [port for port in settings["held_high"] if port in netlist.ports]
    missing = [port for port in settings["clocks"] + ["scan_en"] if port not in netlist.ports]
    if missing:
        raise CheckError(f"{netlist.module} has no port {', '.join(missing)}")

    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise CheckError(f"{netlist.module} has no scan_in or scan_out port")
    chains = len(netlist.port_bits("scan_in"))
    if len(netlist.port_bits("scan_out")) != chains:
        raise CheckError("scan_in and scan_out differ in width")
    tiles = None
    if config["tiles"]:
        instances = sorted((name for name, (cell, _) in netlist.instances.items() if cell == config["tiles"]),
                           key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        tile_chains = bus_widths(macros.get(config["tiles"], {})).get("scan_in", 0)
        if not instances or not tile_chains:
            raise CheckError(f"found no {config['tiles']} macro with scan ports")
        tiles = {"module": config["tiles"], "instances": instances, "chains": tile_chains}
        say(f"chains 0..{len(instances) * tile_chains - 1} run through the {len(instances)} {config['tiles']} "
            f"macros, which are not simulated flat")
        say("they are checked as wiring to the tiles' scan ports, and the tile's own run shifts through their flops")

    # Trace the chains
    traced, chained = trace_chains(graph, chains, tiles)
    if arguments.break_chain or arguments.spare_in_chain or arguments.used_spare_in_chain:
        edit = break_chain if arguments.break_chain else \
            add_spare_to_chain if arguments.spare_in_chain else add_eco_flop_to_chain
        netlist_path = edit(netlist_path, graph, traced, out)
        netlist = Netlist(netlist_path)
        graph = Graph(netlist, cells, macros, used)
        traced, chained = trace_chains(graph, chains, tiles)
    flops = [name for name in netlist.instances if graph.must_shift(name)]
    spares = [name for name in netlist.instances if name.startswith(SPARE_PREFIX) and graph.is_flop(name)]
    unchained = [name for name in flops if name not in chained]
    all_chained = [(name, result["chain"]) for result in traced for name in result["spares"]]
    spares_chained = [(name, chain) for name, chain in all_chained if name.startswith(SPARE_PREFIX)]
    eco_chained = [(name, chain) for name, chain in all_chained if graph.is_eco_flop(name)]
    wrong_enables = check_enables(graph)
    say(f"traced {chains} chains: {len(flops) - len(unchained)} of {len(flops)} scan flops are on a chain")
    say(f"spares: {len(spares) - len(spares_chained)} of {len(spares)} spare flops are off the chains")
    if arguments.used_spares:
        say(f"ECO: {len(graph.eco_flops) - len(eco_chained)} of {len(graph.eco_flops)} flops of the ECO are off "
            f"the chains, {len(used)} listed in {arguments.used_spares}")
    say(f"scan enable: {len(flops) - len(wrong_enables)} of {len(flops)} scan flops take SCE from scan_en")
    structure_ok = not unchained and not wrong_enables and not all_chained and not graph.eco_problems
    for name in unchained[:5]:
        say(f"  not on a chain: {name}")
    for name, chain in spares_chained[:5]:
        say(f"  spare on chain {chain}: {name}")
    for name, chain in eco_chained:
        say(f"  flop of the ECO on chain {chain}: {name}")
    for problem in graph.eco_problems:
        say(f"  flop of the ECO {problem}")
    if graph.eco_flops:
        say(f"flops of the ECO, not scanned ({len(graph.eco_flops)}):")
        for name, old in sorted(graph.eco_flops.items()):
            say(f"  {name}{f' (was {old})' if old and old != name else ''}")
    for name, source in wrong_enables[:5]:
        say(f"  SCE of {name} comes from {source}")

    # Build the bench
    longest = max(len(result["flops"]) for result in traced)
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    applied = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join(
        "".join(str(applied[chain][cycle]) for chain in reversed(range(chains))) + "\n" for cycle in range(cycles)))
    sources = [cell_models]
    if not re.search(r"^module sg13g2_slgcp_1\b", cell_models.read_text(), re.M):
        sources.append(Path(__file__).resolve().parent / "sg13g2_slgcp_1.v")
    if not re.search(r"^module sg13g2_lgcp_1\b", cell_models.read_text(), re.M):
        sources.append(write_clock_gate_model(out))
    sources += config["memories"]
    if tiles:
        sources.append(tile_stub(tiles, macros, out))
    sources += [netlist_path, write_bench(netlist, settings, chains, cycles, pattern_file, out)]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))

    # Shift
    command = simulate.replace("{files}", str(file_list)).replace("{top}", "scan_shift_tb")
    say(f"shifting {cycles} cycles at {SHIFT_PERIOD_NS:g} ns with {', '.join(settings['held_high'])} high, "
        f"limit {arguments.timeout} s")
    step = time.time()
    log = out / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(["bash", "-c", command], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout).returncode
    say(f"simulator ended with status {status} after {time.time() - step:.0f} s, log in {log.relative_to(ROOT)}")
    observed = {}
    done = False
    for line in log.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            observed[int(words[1])] = words[2][::-1].lower()
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(observed) != cycles:
        raise CheckError(f"the bench stopped after {len(observed)} of {cycles} cycles")
    if status != 0:
        raise CheckError(f"the simulator reported errors (status {status})")

    # Compare each chain
    say("chain  flops  measured  result")
    failures = 0
    for result in traced:
        chain = result["chain"]
        trace = "".join(observed[cycle][chain] for cycle in range(cycles))
        delay = measure(trace, applied[chain], int(result["inverted"]))
        expected = len(result["flops"])
        measured = "-" if delay is None else str(delay)
        problems = list(result["problems"])
        if delay is None:
            problems.append("scan_out stays unknown" if trace[-1] not in "01" else "the pattern never reaches scan_out")
        elif delay != expected:
            problems.append(f"delay {delay} against {expected} flops")
        note = f" (wiring through {result['through']})" if result["through"] else ""
        note += " (inverted)" if result["inverted"] else ""
        verdict = "PASS" if not problems else "FAIL: " + "; ".join(problems)
        failures += bool(problems)
        say(f"{chain:5d}  {expected:5d}  {measured:>8}  {verdict}{note}")
    return failures == 0 and structure_ok


if __name__ == "__main__":
    sys.exit(main())
