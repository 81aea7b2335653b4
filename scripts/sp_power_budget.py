#!/usr/bin/env python3
# Tarpon-SF-SP FIFO power budget

import argparse
import itertools
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = 4
CORNER = "typ_1p20V_25C"
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
ONE_PORT = "RM_IHPSG13_1P_256x64_c2_bm_bist"
FLOP = "sg13g2_sdfrbpq_1"
MUX = "sg13g2_mux2_1"
TARGET_MW = 72.5
GOAL_MW = 75.0

# Data slew at the new multiplexers, which have no layout yet
MUX_SLEW_NS = 0.1

# Tolerances against the sign-off's rows
MACRO_TOLERANCE = 0.005
GROUP_TOLERANCE = 0.10


class BudgetError(Exception):
    pass


def say(message):
    print(f"-- sp budget: {message}", file=sys.stderr, flush=True)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise BudgetError(f"{path} is missing or empty")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|\s+|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise BudgetError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1]))
        elif match.group(2) is not None:
            tokens.append((match.group(2), match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3)))
    if position != len(text):
        raise BudgetError(f"{path}: unreadable text at offset {position}")
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(need(path).read_text(), path)
    top = Group("file", [])
    stack = [top]
    index = 0

    def expect(kind):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != kind:
            found = tokens[index][1] if index < len(tokens) else "the end"
            raise BudgetError(f"{path}: expected '{kind}' near token {index}, found '{found}'")
        index += 1
        return tokens[index - 1][1]

    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "}":
            stack.pop()
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            if not stack:
                raise BudgetError(f"{path}: unbalanced braces near token {index}")
            continue
        if kind not in ("word", "string"):
            raise BudgetError(f"{path}: unexpected '{value}' near token {index}")
        index += 1
        name = value
        if index < len(tokens) and tokens[index][0] == ":":
            index += 1
            if index >= len(tokens) or tokens[index][0] not in ("word", "string"):
                raise BudgetError(f"{path}: attribute {name} has no value")
            stack[-1].attrs[name] = tokens[index][1]
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue
        expect("(")
        args = []
        while index < len(tokens) and tokens[index][0] != ")":
            if tokens[index][0] in ("word", "string"):
                args.append(tokens[index][1])
            elif tokens[index][0] == ":" and args and index + 1 < len(tokens):
                # Bus ranges such as A_ADDR[8:0] split at the colon
                index += 1
                args[-1] += ":" + tokens[index][1]
            elif tokens[index][0] != ",":
                raise BudgetError(f"{path}: unexpected '{tokens[index][1]}' in the arguments of {name}")
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].attrs.setdefault(name, args)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
    if len(stack) != 1:
        raise BudgetError(f"{path}: unclosed group {stack[-1].kind}")
    return top


def numbers(values):
    return [float(item) for text in values for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        names = []
        if template is not None:
            names = [template.attrs.get(f"variable_{n}") for n in (1, 2) if f"variable_{n}" in template.attrs]
        self.indexes = [numbers(group.attrs[f"index_{n}"]) if f"index_{n}" in group.attrs else
                        numbers(template.attrs[f"index_{n}"]) for n in range(1, len(names) + 1)]
        self.names = names
        self.values = numbers(group.attrs["values"])
        expected = 1
        for index in self.indexes:
            expected *= len(index)
        if len(self.values) != expected:
            raise BudgetError(f"a table of {group.kind} holds {len(self.values)} values for {expected} points")

    def at(self, slew, load):
        if not self.indexes:
            return self.values[0]
        points = [slew if "transition" in name else load for name in self.names]

        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(index) - 2, sum(1 for value in index if value <= x) - 1))
            return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

        if len(self.indexes) == 1:
            low, high, t = bracket(self.indexes[0], points[0])
            return self.values[low] * (1 - t) + self.values[high] * t
        row_low, row_high, u = bracket(self.indexes[0], points[0])
        col_low, col_high, v = bracket(self.indexes[1], points[1])
        width = len(self.indexes[1])

        def value(row, col):
            return self.values[row * width + col]

        return ((1 - u) * (1 - v) * value(row_low, col_low) + (1 - u) * v * value(row_low, col_high)
                + u * (1 - v) * value(row_high, col_low) + u * v * value(row_high, col_high))


class Power:
    def __init__(self, group, templates):
        self.related = group.attrs.get("related_pin")
        self.when = parse_expression(group.attrs["when"]) if "when" in group.attrs else None
        tables = {kind: Table(group.find(kind)[0], templates) for kind in ("rise_power", "fall_power")
                  if group.find(kind)}
        if not tables:
            raise BudgetError("an internal_power group has no rise_power or fall_power table")
        self.tables = tables

    def energy(self, slew=0.0, load=0.0):
        energies = [table.at(slew, load) for table in self.tables.values()]
        return sum(energies) / len(energies)


class Cell:
    def __init__(self, group, templates, path):
        self.name = group.args[0]
        self.leakage_nw = float(group.attrs.get("cell_leakage_power", 0.0))
        self.pins = {}

        def walk(parent, bus_capacitance):
            for child in parent.groups:
                if child.kind == "bus":
                    walk(child, child.attrs.get("capacitance", bus_capacitance))
                elif child.kind == "pin":
                    base = child.args[0].split("[")[0]
                    pin = self.pins.setdefault(base, {"capacitance": None, "direction": None, "function": None,
                                                      "powers": []})
                    capacitance = child.attrs.get("capacitance", bus_capacitance)
                    if capacitance is not None and pin["capacitance"] is None:
                        pin["capacitance"] = float(capacitance)
                    pin["direction"] = child.attrs.get("direction", pin["direction"] or parent.attrs.get("direction"))
                    if "function" in child.attrs:
                        pin["function"] = parse_expression(child.attrs["function"])
                    pin["powers"] += [Power(power, templates) for power in child.find("internal_power")]

        walk(group, None)
        if not self.pins:
            raise BudgetError(f"{path}: cell {self.name} has no pins")


class Library:
    def __init__(self, path):
        groups = read_liberty(path).find("library")
        if len(groups) != 1:
            raise BudgetError(f"{path} holds {len(groups)} libraries")
        self.path = path
        self.name = groups[0].args[0]
        self.attrs = groups[0].attrs
        self.templates = {group.args[0]: group for group in groups[0].groups if group.kind.endswith("_template")}
        self.groups = {}
        for group in groups[0].find("cell"):
            self.groups.setdefault(group.args[0], []).append(group)
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            found = self.groups.get(name, [])
            if len(found) != 1:
                raise BudgetError(f"{self.path}: cell {name} found {len(found)} times")
            self.cells[name] = Cell(found[0], self.templates, self.path)
        return self.cells[name]


