#!/usr/bin/env python3
"""Corrupted copies of the top's abstract, timing models and shift SDC, for the view check's bad case.

Usage: corrupt_views.py --lef TOP.lef --setup-liberty FUNC_SLOW.lib --reset-liberty FUNC_FAST.lib
                        --output-liberty SHIFT_SLOW.lib --sdc SHIFT.sdc --out FOLDER

The abstract loses 1.26 um of height, seg_valid[0] moves 4.8 um along the east edge, VSS loses its pins on
TopMetal2 and Metal3 loses its obstruction. The setup of cand_valid[0] grows by 0.05 ns in the first model,
rst_n gets a setup arc on clk in the second, and in the third scan_out[16] comes 0.1 ns later and the tile chain
port scan_out[5] 0.03 ns later (more than the chain ports' tolerance of 0.02 ns, less than the 0.075 ns that it
was before). The SDC gives scan_in[16] 0.5 ns more input budget. Each of these must fail the check.
"""
import argparse
import os
import re

MOVED_PIN = "seg_valid[0]"
SLOWER_PIN = "cand_valid[0]"
SETUP_ADDED = 0.05
RESET_PIN = "rst_n"
LATER_PINS = {"scan_out[16]": 0.1, "scan_out[5]": 0.03}
BUDGET_PIN = "scan_in[16]"
BUDGET_ADDED = 0.5


def corrupt_lef(source, target):
    pin = None
    in_obs = False
    layer = None
    skip = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.replace(";", " ").split()
            if words and words[0] == "SIZE":
                height = float(words[3]) - 1.26
                line = f"  SIZE {words[1]} BY {height:.2f} ;\n"
            elif words and words[0] == "PIN":
                pin = words[1]
            elif words and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words and words[0] == "OBS":
                in_obs = True
            elif words and words[0] == "LAYER":
                layer = words[1]
                skip = (pin == "VSS" and layer == "TopMetal2") or (in_obs and layer == "Metal3")
                if skip:
                    continue
            elif words and words[0] == "RECT":
                if skip:
                    continue
                if pin == MOVED_PIN:
                    x1, y1, x2, y2 = (float(value) for value in words[1:5])
                    line = f"        RECT  {x1} {y1 + 4.8:.2f} {x2} {y2 + 4.8:.2f} ;\n"
            else:
                skip = False
            out.write(line)


def corrupt_liberty(source, target):
    pin = None
    setup = False
    in_values = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                setup = False
            elif re.match(r"timing\s*\(", text):
                setup = False
            elif re.match(r"timing_type\s*:\s*setup_rising", text):
                setup = pin == SLOWER_PIN
            if setup and "values(" in text:
                in_values = True
            if in_values:
                line = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                              lambda number: f"{float(number.group(0)) + SETUP_ADDED:.5f}", line)
                if ");" in text:
                    in_values = False
            out.write(line)


# Give the reset a setup arc on clk, which the functional model must not have
def add_reset_arc(source, target):
    with open(source) as handle:
        lines = handle.readlines()
    start = next(number for number, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{RESET_PIN}"?\s*\)', line))
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            break
    arc = ["      timing() {\n", '        related_pin : "clk";\n', "        timing_type : setup_rising;\n",
           "        rise_constraint(scalar) {\n", '          values("-1.2");\n', "        }\n", "      }\n"]
    with open(target, "w") as out:
        out.writelines(lines[:number] + arc + lines[number:])


# Delay every clock-to-output table of one output
def delay_output(source, target):
    pin = None
    in_delay = False
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
            if pin in LATER_PINS and re.match(r"cell_(rise|fall)\s*\(", text):
                in_delay = True
            if in_delay:
                line = re.sub(r"-?\d+\.\d+(?:[eE][-+]?\d+)?",
                              lambda number: f"{float(number.group(0)) + LATER_PINS[pin]:.5f}", line)
                if ");" in text:
                    in_delay = False
            out.write(line)


# Give one input its own, larger budget, taken out of the line that it shares with others
def widen_budget(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    pattern = re.compile(r"^(set_input_delay .*-max )([\d.]+) \[get_ports \{(.*)\}\]$")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match and BUDGET_PIN in match.group(3).split():
            others = [name for name in match.group(3).split() if name != BUDGET_PIN]
            lines[number] = f"{match.group(1)}{match.group(2)} [get_ports {{{' '.join(others)}}}]"
            budget = float(match.group(2)) + BUDGET_ADDED
            lines.insert(number + 1, f"{match.group(1)}{budget:.1f} [get_ports {{{BUDGET_PIN}}}]")
            break
    else:
        raise ValueError(f"no input delay of {BUDGET_PIN} in {source}")
    with open(target, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--setup-liberty", required=True)
    parser.add_argument("--reset-liberty", required=True)
    parser.add_argument("--output-liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def target(path):
        return os.path.join(arguments.out, os.path.basename(path))

    corrupt_lef(arguments.lef, target(arguments.lef))
    corrupt_liberty(arguments.setup_liberty, target(arguments.setup_liberty))
    add_reset_arc(arguments.reset_liberty, target(arguments.reset_liberty))
    delay_output(arguments.output_liberty, target(arguments.output_liberty))
    widen_budget(arguments.sdc, target(arguments.sdc))
    print(f"-- views: corrupted copies of {arguments.lef}, three models and {arguments.sdc} in {arguments.out}")


if __name__ == "__main__":
    main()
