#!/usr/bin/env python3
"""Picture and count of the spare cells of a placed level."""

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (0, 0, 0),
    "outline": (110, 110, 110),
    "macro": (70, 70, 110),
    "cell": (75, 75, 75),
    "spare": (255, 60, 40),
    "gate": (60, 200, 255),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    inside = False
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for record in section.split(";")[1:]:
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not placed:
            raise ValueError(f"{path}: {name} is not placed")
        components.append((name.replace("\\", ""), master, int(placed.group(2)) / units,
                           int(placed.group(3)) / units, placed.group(4)))
    return die, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--mark", type=float, default=2.0, help="smallest drawn size of a spare, in pixels")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        die, components = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"spare_picture: FAIL, {error}")
        return 2
    missing = sorted({master for _, master, _, _, _ in components if master not in sizes})
    if missing:
        print(f"spare_picture: FAIL, no size for {', '.join(missing[:5])}")
        return 2

    # Count the spares
    counts = {}
    area = 0.0
    cell_area = 0.0
    groups = set()
    for name, master, _, _, _ in components:
        width, height = sizes[master]
        if not name.startswith("spare_"):
            if height < 10 and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += width * height
            continue
        counts[master] = counts.get(master, 0) + 1
        area += width * height
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.add(match.group(1))
    if not counts:
        print("spare_picture: FAIL, no spare cell in the DEF")
        return 1
    print(f"spare_picture: {len(groups)} groups, {sum(counts.values())} spare cells, {area:.0f} um2, "
          f"{100 * area / cell_area:.2f}% of the other cells' {cell_area:.0f} um2 (fill and decap cells aside)")
    for master in sorted(counts):
        print(f"spare_picture:   {master:24s} {counts[master]:5d}")

    # Draw the level
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = [bytearray(COLOURS["background"] * width) for _ in range(height)]

    def fill(x, y, w, h, colour, least=0.0):
        w = max(w * scale, least)
        h = max(h * scale, least)
        left = int((x - x0) * scale)
        bottom = int((y - y0) * scale)
        for row in range(max(0, bottom), min(height, bottom + max(1, int(h)))):
            line = pixels[height - 1 - row]
            for column in range(max(0, left), min(width, left + max(1, int(w)))):
                line[3 * column:3 * column + 3] = bytes(colour)

    for name, master, x, y, orient in components:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if not name.startswith("spare_") and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            fill(x, y, w, h, COLOURS["macro"] if h >= 10 else COLOURS["cell"])
    for name, master, x, y, orient in components:
        if name.startswith("spare_"):
            w, h = sizes[master]
            colour = COLOURS["gate"] if name.startswith("spare_clock_gate_") else COLOURS["spare"]
            fill(x, y, w, h, colour, args.mark)
    for row in (0, height - 1):
        pixels[row][:] = bytes(COLOURS["outline"] * width)
    for line in pixels:
        line[0:3] = bytes(COLOURS["outline"])
        line[3 * width - 3:] = bytes(COLOURS["outline"])
    write_png(args.png, width, height, pixels)
    print(f"spare_picture: wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