# Boolean expressions of Liberty, with independent inputs as the power analysis takes them

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_expression(text):
    tokens = [match.groups() for match in EXPRESSION_TOKEN.finditer(text.strip()) if any(match.groups())]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def factor():
        nonlocal position
        name, constant, symbol = peek()
        position += 1
        if symbol == "!":
            inner = factor()
            node = ("not", inner)
        elif symbol == "(":
            node = disjunction()
            if peek()[2] != ")":
                raise BudgetError(f"expression '{text}' has no closing parenthesis")
            position += 1
        elif name:
            node = ("pin", name)
        elif constant:
            node = ("const", constant == "1")
        else:
            raise BudgetError(f"expression '{text}' cannot be parsed")
        while peek()[2] == "'":
            position += 1
            node = ("not", node)
        return node

    def conjunction():
        nonlocal position
        node = factor()
        while peek()[2] in ("&", "*", "^"):
            operator = "xor" if peek()[2] == "^" else "and"
            position += 1
            node = (operator, node, factor())
        return node

    def disjunction():
        nonlocal position
        node = conjunction()
        while peek()[2] in ("|", "+"):
            position += 1
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise BudgetError(f"expression '{text}' has text left over")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def probability(node, duties, differ=None):
    names = sorted(pins_of(node) | ({differ} if differ else set()))
    missing = [name for name in names if name not in duties]
    if missing:
        raise BudgetError(f"no duty for pin {missing[0]}")
    total = 0.0
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        weight = 1.0
        for name, bit in values.items():
            weight *= duties[name] if bit else 1.0 - duties[name]
        if differ:
            high, low = dict(values, **{differ: True}), dict(values, **{differ: False})
            hit = evaluate(node, high) != evaluate(node, low)
        else:
            hit = evaluate(node, values)
        total += weight * hit
    return total


def input_internal_w(cell, pin, density, duties, slew=0.0):
    # Each state of a pin's table counts with the product of its inputs' duties, its energy the mean of rise and fall
    total = 0.0
    for power in cell.pins[pin]["powers"]:
        if power.related:
            continue
        state = probability(power.when, duties) if power.when else 1.0
        total += power.energy(slew) * 1e-12 * state * density
    return total


def output_internal_w(cell, pin, activity, slew, load_pf):
    function = cell.pins[pin]["function"]
    duties = {name: duty for name, (_, duty) in activity.items()}
    weights = []
    for power in cell.pins[pin]["powers"]:
        if not power.related:
            continue
        if function and power.related in pins_of(function):
            duty = probability(function, duties, differ=power.related)
        elif power.when:
            duty = probability(power.when, duties)
        else:
            duty = 0.5
        weights.append((power, activity[power.related][0] * duty))
    duty_sum = sum(weight for _, weight in weights)
    if duty_sum == 0.0:
        return 0.0
    return sum(weight / duty_sum * power.energy(slew, load_pf) * 1e-12 * activity[pin][0]
               for power, weight in weights)


def state_energy(cell, pin, when):
    for power in cell.pins[pin]["powers"]:
        if power.when == parse_expression(when):
            return power.tables["rise_power"].values[0]
    raise BudgetError(f"{cell.name}/{pin} has no state {when}")


def power_groups_equal(first, second):
    def summary(cell):
        return {name: sorted((power.related or "", repr(power.when),
                              tuple((kind, tuple(table.values)) for kind, table in sorted(power.tables.items())))
                             for power in pin["powers"]) for name, pin in cell.pins.items()}
    return summary(first) == summary(second)


# Sign-off run files

