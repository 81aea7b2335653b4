#!/usr/bin/env python3
"""Power by item and by kind from sign-off power runs"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_map import read_def  # noqa: E402

CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")

# Items named by instance, the same in every release that has them
ITEMS = (
    ("synchronizer flops", re.compile(r"^u_control\.g_lane\[\d\]\.u_mask_sync\.")),
    ("mask flops", re.compile(r"^u_control\.u_ahb_slave\.mask_q")),
    ("mask clock gate", re.compile(r"^u_control\.u_ahb_slave\.u_mask_gate\.")),  # and its tree, from the DEF
    ("spare clock gates", re.compile(r"^spare_clock_gate_[a-z]+\d+$")),
    ("spare gates' trees", re.compile(r"^spare_clock_gate_[a-z]+\d+_clock_tree")),
    ("other spare cells", re.compile(r"^spare_(g\d+_|clock_gate_[a-z]+\d+_tielo)")),
)


def fail(message):
    print(f"-- power items: FAIL {message}")
    sys.exit(1)


def read_instances(path):
    power = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def tree_behind(inst, cells, pin_net, net_pins):
    """The tree buffers behind a clock gate's output"""
    found = []
    nets = [pin_net.get((inst, "GCLK"))]
    while nets:
        net = nets.pop()
        for load, pin in net_pins.get(net, []):
            if pin == "A" and TREE_CELL.match(cells.get(load, ("",))[0]) and load not in found:
                found.append(load)
                nets.append(pin_net.get((load, "X")))
    return found


def gate_leaves(cells, pin_net, net_pins):
    """The tree builder's leaves whose net drives a clock gate's clock pin, with the gates that each drives"""
    leaves = {}
    for net, pins in net_pins.items():
        gates = [inst for inst, pin in pins if pin == "CLK" and cells.get(inst, ("",))[0] in CLOCK_GATES]
        drivers = [inst for inst, pin in pins if pin == "X" and TREE_CELL.match(cells.get(inst, ("",))[0])]
        if gates and drivers and drivers[0].startswith("clkbuf_leaf_") and not any(
                inst.startswith("spare_") for inst in gates):
            leaves[drivers[0]] = (cells[drivers[0]][0], len(gates))
    return leaves


def kinds(report_path, tile_mw):
    report = json.load(open(report_path))
    check = report.get("checks", {}).get("power", {})
    figures = {name: entry["value"] for name, entry in check.get("figures", {}).items()}
    needed = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
              "leakage_power_mw")
    if check.get("status") != "pass" or any(name not in figures for name in needed):
        fail(f"{report_path} holds no passing power check with {', '.join(needed)}")
    tile = None
    for note in check.get("notes", []):
        match = re.search(r"each tarpon_tile counts with the ([\d.]+) mW", note)
        if match:
            tile = float(match.group(1))
    if tile is None and tile_mw is None:
        fail(f"{report_path}: no tile figure in the power check's notes, and no --tile-mw")
    if tile is None:
        # A run without the tile's own sign-off counts the tiles at nothing
        figures["power_mw"] += 4 * tile_mw
        figures["macro_power_mw"] += 4 * tile_mw
        tile = tile_mw
    return {
        "total": figures["power_mw"],
        "tiles": 4 * tile,
        "memories": figures["macro_power_mw"] - 4 * tile,
        "clock tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"],
        "leakage": figures["leakage_power_mw"],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-mw", type=float,
                        help="the tile's power, for a partial run whose notes give none")
    parser.add_argument("--run", action="append", required=True,
                        help="NAME=SIGNOFF_FOLDER:DEF, a sign-off folder with its power run and the layout it read")
    arguments = parser.parse_args()

    columns = []
    for text in arguments.run:
        name, _, rest = text.partition("=")
        folder, _, def_path = rest.partition(":")
        if not name or not folder or not def_path:
            fail(f"--run {text} is not NAME=SIGNOFF_FOLDER:DEF")
        print(f"-- power items: {name} from {folder} and {def_path}", file=sys.stderr)
        power = read_instances(Path(folder) / "power" / "instances.tsv")
        items = defaultdict(float)
        counts = defaultdict(int)
        for inst, (cell, milliwatts) in power.items():
            for item, pattern in ITEMS:
                if pattern.match(inst):
                    items[item] += milliwatts
                    counts[item] += 1
                    break
        cells, pin_net, net_pins = read_def(def_path)
        gate = "u_control.u_ahb_slave.u_mask_gate.u_cell"
        if gate in cells:
            tree = tree_behind(gate, cells, pin_net, net_pins)
            missing = [buffer for buffer in tree if buffer not in power]
            if missing:
                fail(f"{name}: the mask gate's tree buffer {missing[0]} has no power row")
            items["mask clock gate"] += sum(power[buffer][1] for buffer in tree)
            counts["mask clock gate"] += len(tree)
        leaves = gate_leaves(cells, pin_net, net_pins)
        missing = [leaf for leaf in leaves if leaf not in power]
        if missing:
            fail(f"{name}: {len(missing)} leaves in front of clock gates have no power row, such as {missing[0]}")
        items["leaves in front of clock gates"] = sum(power[leaf][1] for leaf in leaves)
        counts["leaves in front of clock gates"] = len(leaves)
        sizes = defaultdict(int)
        for master, _ in leaves.values():
            sizes[master.replace("sg13g2_", "")] += 1
        columns.append((name, kinds(Path(folder) / "report.json", arguments.tile_mw), items, counts, sizes))

    # Print both tables
    names = [column[0] for column in columns]
    print("kind (mW)\t" + "\t".join(names))
    for kind in ("total", "tiles", "memories", "clock tree", "registers", "logic", "leakage"):
        print(kind + "\t" + "\t".join(f"{column[1][kind]:.3f}" for column in columns))
    print()
    print("item (mW, cells)\t" + "\t".join(names))
    for item in [entry[0] for entry in ITEMS] + ["leaves in front of clock gates"]:
        print(item + "\t" + "\t".join(f"{column[2][item]:.4f} ({column[3][item]})" for column in columns))
    print("leaf sizes in front of clock gates\t" + "\t".join(
        " ".join(f"{size} {count}" for size, count in sorted(column[4].items())) for column in columns))


if __name__ == "__main__":
    main()
