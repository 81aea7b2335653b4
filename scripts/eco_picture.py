#!/usr/bin/env python3
"""Picture of a metal-only change on its level"""

import argparse
import sys
from collections import defaultdict

from spare_picture import read_def, read_sizes, write_png

COLOURS = {
    "background": (0, 0, 0),
    "outline": (110, 110, 110),
    "macro": (55, 55, 90),
    "cell": (60, 60, 60),
    "spare": (120, 40, 30),
    "net": (90, 220, 90),
    "hclk": (255, 220, 40),
    "clk": (60, 200, 255),
    "wire": (90, 220, 90),
    "stopped": (255, 60, 200),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the changed level's DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--changes", required=True, help="the change list")
    parser.add_argument("--table", required=True, help="the generator's table of cells used")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        die, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"eco_picture: FAIL, {error}")
        return 2
    places = {name: (x, y) for name, master, x, y, orient in components}

    # Roles of the cells that the change uses, under their names in the changed DEF
    roles = {}
    renamed = {}
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "rename":
            renamed[words[1]] = words[2].replace("\\", "")
    for line in open(args.table):
        if not line.strip():
            break
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 8 or fields[0] in ("role",) or line.startswith("#"):
            continue
        role, kind, cell = fields[0], fields[1], fields[2]
        if role == "clock moved":
            continue
        roles[renamed.get(cell, cell).replace("\\", "")] = (role, kind)
    missing = [cell for cell in roles if cell not in places]
    if missing:
        print(f"eco_picture: FAIL, {len(missing)} cells of the table are not in the DEF: {missing[:3]}")
        return 1

    # Pins of the change's new nets
    nets = defaultdict(list)
    for line in open(args.changes):
        words = line.split()
        if len(words) == 4 and words[0] == "connect" and words[3].startswith("eco_"):
            cell = renamed.get(words[1], words[1]).replace("\\", "")
            driver = words[2] in ("X", "Y", "Q", "Q_N", "L_HI")
            nets[words[3]].insert(0, cell) if driver else nets[words[3]].append(cell)

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def point(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            pixels[height - 1 - py][3 * px:3 * px + 3] = bytes(colour)

    def box(x, y, w, h, colour, least=0.0):
        w = max(w * scale, least)
        h = max(h * scale, least)
        left = int((x - x0) * scale)
        bottom = int((y - y0) * scale)
        for row in range(bottom, bottom + max(1, int(h))):
            for column in range(left, left + max(1, int(w))):
                point(column, row, colour)

    def line(a, b, colour):
        ax, ay = int((a[0] - x0) * scale), int((a[1] - y0) * scale)
        bx, by = int((b[0] - x0) * scale), int((b[1] - y0) * scale)
        steps = max(abs(bx - ax), abs(by - ay), 1)
        for step in range(steps + 1):
            point(ax + (bx - ax) * step // steps, ay + (by - ay) * step // steps, colour)

    # Draw the level, the change's nets and then its cells on top
    for name, master, x, y, orient in components:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        colour = COLOURS["spare"] if name.startswith("spare_") else COLOURS["macro"] if h >= 10 else COLOURS["cell"]
        box(x, y, w, h, colour)
    for net, cells in nets.items():
        for load in cells[1:]:
            line(places[cells[0]], places[load], COLOURS["wire"])
    for cell, (role, kind) in roles.items():
        x, y = places[cell]
        if role in ("unclocked", "stopped"):
            colour = COLOURS["stopped"]
        elif role.startswith(("sync", "lane")):
            colour = COLOURS["clk"]
        elif kind == "":
            colour = COLOURS["net"]
        else:
            colour = COLOURS["hclk"]
        box(x - 4 / scale, y - 4 / scale, 0, 0, colour, 8)
    for row in (0, height - 1):
        pixels[row][:] = bytes(COLOURS["outline"] * width)
    for row in pixels:
        row[0:3] = bytes(COLOURS["outline"])
        row[3 * width - 3:] = bytes(COLOURS["outline"])
    write_png(args.png, width, height, pixels)
    print(f"eco_picture: {len(roles)} cells and {len(nets)} nets of the change; wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
