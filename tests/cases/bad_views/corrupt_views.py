#!/usr/bin/env python3
"""Corrupted copies of the top's abstract and one timing model, for the view check's bad case.

Usage: corrupt_views.py --lef TOP.lef --liberty TOP_CORNER.lib --out FOLDER

The abstract loses 1.26 um of height, seg_valid[0] moves 4.8 um along the east edge, VSS loses its pins on
TopMetal2 and Metal3 loses its obstruction. The model's setup of cand_valid[0] grows by 0.05 ns. Each of
these must fail the check.
"""
import argparse
import os
import re

MOVED_PIN = "seg_valid[0]"
SLOWER_PIN = "cand_valid[0]"
SETUP_ADDED = 0.05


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    corrupt_lef(arguments.lef, os.path.join(arguments.out, os.path.basename(arguments.lef)))
    corrupt_liberty(arguments.liberty, os.path.join(arguments.out, os.path.basename(arguments.liberty)))
    print(f"-- views: corrupted copies of {arguments.lef} and {arguments.liberty} in {arguments.out}")


if __name__ == "__main__":
    main()
