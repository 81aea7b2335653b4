"""Write the top's supply feed points, both ends of every TopMetal1 and TopMetal2 strap, into its sign-off file."""
import argparse
import re
import sys

BEGIN = "# Feed points: both ends of every TopMetal1 and TopMetal2 strap, 1.5 um in from the die's edge"
END = "# End of feed points"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] sources are rewritten")
    args = parser.parse_args()

    # Read the die and the straps that run the full height or width
    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    width, height = die[2] / units, die[3] / units
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    points = {"VDD": [], "VSS": []}
    net = None
    for line in special.splitlines():
        name = re.match(r"^\s+- (\S+)", line)
        if name:
            net = name.group(1)
            continue
        stripe = re.search(r"(TopMetal[12]) \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if not stripe or net not in points:
            continue
        layer = stripe.group(1)
        x1, y1, x2, y2 = (int(value) for value in stripe.groups()[1:])
        if layer == "TopMetal1" and x1 == x2 and y1 == die[1] and y2 == die[3]:
            points[net] += [(layer, x1 / units, 1.5), (layer, x1 / units, round(height - 1.5, 3))]
        elif layer == "TopMetal2" and y1 == y2 and x1 == die[0] and x2 == die[2]:
            points[net] += [(layer, 1.5, y1 / units), (layer, round(width - 1.5, 3), y1 / units)]
    for net, found in points.items():
        if not found:
            print(f"-- power sources: FAIL, no full-length strap of {net} in {args.def_file}")
            return 1

    # Replace the block between the markers
    lines = [BEGIN, f"# Written by scripts/power_sources.py from {args.def_file}", "[power]"]
    for net, found in points.items():
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x:g}, {y:g}]' for layer, x, y in sorted(found)]
        for start in range(0, len(entries), 5):
            lines.append("  " + ", ".join(entries[start:start + 5]) + ",")
        lines.append("]")
    lines.append(END)
    config = open(args.config).read()
    pattern = re.compile(r"^(?:" + re.escape(BEGIN) + r".*?" + re.escape(END) + r"|\[power\]\n.*?\n\]\n.*?\n\])$",
                         re.M | re.S)
    if not pattern.search(config):
        print(f"-- power sources: FAIL, no [power] sources in {args.config}")
        return 1
    config = pattern.sub(lambda match: "\n".join(lines), config, count=1)
    open(args.config, "w").write(config)
    print(f"-- power sources: {len(points['VDD'])} on VDD and {len(points['VSS'])} on VSS written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