def read_report(run):
    path = need(run / "report.json")
    try:
        check = json.loads(path.read_text())["checks"]["power"]
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (KeyError, TypeError, ValueError) as error:
        raise BudgetError(f"{path}: no power check with figures ({error})")
    for name in ("power_mw", "workload_ns", "clock_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise BudgetError(f"{path}: the power check has no figure {name}")
    total = [item for item in check.get("items", []) if item.get("name") == "total"]
    if check.get("status") != "pass" or not total or f"corner {CORNER}" not in total[0].get("text", ""):
        raise BudgetError(f"{path}: the power check did not pass at the corner {CORNER}")
    return figures, total[0]["text"]


def read_power_script(run):
    path = need(run / "power" / "power.tcl")
    text = path.read_text()
    libraries = re.search(r'set ::so::libs \[list (.*)\]', text)
    spef = re.search(r'set ::so::spef "([^"]*)"', text)
    if not libraries or not spef:
        raise BudgetError(f"{path}: no Liberty list or parasitics file")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    if not libraries or not all(CORNER in Path(library).name or "macro" in Path(library).name
                                for library in libraries) or CORNER not in spef.group(1):
        raise BudgetError(f"{path}: the power run does not read the {CORNER} corner alone")
    if "sta::instance_power" not in text:
        raise BudgetError(f"{path}: the instance table is not written from the timer's instance power")
    return libraries


ACTIVITY_ROW = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = need(run / "activity" / "activity.tcl")
    activity = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer or not line.startswith("set "):
                trailer.append(line)
                continue
            match = ACTIVITY_ROW.match(line)
            if not match:
                raise BudgetError(f"{path}:{number} cannot be parsed: {line}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BudgetError(f"{path}:{number} is not numeric: {line}")
    if not activity or "sta::set_power_pin_activity" not in "\n".join(trailer):
        raise BudgetError(f"{path}: no pin activity, or it is not set pin by pin")
    return activity


def read_clock_run(run):
    path = need(run / "activity" / "run.log")
    match = re.search(r"^SIGNOFF clock clk ([\d.]+) (\d+)$", path.read_text(), re.M)
    if not match:
        raise BudgetError(f"{path}: no 'SIGNOFF clock clk' line")
    return float(match.group(1)), int(match.group(2))


def read_instances(run):
    path = need(run / "power" / "instances.tsv")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BudgetError(f"{path} starts with {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise BudgetError(f"{path}:{number} cannot be parsed: {line.strip()}")
    return rows


def read_sequential(run):
    path = need(run / "power" / "clocks.log")
    names = re.findall(r"^GROUP sequential (\S+)$", path.read_text(), re.M)
    if not names:
        raise BudgetError(f"{path}: no sequential group")
    return names


NETLIST_STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
NETLIST_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(run):
    path = need(run / "layout" / "final.v")
    text = path.read_text()
    cells, pins, loads = {}, {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("module", "input", "output", "inout", "wire",
                                                              "assign", "endmodule"):
            continue
        match = NETLIST_STATEMENT.match(statement)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise BudgetError(f"{path}: statement cannot be parsed: {statement[:80]}")
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        for pin, net in NETLIST_PIN.findall(match.group(3)):
            net = net.strip().lstrip("\\")
            if net:
                pins[(name, pin)] = net
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise BudgetError(f"{path} holds no instance")
    return cells, pins, loads


# Workload stream

def read_stream(case):
    path = need(case / "cand.hex")
    lanes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        try:
            value = int(line, 16)
        except ValueError:
            raise BudgetError(f"{path}:{number} is not hexadecimal: {line}")
        lanes.setdefault(value >> 64, []).append(value & (1 << 64) - 1)
    if sorted(lanes) != list(range(LANES)):
        raise BudgetError(f"{path} holds lanes {sorted(lanes)}")
    return [lanes[lane] for lane in range(LANES)]


# Toggles and high cycles of named signals, one value a cycle
class Trace:
    def __init__(self):
        self.last = {}
        self.toggles = {}
        self.high = {}

    def put(self, name, value, width=1):
        previous = self.last.get(name, 0)
        changed = previous ^ value
        counts = self.toggles.setdefault(name, [0] * width)
        highs = self.high.setdefault(name, [0] * width)
        for bit in range(width):
            counts[bit] += changed >> bit & 1
            highs[bit] += value >> bit & 1
        self.last[name] = value

    def count(self, name):
        return sum(self.toggles[name])


def step_release(stream, cycles, start):
    # Both macros write every candidate one edge after it is taken and read it two edges later
    trace = Trace()
    memory, dout, data = {}, 0, 0
    count = len(stream)
    for cycle in range(cycles):
        taken = cycle - start
        write = 0 <= taken - 1 < count
        read_entry = taken - 3
        read = 0 <= read_entry < count
        trace.put("A_MEN", int(write))
        trace.put("B_MEN", int(read))
        trace.put("A_ADDR", (taken - 1) % 512 if write else (count if taken > count else 0) % 512, 9)
        trace.put("B_ADDR", read_entry % 512 if read else (count if read_entry >= count else 0) % 512, 9)
        trace.put("A_DIN", data, 64)
        trace.put("B_DOUT", dout, 64)
        if write:
            memory[(taken - 1) % 512] = data
        if read:
            dout = memory[read_entry % 512]
        if 0 <= taken < count:
            data = stream[taken]
    return trace


def step_banks(stream, cycles, start):
    # The bank logic of the derivative's FIFO, edge by edge, with the reads of the release at e + 3
    trace = Trace()
    count = len(stream)
    take_bank = 0
    pending, address, data, dout = [0, 0], [0, 0], [0, 0], [0, 0]
    memory = [{}, {}]
    read_address = 0
    select = 0
    for cycle in range(cycles):
        taken = cycle - start
        accept = 0 <= taken < count
        read_entry = taken - 3
        read = 0 <= read_entry < count
        if read and read_address != read_entry % 512:
            raise BudgetError("the stepped read address left the entry order")
        load = [int(accept and take_bank == bank) for bank in (0, 1)]
        bank_read = [int(read and (read_address & 1) == bank) for bank in (0, 1)]
        bank_write = [int(pending[bank] and not bank_read[bank]) for bank in (0, 1)]
        for bank in (0, 1):
            if load[bank] and pending[bank] and not bank_write[bank]:
                raise BudgetError("a bank register was loaded over an entry that was not written")
            pin_address = (read_address >> 1) if bank_read[bank] else address[bank]
            trace.put(f"MEN{bank}", bank_write[bank] | bank_read[bank])
            trace.put(f"WEN{bank}", bank_write[bank])
            trace.put(f"REN{bank}", bank_read[bank])
            trace.put(f"ADDR{bank}", pin_address, 8)
            trace.put(f"DIN{bank}", data[bank], 64)
            trace.put(f"DOUT{bank}", dout[bank], 64)
            trace.put(f"pending{bank}", pending[bank])
            trace.put(f"pending_next{bank}", int(load[bank] or (pending[bank] and not bank_write[bank])))
            trace.put(f"address{bank}", address[bank], 8)
            trace.put(f"address_next{bank}", (address[bank] + bank_write[bank]) % 256, 8)
            trace.put(f"load{bank}", load[bank])
        trace.put("take_bank", take_bank)
        trace.put("take_bank_next", take_bank ^ int(accept))
        trace.put("select", select)
        trace.put("read_address", read_address, 9)
        trace.put("read_data", dout[select], 64)
        for bank in (0, 1):
            if bank_write[bank]:
                memory[bank][address[bank]] = data[bank]
            if bank_read[bank]:
                dout[bank] = memory[bank][read_address >> 1]
            pending[bank] = int(load[bank] or (pending[bank] and not bank_write[bank]))
            address[bank] = (address[bank] + bank_write[bank]) % 256
            if load[bank]:
                data[bank] = stream[taken]
        select = read_address & 1
        take_bank ^= int(accept)
        read_address = (read_address + int(read)) % 512
    return trace


# Register model

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            raise BudgetError("the register fit is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


FLOP_PINS = ("CLK", "D", "SCD", "Q")


def fit_flops(instances, activity):
    # Fit per-transition energies of the scan flop's pins to the FIFO flops of the release
    samples = []
    for name, (cell, internal, *_rest) in instances.items():
        if re.match(r"u_fifo\d\.", name) and cell.startswith("sg13g2_sdfrbpq_"):
            try:
                densities = [activity[f"{name}.{pin}"][0] for pin in FLOP_PINS]
            except KeyError as missing:
                raise BudgetError(f"no activity for {missing}")
            samples.append((name, densities, internal))
    if len(samples) < 100:
        raise BudgetError(f"only {len(samples)} FIFO flops to fit")
    scale = [max(sample[1][pin] for sample in samples) or 1.0 for pin in range(4)]
    matrix = [[sum(s[1][i] / scale[i] * s[1][j] / scale[j] for s in samples) for j in range(4)] for i in range(4)]
    vector = [sum(s[1][i] / scale[i] * s[2] for s in samples) for i in range(4)]
    energies = [value / scale[pin] for pin, value in enumerate(solve(matrix, vector))]
    return dict(zip(FLOP_PINS, energies)), samples


def flop_w(energies, densities):
    return sum(energies[pin] * densities[pin] for pin in FLOP_PINS)


def group_of(name):
    return re.sub(r"\[\d+\]", "", name.split(".", 1)[1]).split("$")[0]


# Budget

def mean(values):
    values = list(values)
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description="Power budget of the Tarpon-SF-SP FIFO from a release sign-off run")
    parser.add_argument("run", help="the sign-off folder of the Tarpon-SF part (build/signoff/tarpon_sf)")
    parser.add_argument("--kit", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" /
                                         "libs.ref" / "sg13g2_sram" / "lib"),
                        help="the kit's memory Liberty folder")
    parser.add_argument("--case", default=str(ROOT / "tests" / "cases" / "workload"),
                        help="the workload case, whose candidates the run's bench sent")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    try:
        tables = budget(run, Path(arguments.kit), Path(arguments.case))
    except BudgetError as error:
        print(f"-- sp budget: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    print(tables, end="")


def budget(run, kit, case):
    # Read the run
    say(f"reading the sign-off run in {run}")
    figures, total_text = read_report(run)
    libraries = read_power_script(run)
    say(f"power check: {total_text}")
    part_mw = figures["power_mw"]
    workload_s = figures["workload_ns"] * 1e-9
    period_ns, cycles = read_clock_run(run)
    clock_density = 2.0 / (period_ns * 1e-9)
    activity = read_activity(run)
    instances = read_instances(run)
    say(f"{len(activity)} pin activities, {len(instances)} instance rows, clk {period_ns} ns for {cycles} cycles")

    # Read the Liberty
    two_library = Library(kit / f"{TWO_PORT}_{CORNER}.lib")
    one_library = Library(kit / f"{ONE_PORT}_{CORNER}.lib")
    two, one = two_library.cell(TWO_PORT), one_library.cell(ONE_PORT)
    stdcell = [library for library in libraries if "stdcell" in Path(library).name]
    if len(stdcell) != 1:
        raise BudgetError("the power run names no single standard-cell Liberty")
    standard = Library(stdcell[0])
    cells = {FLOP: standard.cell(FLOP), MUX: standard.cell(MUX)}
    try:
        voltage = float(standard.attrs["nom_voltage"])
    except (KeyError, ValueError):
        raise BudgetError(f"{standard.path} has no nominal voltage")
    say(f"Liberty read: {two_library.name}, {one_library.name}, {standard.name}")
    used = None
    for library in libraries:
        if "macro" in Path(library).name and f"cell({TWO_PORT})" in need(library).read_text().replace(" ", ""):
            used = Library(library).cell(TWO_PORT)
    if used is None or not power_groups_equal(used, two):
        raise BudgetError(f"the run's copy of {TWO_PORT} differs from the kit's in its power groups, or is missing")
    say(f"the run's {TWO_PORT} Liberty has the kit's power groups")

    # Check the macro model against the release's rows
    modelled = {}
    for lane in range(LANES):
        for half in ("low", "high"):
            name = f"u_fifo{lane}.u_sram_{half}.u_macro"
            if name not in instances or instances[name][0] != TWO_PORT:
                raise BudgetError(f"no {TWO_PORT} row for {name}")
            duties = {pin: activity[f"{name}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN",
                                                                     "B_REN", "A_BIST_MEN", "B_BIST_MEN",
                                                                     "A_BIST_WEN", "B_BIST_WEN", "A_BIST_REN",
                                                                     "B_BIST_REN")}
            parts = {}
            for key, (density, _) in activity.items():
                if not key.startswith(name + "."):
                    continue
                base = key[len(name) + 1:].split("[")[0]
                if base not in two.pins:
                    raise BudgetError(f"{key} is no pin of {TWO_PORT}")
                parts[base] = parts.get(base, 0.0) + input_internal_w(two, base, density, duties)
            measured = instances[name][1]
            if abs(sum(parts.values()) - measured) > MACRO_TOLERANCE * measured:
                raise BudgetError(f"{name}: the Liberty model gives {sum(parts.values()) * 1e3:.4f} mW internal, "
                                  f"the sign-off {measured * 1e3:.4f} mW")
            modelled[name] = parts
    worst = max(abs(sum(parts.values()) / instances[name][1] - 1) for name, parts in modelled.items())
    say(f"Liberty model of the 8 FIFO macros: internal power within {worst * 100:.4f}% of the sign-off's rows")

    # Step the workload through both FIFOs
    stream = read_stream(case)
    release, banks = [], []
    for lane in range(LANES):
        name = f"u_fifo{lane}.u_sram_low.u_macro"
        for pin in ("A_MEN", "B_MEN"):
            if round(activity[f"{name}.{pin}"][0] * workload_s) != 2:
                raise BudgetError(f"{name}.{pin} is not one unbroken burst, which the stepping assumes")
        writes = round(activity[f"{name}.A_MEN"][1] * workload_s / (period_ns * 1e-9))
        if writes != len(stream[lane]):
            raise BudgetError(f"lane {lane}: {writes} writes in the run against {len(stream[lane])} candidates")
        release.append(step_release(stream[lane], cycles, 10))
        banks.append(step_banks(stream[lane], cycles, 10))
        for half, offset in (("low", 0), ("high", 32)):
            macro = f"u_fifo{lane}.u_sram_{half}.u_macro"
            for bit in range(32):
                for pin, tolerance in (("A_DIN", 0), ("B_DOUT", 1)):
                    seen = round(activity[f"{macro}.{pin}[{bit}]"][0] * workload_s)
                    stepped = release[lane].toggles[pin][offset + bit]
                    if abs(seen - stepped) > tolerance:
                        raise BudgetError(f"{macro}.{pin}[{bit}]: {seen} toggles in the run, {stepped} stepped")
            for bit in range(9):
                seen = round(activity[f"{macro}.A_ADDR[{bit}]"][0] * workload_s)
                if seen != release[lane].toggles["A_ADDR"][bit]:
                    raise BudgetError(f"{macro}.A_ADDR[{bit}]: {seen} toggles in the run, "
                                      f"{release[lane].toggles['A_ADDR'][bit]} stepped")
    say("stepped workload gives the run's toggles at every FIFO macro's A_DIN, B_DOUT and A_ADDR pin")

    def density(count):
        return count / workload_s

    def duty(trace, name, bit=0):
        return trace.high[name][bit] / cycles

    # Flop energies, fitted to the release's FIFO flops
    energies, samples = fit_flops(instances, activity)
    fitted = {}
    for name, densities, internal in samples:
        entry = fitted.setdefault(group_of(name), [0.0, 0.0])
        entry[0] += internal
        entry[1] += flop_w(energies, dict(zip(FLOP_PINS, densities)))
    checked = ("input_data_q", "capture_data_q", "write_addr_q", "feed_data_q")
    for group in checked:
        measured, model = fitted[group]
        if abs(model / measured - 1) > GROUP_TOLERANCE:
            raise BudgetError(f"the flop fit gives {group} {model * 1e3:.4f} mW against {measured * 1e3:.4f} mW")
    say("flop energy per transition: " + ", ".join(f"{pin} {energy * 1e15:.1f} fJ"
                                                   for pin, energy in energies.items()))
    say("flop fit over the release's rows: " + ", ".join(f"{group} {fitted[group][1] / fitted[group][0] * 100:.1f}%"
                                                         for group in checked))

    # Read the netlist
    cells_v, pins_v, loads_v = read_netlist(run)
    say(f"netlist read: {len(cells_v)} instances")
    libraries_by_cell = {TWO_PORT: two, ONE_PORT: one, **cells}

    def pin_cap(instance, pin):
        cell = cells_v[instance]
        if cell not in libraries_by_cell:
            libraries_by_cell[cell] = standard.cell(cell)
        pins = libraries_by_cell[cell].pins
        base = pin.split("[")[0]
        if base not in pins or pins[base]["capacitance"] is None:
            raise BudgetError(f"no capacitance for {cell}/{pin}")
        return pins[base]["capacitance"]

    # Wire per sink, from the release's nets of the write data registers to the memories' data-in pins
    wires = []
    for lane in range(LANES):
        for bit in range(64):
            flop = f"u_fifo{lane}.input_data_q[{bit}]$_DFF_PP0_"
            toggles = activity.get(f"{flop}.Q", (0.0, 0.0))[0]
            if (flop, "Q") not in pins_v or flop not in instances:
                raise BudgetError(f"no Q net or power row for {flop}")
            if toggles <= 0:
                continue
            sinks = [(inst, pin) for inst, pin in loads_v[pins_v[(flop, "Q")]] if inst != flop]
            capacitance = 2 * instances[flop][2] / (toggles * voltage ** 2) * 1e12
            wires.append((capacitance - sum(pin_cap(inst, pin) for inst, pin in sinks)) / len(sinks))
    if len(wires) < 128:
        raise BudgetError(f"only {len(wires)} write data nets toggle")
    wire_pf = mean(wires)
    say(f"wire per sink from {len(wires)} write data nets: {wire_pf * 1e3:.2f} fF")

    # Clock tree share per transition at a sequential clock pin
    sequential = read_sequential(run)
    transitions = sum(activity[f"{instance}.{pin}"][0] for instance in sequential
                      for pin in ("CLK", "A_CLK", "B_CLK", "clk", "hclk") if f"{instance}.{pin}" in activity)
    if transitions <= 0:
        raise BudgetError("no clock pin activity at the sequential instances")
    share_j = figures["clock_power_mw"] * 1e-3 / transitions
    say(f"clock tree share: {figures['clock_power_mw']:.3f} mW over the clock pins of {len(sequential)} "
        f"sequential instances, {share_j * 1e15:.2f} fJ a transition")

    def tree_behind(gate):
        found = []
        nets = [pins_v.get((gate, "GCLK"))]
        while nets:
            net = nets.pop()
            for load, pin in loads_v.get(net, []):
                if pin == "A" and re.match(r"sg13g2_(buf|inv)_\d+$", cells_v[load]) and load not in found:
                    found.append(load)
                    nets.append(pins_v.get((load, "X")) or pins_v.get((load, "Y")))
        return found

    def switching_j(capacitance_pf):
        return 0.5 * voltage ** 2 * capacitance_pf * 1e-12

    flop_d = cells[FLOP].pins["D"]["capacitance"]
    mux = cells[MUX]
    mux_select = mux.pins["S"]["capacitance"] + wire_pf
    din_step = switching_j(two.pins["A_DIN"]["capacitance"] - one.pins["A_DIN"]["capacitance"])

    def mux_inputs_w(pins):
        duties = {name: value[1] for name, value in pins.items()}
        return sum(input_internal_w(mux, name, pins[name][0], duties, MUX_SLEW_NS) for name in ("A0", "A1", "S"))

    # Each lane
    lanes, figures_by_lane = [], []
    for lane in range(LANES):
        fifo = f"u_fifo{lane}"
        bank = banks[lane]
        rows = {}

        def rows_of(pattern):
            names = [name for name in instances if re.match(pattern, name)]
            if not names:
                raise BudgetError(f"no instance row matches {pattern}")
            return names

        def sums(names):
            return {pin: sum(activity[f"{name}.{pin}"][0] for name in names) for pin in FLOP_PINS}

        def column(names, index):
            return sum(instances[name][index] for name in names)

        # Memory pins
        macros = [f"{fifo}.u_sram_{half}.u_macro" for half in ("low", "high")]
        for macro in macros:
            for pin in ("A_BM", "B_BM", "A_DLY", "B_DLY"):
                values = [activity[key][0] for key in activity if key.startswith(f"{macro}.{pin}")]
                if not values or any(values):
                    raise BudgetError(f"{macro}.{pin} toggles in the run or has no activity")
        groups = {"clock": ("A_CLK", "B_CLK"), "din": ("A_DIN",), "bm": ("A_BM", "B_BM"),
                  "addr": ("A_ADDR", "B_ADDR", "A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"),
                  "dly": ("A_DLY", "B_DLY")}
        old = {key: sum(modelled[macro].get(pin, 0.0) for macro in macros for pin in pins)
               for key, pins in groups.items()}
        old["rest"] = column(macros, 4) - sum(old.values())
        new = dict.fromkeys(old, 0.0)
        states = {"write": 0.0, "read": 0.0, "both": 0.0}
        for b in (0, 1):
            duties = {"A_MEN": duty(bank, f"MEN{b}"), "A_WEN": duty(bank, f"WEN{b}"),
                      "A_REN": duty(bank, f"REN{b}"), "A_BIST_MEN": 0.0, "A_BIST_WEN": 0.0, "A_BIST_REN": 0.0}
            m, w, r = duties["A_MEN"], duties["A_WEN"], duties["A_REN"]
            states["write"] += m * w * (1 - r) / 2
            states["read"] += m * (1 - w) * r / 2
            states["both"] += m * w * r / 2
            new["clock"] += input_internal_w(one, "A_CLK", clock_density, duties)
            new["din"] += sum(input_internal_w(one, "A_DIN", density(count), duties)
                              for count in bank.toggles[f"DIN{b}"])
            new["addr"] += sum(input_internal_w(one, "A_ADDR", density(count), duties)
                               for count in bank.toggles[f"ADDR{b}"])
            for pin, signal in (("A_MEN", "MEN"), ("A_WEN", "WEN"), ("A_REN", "REN")):
                new["addr"] += input_internal_w(one, pin, density(bank.count(f"{signal}{b}")), duties)
            new["bm"] += input_internal_w(one, "A_BM", 0.0, duties)
            new["dly"] += input_internal_w(one, "A_DLY", 0.0, duties)
            new["rest"] += (one.leakage_nw * 1e-9
                            + switching_j(mux.pins["A0"]["capacitance"] + wire_pf) * density(bank.count(f"DOUT{b}")))
        for key in old:
            rows[key] = (old[key], new[key])

        # Write data registers, gates and gated trees
        flops = rows_of(rf"{fifo}\.input_data_q\[\d+\]\$")
        gate = f"{fifo}.u_gate_input.u_cell"
        tree = tree_behind(gate)
        if not tree:
            raise BudgetError(f"no clock tree behind {gate}")
        _, gate_internal, gate_switching, gate_leakage, gate_total = instances[gate]
        old_sum = sums(flops)
        new_q = density(sum(bank.count(f"DIN{b}") for b in (0, 1)))
        new_sum = {"CLK": sum(64 * density(2 * bank.high[f"load{b}"][0]) for b in (0, 1)), "D": 2 * old_sum["D"],
                   "Q": new_q, "SCD": old_sum["SCD"] * new_q / old_sum["Q"]}
        write_new = (column(flops, 1) + flop_w(energies, new_sum) - flop_w(energies, old_sum)
                     + (column(flops, 2) / old_sum["Q"] - din_step) * new_q
                     + switching_j(flop_d + wire_pf) * old_sum["D"] + 2 * column(flops, 3))
        tree_w = column(tree, 4)
        write_parts = {pin: energies[pin] * (new_sum[pin] - old_sum[pin]) for pin in FLOP_PINS}
        write_parts["second candidate load"] = switching_j(flop_d + wire_pf) * old_sum["D"]
        write_parts["second gate"] = gate_internal + gate_leakage
        rows["write"] = (column(flops, 4) + gate_total + tree_w,
                         write_new + 2 * (gate_internal + gate_leakage) + gate_switching + tree_w)

        # Read-data register and the memories' clock branches
        capture = rows_of(rf"{fifo}\.capture_data_q\[\d+\]\$")
        branches = rows_of(rf"{fifo}_u_sram_(low|high)_clock_(root|leaf_\d+)$")
        stepped = bank.count("read_data")
        seen = round(sums(capture)["D"] * workload_s)
        if abs(stepped - seen) > 64:
            raise BudgetError(f"lane {lane}: {stepped} stepped read-data toggles, {seen} in the run")
        chosen = column(capture, 4) + column(branches, 4)
        rows["read"] = (chosen, chosen)
        capture_sum = sums(capture)
        both_q = density(sum(bank.count(f"DOUT{b}") for b in (0, 1)))
        both_sum = {"CLK": 2 * capture_sum["CLK"], "D": both_q, "Q": both_q,
                    "SCD": capture_sum["SCD"] * both_q / capture_sum["Q"]}
        leaves = [name for name in branches if "_leaf_" in name]
        rejected = (chosen + flop_w(energies, both_sum) - flop_w(energies, capture_sum)
                    + switching_j(mux.pins["A0"]["capacitance"] + wire_pf) * both_q
                    + column(capture, 3) + len(leaves) * mean(instances[name][4] for name in leaves))

        # Bank registers against the release's write address
        address = rows_of(rf"{fifo}\.write_addr_q\[\d+\]\$")
        address_sum = sums(address)
        bank_flops = 1 + 2 + 16 + 1
        bank_q = density(sum(bank.count(name) for name in ("take_bank", "pending0", "pending1", "address0",
                                                            "address1", "select")))
        bank_d = density(sum(bank.count(name) for name in ("take_bank_next", "pending_next0", "pending_next1",
                                                            "address_next0", "address_next1"))
                         + sum(bank.toggles["read_address"][:1]))
        bank_sum = {"CLK": bank_flops * clock_density, "D": bank_d, "Q": bank_q,
                    "SCD": address_sum["SCD"] * bank_q / address_sum["Q"]}
        rows["bank"] = (column(address, 4),
                        column(address, 1) + flop_w(energies, bank_sum) - flop_w(energies, address_sum)
                        + column(address, 2) / address_sum["Q"] * bank_q
                        + bank_flops / len(address) * column(address, 3))

        # Multiplexers and their select nets
        select = (density(bank.count("select")), duty(bank, "select"))
        multiplexers = 0.0
        for bit in range(64):
            pins = {"A0": (density(bank.toggles["DOUT0"][bit]), duty(bank, "DOUT0", bit)),
                    "A1": (density(bank.toggles["DOUT1"][bit]), duty(bank, "DOUT1", bit)), "S": select,
                    "X": (density(bank.toggles["read_data"][bit]), duty(bank, "read_data", bit))}
            multiplexers += (output_internal_w(mux, "X", pins, MUX_SLEW_NS, flop_d + wire_pf)
                             + mux_inputs_w(pins) + switching_j(flop_d + wire_pf) * pins["X"][0])
        multiplexer_parts = {"select multiplexers": multiplexers,
                             "select net": switching_j(64 * mux_select) * select[0]}
        multiplexers += multiplexer_parts["select net"]
        for b in (0, 1):
            read_select = (density(bank.count(f"REN{b}")), duty(bank, f"REN{b}"))
            load = one.pins["A_ADDR"]["capacitance"] + wire_pf
            for bit in range(8):
                pins = {"A0": (density(bank.toggles[f"address{b}"][bit]), duty(bank, f"address{b}", bit)),
                        "A1": (density(bank.toggles["read_address"][bit + 1]), duty(bank, "read_address", bit + 1)),
                        "S": read_select, "X": (density(bank.toggles[f"ADDR{b}"][bit]), duty(bank, f"ADDR{b}", bit))}
                multiplexers += (output_internal_w(mux, "X", pins, MUX_SLEW_NS, load)
                                 + mux_inputs_w(pins) + switching_j(load) * pins["X"][0])
            multiplexers += switching_j(8 * mux_select) * read_select[0]
        multiplexers += (64 + 16) * mux.leakage_nw * 1e-9
        multiplexer_parts["address multiplexers and their select nets"] = multiplexers - sum(multiplexer_parts.values())
        rows["mux"] = (0.0, multiplexers)

        # Clock tree share of the every-cycle bank flops and the write gates
        rows["share"] = ((len(address) + 1) * clock_density * share_j, (bank_flops + 2) * clock_density * share_j)
        lanes.append(rows)

        # Clock pins with the enables' states taken jointly, one rise energy a cycle in the state
        joint_old = sum(activity[f"{macro}.{enable}"][1] * cycles * state_energy(two, clock, when)
                        for macro in macros for clock, enable, when in (
                            ("A_CLK", "A_WEN", "A_MEN & A_WEN & !A_REN"), ("B_CLK", "B_REN", "B_MEN & !B_WEN & B_REN")))
        joint_new = sum(bank.high[f"{enable}{b}"][0] * state_energy(one, "A_CLK", when) for b in (0, 1)
                        for enable, when in (("WEN", "A_MEN & A_WEN & !A_REN"), ("REN", "A_MEN & !A_WEN & A_REN")))
        joint = (joint_old * 1e-12 / workload_s, joint_new * 1e-12 / workload_s)

        # Activity figures
        old_duties = {pin: activity[f"{macros[0]}.{pin}"][1] for pin in ("A_MEN", "A_WEN", "B_MEN", "B_REN")}
        figures_by_lane.append({
            "candidates": len(stream[lane]),
            "release write duty": old_duties["A_WEN"],
            "release read duty": old_duties["B_REN"],
            "release write state": old_duties["A_MEN"] * old_duties["A_WEN"],
            "release read state": old_duties["B_MEN"] * old_duties["B_REN"],
            "bank men": mean(duty(bank, f"MEN{b}") for b in (0, 1)),
            "bank write duty": mean(duty(bank, f"WEN{b}") for b in (0, 1)),
            "bank read duty": mean(duty(bank, f"REN{b}") for b in (0, 1)),
            "bank states": states,
            "release din": mean(activity[f"{macro}.A_DIN[{bit}]"][0] for macro in macros for bit in range(32))
            * workload_s / cycles,
            "bank din": mean(count for b in (0, 1) for count in bank.toggles[f"DIN{b}"]) / cycles,
            "release address": mean(sum(activity[f"{macro}.{pin}[{bit}]"][0] for pin in ("A_ADDR", "B_ADDR")
                                        for bit in range(9)) for macro in macros) * workload_s / cycles,
            "bank address": mean(bank.count(f"ADDR{b}") for b in (0, 1)) / cycles,
            "joint": joint,
            "write parts": write_parts,
            "multiplexer parts": multiplexer_parts,
            "rejected": rejected,
            "chosen": chosen,
        })
    for key, label in (("write parts", "write registers"), ("multiplexer parts", "multiplexers")):
        say(f"{label}, change per lane: " + ", ".join(
            f"{part} {mean(entry[key][part] for entry in figures_by_lane) * 1e3:+.4f} mW"
            for part in figures_by_lane[0][key]))
    say("lanes priced: " + ", ".join(f"lane {lane} {sum(new for _, new in rows.values()) * 1e3:.3f} mW"
                                     for lane, rows in enumerate(lanes)))
    return render(lanes, figures_by_lane, part_mw, cycles, two, one)


ITEMS = (
    ("clock", "Memory clock pins (A_CLK, B_CLK)"),
    ("din", "Memory data-in pins (A_DIN)"),
    ("bm", "Memory bit-mask pins (A_BM, B_BM), tied high"),
    ("addr", "Memory address and enable pins"),
    ("dly", "Memory delay pins (A_DLY, B_DLY), tied high"),
    ("rest", "Memory leakage and read-data nets"),
    ("write", "Write data registers, their clock gates and gated trees"),
    ("read", "Read-data register and the memories' clock branches"),
    ("bank", "Bank registers (release 2.0: write address)"),
    ("mux", "Bank and address multiplexers with their select nets"),
    ("share", "Clock tree share of the every-cycle bank flops and the write gates"),
)


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def render(lanes, figures_by_lane, part_mw, cycles, two, one):
    def milliwatts(value):
        return f"{value * 1e3:.3f}"

    def lane_mean(key, index):
        return mean(rows[key][index] for rows in lanes)

    def die(key, index):
        return sum(rows[key][index] for rows in lanes)

    # Budget by item
    rows = []
    for key, label in ITEMS:
        rows.append([label, milliwatts(lane_mean(key, 0)), milliwatts(lane_mean(key, 1)),
                     milliwatts(die(key, 0)), milliwatts(die(key, 1)),
                     f"{(die(key, 1) - die(key, 0)) * 1e3:+.3f}"])
    old_items = sum(die(key, 0) for key, _ in ITEMS) * 1e3
    new_items = sum(die(key, 1) for key, _ in ITEMS) * 1e3
    rest = part_mw - old_items
    estimate = rest + new_items
    rows.append(["Items above", f"{old_items / LANES:.3f}", f"{new_items / LANES:.3f}", f"{old_items:.3f}",
                 f"{new_items:.3f}", f"{new_items - old_items:+.3f}"])
    rows.append(["Rest of the part, unchanged", "", "", f"{rest:.3f}", f"{rest:.3f}", "+0.000"])
    rows.append(["Whole part at the workload", "", "", f"{part_mw:.3f}", f"{estimate:.3f}",
                 f"{estimate - part_mw:+.3f}"])
    budget = list_table("Power at the workload, typical corner (mW)",
                        ["Item", "Release 2.0, per lane", "SP, per lane", "Release 2.0, die", "SP, die",
                         "Change, die"], rows, (40, 12, 12, 12, 12, 12))

    bars = list_table("The estimate against the part's bars (mW)",
                      ["Bar", "Power", "Margin of the estimate"],
                      [["Goal, the sign-off's limit", f"{GOAL_MW:.1f}", f"{GOAL_MW - estimate:+.3f}"],
                       ["Target of the derivative", f"{TARGET_MW:.1f}", f"{TARGET_MW - estimate:+.3f}"]],
                      (40, 15, 25))

    # Clock pins weighted jointly
    joint_old = sum(entry["joint"][0] for entry in figures_by_lane)
    joint_new = sum(entry["joint"][1] for entry in figures_by_lane)
    weighting = list_table("Memory clock pins of the die by the weighting of their states (mW)",
                           ["Weighting", "Release 2.0", "SP", "Change"],
                           [["Product of the pins' duties, as the sign-off weights them", milliwatts(die("clock", 0)),
                             milliwatts(die("clock", 1)), f"{(die('clock', 1) - die('clock', 0)) * 1e3:+.3f}"],
                            ["Joint states of the enables, cycle by cycle", milliwatts(joint_old),
                             milliwatts(joint_new), f"{(joint_new - joint_old) * 1e3:+.3f}"]], (50, 15, 15, 15))

    # Read-data register options
    chosen = mean(figure["chosen"] for figure in figures_by_lane)
    rejected = mean(figure["rejected"] for figure in figures_by_lane)
    options = list_table("Read-data register options, with the memories' clock branches (mW)",
                         ["Option", "Per lane", "Die"],
                         [["One 64-bit register behind the bank select (chosen)", milliwatts(chosen),
                           milliwatts(LANES * chosen)],
                          ["128 flops at both banks' pins, the select behind them (rejected)", milliwatts(rejected),
                           milliwatts(LANES * rejected)],
                          ["Saving of the chosen register", milliwatts(rejected - chosen),
                           milliwatts(LANES * (rejected - chosen))]], (50, 15, 15))

    # Release 2.0's FIFO memories
    total = sum(die(key, 0) for key in ("clock", "din", "bm", "addr", "dly", "rest"))
    parts = [("Clock pins (A_CLK, B_CLK)", die("clock", 0)), ("Data-in pins (A_DIN)", die("din", 0)),
             ("Other: address and enable pins, leakage, read-data nets",
              die("bm", 0) + die("addr", 0) + die("dly", 0) + die("rest", 0))]
    split = list_table(f"Release 2.0's eight {TWO_PORT} (mW)",
                       ["Part", "Per memory", "Per lane", "Die", "Share"],
                       [[label, milliwatts(value / 8), milliwatts(value / LANES), milliwatts(value),
                         f"{value / total * 100:.1f}%"] for label, value in parts]
                       + [["Total, the sign-off's rows", milliwatts(total / 8), milliwatts(total / LANES),
                           milliwatts(total), "100.0%"]], (50, 12, 12, 12, 12))

    # Activities
    def figure(key):
        return mean(entry[key] for entry in figures_by_lane)

    states = {name: mean(entry["bank states"][name] for entry in figures_by_lane) for name in ("write", "read", "both")}
    activities = list_table("Activities at the workload, mean of the four lanes",
                            ["Figure", "Release 2.0, per memory", "SP, per bank"],
                            [["clk cycles of the run, candidates per lane", f"{cycles}, {figure('candidates'):.0f}",
                              f"{cycles}, {figure('candidates'):.0f}"],
                             ["Write duty (A_WEN)", f"{figure('release write duty'):.4f}",
                              f"{figure('bank write duty'):.4f}"],
                             ["Read duty (B_REN, A_REN)", f"{figure('release read duty'):.4f}",
                              f"{figure('bank read duty'):.4f}"],
                             ["Enable duty (A_MEN)", f"{figure('release write duty'):.4f}",
                              f"{figure('bank men'):.4f}"],
                             ["Weight of the clock pin's write state", f"{figure('release write state'):.4f} (A_CLK)",
                              f"{states['write']:.4f}"],
                             ["Weight of the clock pin's read state", f"{figure('release read state'):.4f} (B_CLK)",
                              f"{states['read']:.4f}"],
                             ["Weight of the clock pin's write-and-read state", "0", f"{states['both']:.4f}"],
                             ["Data-in toggles per bit and cycle", f"{figure('release din'):.4f}",
                              f"{figure('bank din'):.4f}"],
                             ["Address-pin toggles per cycle", f"{figure('release address'):.4f}",
                              f"{figure('bank address'):.4f}"]], (50, 25, 25))

    # Liberty figures
    def pin_energy(cell, pin):
        power = [power for power in cell.pins[pin]["powers"] if power.when and power.when == ("pin", "A_MEN")]
        if len(power) != 1:
            raise BudgetError(f"{cell.name}/{pin} has no state A_MEN")
        return power[0].tables["rise_power"].values[0], power[0].tables["fall_power"].values[0]

    two_din, one_din = pin_energy(two, "A_DIN"), pin_energy(one, "A_DIN")
    two_bm, one_bm = pin_energy(two, "A_BM"), pin_energy(one, "A_BM")
    liberty = list_table(f"Typical Liberty figures ({CORNER}, pJ a transition)",
                         ["Figure", TWO_PORT, ONE_PORT],
                         [["Clock pin, write state (A_MEN & A_WEN & !A_REN)",
                           f"{state_energy(two, 'A_CLK', 'A_MEN & A_WEN & !A_REN'):.4f}",
                           f"{state_energy(one, 'A_CLK', 'A_MEN & A_WEN & !A_REN'):.4f}"],
                          ["Clock pin, read state (B_CLK or A_CLK, MEN & !WEN & REN)",
                           f"{state_energy(two, 'B_CLK', 'B_MEN & !B_WEN & B_REN'):.4f}",
                           f"{state_energy(one, 'A_CLK', 'A_MEN & !A_WEN & A_REN'):.4f}"],
                          ["Clock pin, write-and-read state",
                           f"{state_energy(two, 'A_CLK', 'A_MEN & A_WEN & A_REN'):.4f}",
                           f"{state_energy(one, 'A_CLK', 'A_MEN & A_WEN & A_REN'):.4f}"],
                          ["Data-in pin with A_MEN, rise and fall", f"{two_din[0]:.4f}, {two_din[1]:.4f}",
                           f"{one_din[0]:.4f}, {one_din[1]:.4f}"],
                          ["Bit-mask pin with A_MEN, rise and fall", f"{two_bm[0]:.4f}, {two_bm[1]:.4f}",
                           f"{one_bm[0]:.4f}, {one_bm[1]:.4f}"],
                          ["Leakage (nW)", f"{two.leakage_nw:.1f}", f"{one.leakage_nw:.1f}"]], (50, 25, 25))
    return "\n".join((budget, bars, split, weighting, options, activities, liberty))


if __name__ == "__main__":
    main()
