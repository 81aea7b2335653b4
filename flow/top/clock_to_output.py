#!/usr/bin/env python3
# Clock-to-output of two corner views

import re
import sys


# Collect the first entry of each clock-to-output table, by clock and side
# A timing group with an sdf_cond holds the early times and one without it the late times.
def clock_to_output(path):
    figures = {}
    pin = None
    group = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            continue
        if text.startswith("timing()") or text.startswith("timing ()"):
            group = {"pin": pin, "clock": None, "edge": False, "early": False, "values": []}
            continue
        if group is None:
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', text)
        if match:
            group["clock"] = match.group(1)
        elif re.match(r"timing_type\s*:\s*rising_edge", text):
            group["edge"] = True
        elif text.startswith("sdf_cond"):
            group["early"] = True
        elif re.match(r"cell_(rise|fall)\s*\(", text):
            group["table"] = True
        elif text.startswith("values(") and group.pop("table", False):
            group["values"].append(float(re.match(r'values\(\s*"\s*([-0-9.eE+]+)', text).group(1)))
        if group["edge"] and group["clock"] and len(group["values"]) == 2:
            side = "early" if group["early"] else "late"
            figures.setdefault((group["clock"], side), []).extend(group["values"])
            group = None
    return figures


slow = clock_to_output(sys.argv[1])
fast = clock_to_output(sys.argv[2])
if not slow:
    print(f"-- clock-to-output: FAILED, no clock-to-output arcs in {sys.argv[1]}")
    sys.exit(1)

# Compare the slowest late and the fastest early figure of each clock
failed = False
for clock, side in sorted(slow):
    if (clock, side) not in fast:
        print(f"-- clock-to-output: FAILED, {clock} {side} arcs missing from {sys.argv[2]}")
        failed = True
        continue
    pick = max if side == "late" else min
    slow_figure = pick(slow[clock, side])
    fast_figure = pick(fast[clock, side])
    verdict = "fast below slow" if fast_figure < slow_figure else "FAILED, fast not below slow"
    failed |= fast_figure >= slow_figure
    print(f"-- clock-to-output of {clock}, {side}: slow {slow_figure:.3f} ns, fast {fast_figure:.3f} ns, {verdict}")
sys.exit(1 if failed else 0)
