#!/usr/bin/env python3
# Pin activity from net activity

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    # escape brackets only: the power tool takes dots and dollars as they are, and an escaped dot matches nothing
    return re.sub(r"([\[\]])", r"\\\1", name)


def parse_saif(path):
    text = open(path).read()
    duration = int(re.search(r"\(DURATION\s+(\d+)\)", text).group(1))
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", text).group(1).strip()
    scopes = {}
    stack = []
    in_net = False
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE "):
            stack.append(line[len("(INSTANCE "):].replace("\\", ""))
            scopes.setdefault(tuple(stack), {})
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and line.startswith("("):
            name, rest = line[1:].split(" (", 1)
            scopes[tuple(stack)][name.replace("\\", "")] = "(" + rest[:-1]
    return duration, timescale, scopes


def parse_netlist(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", open(path).read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            name = tokens[position + 1]
            position = tokens.index(";", position) + 1
            buses = {}
            cells = []
            while tokens[position] != "endmodule":
                statement = []
                while tokens[position] != ";":
                    statement.append(tokens[position])
                    position += 1
                position += 1
                if statement[0] in ("input", "output", "inout", "wire"):
                    if statement[1] == "[":
                        high, low = int(statement[2]), int(statement[4])
                        for signal in statement[6:]:
                            if signal != ",":
                                buses[plain(signal)] = (high, low)
                elif statement[0] not in ("assign",):
                    cells.append(statement)
            modules[name] = (buses, [connect(cell, buses) for cell in cells])
            position += 1
    return modules


def bits(tokens, buses):
    # expand a connection into single bits, most significant first
    if not tokens:
        return []
    if tokens[0] == "{":
        result = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += bits(part, buses)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return result + bits(part, buses)
    if re.match(r"\d+'", tokens[0]):
        return [None] * int(tokens[0].split("'")[0])
    name = plain(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def connect(statement, buses):
    cell, instance = statement[0], plain(statement[1])
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                depth += statement[end] == "("
                depth -= statement[end] == ")"
                end += 1
                if depth == 0:
                    break
            nets = bits(statement[position + 3:end - 1], buses)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            position = end
        else:
            position += 1
    return cell, instance, pins


def write_level(out, modules, module, scope, scopes, counts):
    nets = scopes.get(scope)
    if nets is None:
        sys.exit(f"power_activity: no activity for scope {'/'.join(scope)}")
    buses, cells = modules[module]
    for cell, instance, pins in cells:
        if cell in modules:
            out.write(f"(INSTANCE {escaped(instance)}\n")
            write_level(out, modules, cell, scope + (instance,), scopes, counts)
            out.write(")\n")
            continue
        rows = []
        for pin, net in pins.items():
            if net is None:
                continue
            if net in nets:
                rows.append(f"({escaped(pin)} {nets[net]})\n")
                counts[0] += 1
            else:
                counts[1] += 1
                if counts[1] <= 10:
                    print(f"power_activity: no activity for net {net} of {'/'.join(scope)}/{instance}")
        if rows:
            out.write(f"(INSTANCE {escaped(instance)}\n(NET\n{''.join(rows)})\n)\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="SAIF with the activity of every net")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the top in the activity, with /")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # read the nets' activity and the netlists
    duration, timescale, scopes = parse_saif(arguments.activity)
    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"power_activity: module {arguments.top} is not in the netlists")

    # write the activity again on the pins of every cell
    # The power tool looks a SAIF name up as a pin of the enclosing instance, so a net's own entry is lost.
    scope = tuple(arguments.scope.split("/"))
    counts = [0, 0]
    with open(arguments.out, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for name in scope:
            out.write(f"(INSTANCE {escaped(name)}\n")
        nets = scopes.get(scope, {})
        out.write("(NET\n" + "".join(f"({escaped(net)} {value})\n" for net, value in sorted(nets.items())) + ")\n")
        write_level(out, modules, arguments.top, scope, scopes, counts)
        out.write(")\n" * (len(scope) + 1))
    print(f"power_activity: {counts[0]} pins with activity, {counts[1]} without, over {duration} x {timescale}")
    if counts[0] == 0 or counts[1] * 20 > counts[0]:
        sys.exit(1)


if __name__ == "__main__":
    main()
