"""Tile supply feed points from the top's grid"""
import argparse
import math
import re
import sys

BEGIN = "# Feed points: the top's TopMetal1 straps over the tile's Metal5 straps, common to every tile"
END = "# End of feed points"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"-- tile power sources: FAIL, {message}")
    sys.exit(1)


def tcl_settings(path, array):
    values = {}
    for match in re.finditer(rf"^set {array}\((\w+)\) (\{{[^}}]*\}}|\S+)", open(path).read(), re.M):
        values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_tile(path):
    """Die, design name and Metal5 supply straps of the tile, in um"""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    die = [int(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {net: [] for net in NETS}
    net = None
    for line in special.splitlines():
        name = re.match(r"^\s+- (\S+)", line)
        if name:
            net = name.group(1)
            continue
        stripe = re.search(r"Metal5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe and net in straps:
            width, x1, y1, x2, y2 = (int(value) / units for value in stripe.groups())
            if y1 == y2:
                straps[net].append({"y": y1, "low": min(x1, x2), "high": max(x1, x2), "width": width})
    for net in NETS:
        if not straps[net]:
            fail(f"no level Metal5 strap of {net} in {path}")
    return design, die, straps


def lanes_of(rule, tile_width):
    phase, period = float(rule["phase"]), float(rule["period"])
    count = math.floor((tile_width - phase) / period) + 1
    return [phase + index * period for index in range(count)]


def grid_from_rule(straps_file, top_settings, kit_file, tile_width):
    """Tile origins and TopMetal1 straps as the top's floorplan and grid place them"""
    rule = dict(zip(*[iter(tcl_settings(straps_file, "straps")["TopMetal1"].split())] * 2))
    top = tcl_settings(top_settings, "top")
    site = float(tcl_settings(kit_file, "kit")["site_width"])
    period, phase, width = float(rule["period"]), float(rule["phase"]), float(rule["width"])

    # Place the tiles as the floorplan does: whole sites, one column pitch apart
    first_x = math.ceil(float(top["west_strip"]) / site - 1e-6) * site
    pitch = math.floor((tile_width + float(top["tile_channel"])) / site + 1e-6) * site
    origins = {f"column {lane}": (first_x + lane * pitch, 0.0) for lane in range(int(top["lanes"]))}

    # The grid takes its offset from the first tile and starts with a VSS strap, the grid generator's default
    core_x = float(top["margin_x"])
    start = first_x - core_x + phase
    offset = start - math.floor(start / period) * period
    straps = []
    last = max(x for x, _ in origins.values()) + tile_width
    index = 0
    while core_x + offset + index * period < last + period:
        straps.append({"net": NETS[(index + 1) % 2], "x": round(core_x + offset + index * period, 4),
                       "width": width, "low": -math.inf, "high": math.inf})
        index += 1
    return origins, straps


def grid_from_def(path, tile_name):
    """Tile origins, TopMetal1 straps and Metal5 to TopMetal1 vias of a top DEF"""
    origins = {}
    straps = []
    vias = {net: [] for net in NETS}
    via_layers = {}
    units = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS":
                match = re.search(r"^\s+- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
                if match:
                    via_layers[match.group(1)] = {match.group(2), match.group(3)}
            elif section == "COMPONENTS" and f" {tile_name} " in line:
                match = re.search(r"^\s+- (\S+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"unplaced tile in {path}: {line.strip()}")
                if match.group(4) != "N":
                    fail(f"{match.group(1)} stands in orientation {match.group(4)}, and only N is handled")
                origins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "SPECIALNETS":
                name = re.match(r"^\s+- (\S+)", line)
                if name:
                    net = name.group(1)
                    continue
                if net not in NETS:
                    continue
                stripe = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if stripe:
                    width, x1, y1, x2, y2 = (int(value) / units for value in stripe.groups())
                    if x1 == x2:
                        straps.append({"net": net, "x": x1, "width": width, "low": min(y1, y2), "high": max(y1, y2)})
                    continue
                via = re.search(r"Metal5 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", line)
                if via and via_layers.get(via.group(3)) == {"Metal5", "TopMetal1"}:
                    vias[net].append((int(via.group(1)) / units, int(via.group(2)) / units))
    if units is None or not origins:
        fail(f"no {tile_name} instance in {path}")
    if not straps:
        fail(f"no upright TopMetal1 strap of VDD or VSS in {path}")
    return origins, straps, vias


def crossings(origin, die, tile_straps, lanes, rule, straps, vias, instance):
    """Feed points of one tile, and the lanes that hold a strap of the top"""
    origin_x, origin_y = origin
    width, height = die[2] - die[0], die[3] - die[1]
    half_lane = float(rule["width"]) / 2
    points = set()
    held = {}
    missing_vias = 0
    for strap in straps:
        x = strap["x"] - origin_x
        if x + strap["width"] / 2 <= 0 or x - strap["width"] / 2 >= width:
            continue
        if strap["high"] <= origin_y or strap["low"] >= origin_y + height:
            continue

        # Check that the strap stands in a lane and is no wider than the lane's strap
        lane = min(range(len(lanes)), key=lambda index: abs(lanes[index] - x))
        if abs(lanes[lane] - x) > 0.001 or strap["width"] > 2 * half_lane + 0.001:
            fail(f"{strap['net']} TopMetal1 strap at x = {strap['x']:.3f} um, {x:.3f} um in {instance}, "
                 f"is off the tile's strap lanes")
        held.setdefault(lane, set()).add(strap["net"])

        # Take every crossing with a Metal5 strap of the same net, where a via lands if the DEF gives vias
        for metal5 in tile_straps[strap["net"]]:
            y = metal5["y"]
            if not (metal5["low"] <= x <= metal5["high"] and strap["low"] <= y + origin_y <= strap["high"]):
                continue
            if vias is not None and not any(
                    abs(via_x - strap["x"]) <= strap["width"] / 2 and abs(via_y - origin_y - y) <= metal5["width"] / 2
                    for via_x, via_y in vias[strap["net"]]):
                missing_vias += 1
                continue
            points.add((strap["net"], round(x, 4), round(y, 4)))
    if missing_vias:
        print(f"-- tile power sources: {instance} lacks a Metal5 to TopMetal1 via at {missing_vias} crossings, "
              f"which are left out")
    return points, held


def write_config(path, points, origin):
    lines = [BEGIN, f"# Written by scripts/tile_power_sources.py from {origin}", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        entries = [f'["Metal5", {x:g}, {y:g}]' for _, x, y in sorted(p for p in points if p[0] == net)]
        for start in range(0, len(entries), 5):
            lines.append("  " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    lines.append(END)
    config = open(path).read()
    pattern = re.compile("^" + re.escape(BEGIN) + ".*?" + re.escape(END) + "$", re.M | re.S)
    if not pattern.search(config):
        fail(f"no feed point markers in {path}")
    open(path, "w").write(pattern.sub(lambda match: "\n".join(lines), config, count=1))


def read_config(path):
    config = open(path).read()
    block = re.search("^" + re.escape(BEGIN) + "(.*?)" + re.escape(END) + "$", config, re.M | re.S)
    if not block:
        fail(f"no feed point markers in {path}")
    points = set()
    for net in NETS:
        body = re.search(rf"^sources\.{net} = \[(.*?)^\]", block.group(1), re.M | re.S)
        if not body:
            fail(f"no sources.{net} in {path}")
        for x, y in re.findall(r'\["Metal5", ([\d.]+), ([\d.]+)\]', body.group(1)):
            points.add((net, round(float(x), 4), round(float(y), 4)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", help="read the grid from the top's layout instead of its rule")
    parser.add_argument("--straps", default="flow/common/straps.tcl")
    parser.add_argument("--top-settings", default="flow/top/settings.tcl")
    parser.add_argument("--kit", default="flow/common/kit.tcl")
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the configuration instead of writing it")
    args = parser.parse_args()

    # Read the tile and its strap lanes
    tile_name, die, tile_straps = read_tile(args.tile_def)
    rule = dict(zip(*[iter(tcl_settings(args.straps, "straps")["TopMetal1"].split())] * 2))
    lanes = lanes_of(rule, die[2] - die[0])
    print(f"-- tile power sources: {tile_name} {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(lanes)} TopMetal1 lanes every {float(rule['period']):g} um, "
          f"{len(tile_straps['VDD'])} VDD and {len(tile_straps['VSS'])} VSS Metal5 straps")

    # Read the top's grid
    if args.top_def:
        origins, straps, vias = grid_from_def(args.top_def, tile_name)
        origin = args.top_def
    else:
        origins, straps = grid_from_rule(args.straps, args.top_settings, args.kit, die[2] - die[0])
        vias = None
        origin = f"{args.straps}, {args.top_settings}, {args.kit} and {args.tile_def}"
    print(f"-- tile power sources: grid of {origin}, {len(straps)} TopMetal1 straps over {len(origins)} tiles")

    # Find each tile's crossings and its unfed lanes
    common = None
    unfed = []
    for instance in sorted(origins):
        points, held = crossings(origins[instance], die, tile_straps, lanes, rule, straps, vias, instance)
        for lane, x in enumerate(lanes):
            if lane not in held:
                unfed.append(f"lane {lane} (x = {x:.3f} um) of {instance}")
            elif len(held[lane]) > 1:
                fail(f"lane {lane} (x = {x:.3f} um) of {instance} holds straps of both nets")
        counts = {net: sum(1 for point in points if point[0] == net) for net in NETS}
        print(f"-- tile power sources: {instance}, {len(held)} of {len(lanes)} lanes held, "
              f"{counts['VDD']} VDD and {counts['VSS']} VSS crossings")
        common = points if common is None else common & points
    if unfed:
        for lane in unfed:
            print(f"-- tile power sources: no TopMetal1 strap over {lane}")
        fail(f"the top's grid leaves {len(unfed)} of the tiles' lanes unfed")

    # Keep only the crossings that every tile has, and check that each lane still feeds the tile
    for lane, x in enumerate(lanes):
        if not any(abs(point[1] - x) < 0.001 for point in common):
            fail(f"lane {lane} (x = {x:.3f} um) is fed in some tiles only, or on different nets")
    counts = {net: sum(1 for point in common if point[0] == net) for net in NETS}
    print(f"-- tile power sources: {counts['VDD']} VDD and {counts['VSS']} VSS feed points common to every tile")

    # Write the points, or compare them with the configuration
    if args.check:
        committed = read_config(args.config)
        if committed != common:
            fail(f"{args.config} differs from the grid: it lacks {len(common - committed)} of the grid's points "
                 f"and holds {len(committed - common)} others")
        print(f"-- tile power sources: {args.config} holds exactly these points")
    else:
        write_config(args.config, common, origin)
        print(f"-- tile power sources: written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
