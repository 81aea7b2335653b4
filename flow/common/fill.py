"""Metal fill of a routed layout, from its GDS, as a list of rectangles for the database."""
import argparse
import fnmatch
import math
import sys

import klayout.db as db

# Kit rules for fill, in um: width min and max, space between fill shapes, space to the layer's own metal
# (Metaln:filler a1, a2, b, c and TopMetaln:filler a, a1, b, c). The space to metal has 0.03 um in hand.
METAL_FILL = (1.0, 5.0, 0.42, 0.45)
TOP_METAL_FILL = (5.0, 10.0, 3.0, 3.1)
KIT_SPACE_TO_METAL = {"metal": 0.42, "top_metal": 3.0}

LAYERS = {
    "Metal1": (8, "horizontal", METAL_FILL),
    "Metal2": (10, "vertical", METAL_FILL),
    "Metal3": (30, "horizontal", METAL_FILL),
    "Metal4": (50, "vertical", METAL_FILL),
    "Metal5": (67, "horizontal", METAL_FILL),
    "TopMetal1": (126, "vertical", TOP_METAL_FILL),
    "TopMetal2": (134, "horizontal", TOP_METAL_FILL),
}

# Patterns, sparse to dense, as the largest shape and the space between shapes
# Each layer takes the first pattern that brings it to its target density, so open areas are not filled
# beyond what the kit's density rules need.
PATTERNS = {
    "metal": [(2.0, 1.5), (3.0, 1.0), (5.0, 0.6), (5.0, 0.45)],
    "top_metal": [(5.0, 5.0), (10.0, 4.0), (10.0, 3.0)],
}

GRID = 5  # manufacturing grid in database units of 1 nm


def rule_space(name):
    return KIT_SPACE_TO_METAL["top_metal" if name.startswith("TopMetal") else "metal"]


def snap_up(value):
    return int(math.ceil(value / GRID)) * GRID


def snap_down(value):
    return int(math.floor(value / GRID)) * GRID


def split(length, smallest, largest, space):
    """Cut a span into equal shapes of smallest..largest with the given space between them."""
    if length < smallest:
        return []
    count = max(1, math.ceil((length + space) / (largest + space)))
    most = max(1, math.floor((length + space) / (smallest + space)))
    if count > most:
        return [(0, snap_down(min(largest, length)))]
    size = snap_down((length - (count - 1) * space) / count)
    if size < smallest:
        return []
    return [(snap_up(index * (size + space)), size) for index in range(count)]


def fill_bands(free, outline, height, smallest, largest, space):
    """Place shapes of one height in bands across the outline, as many as fit between blocked columns."""
    shapes = []
    pitch = height + space
    blocked = db.Region(outline) - free
    for parity in (0, 1):
        bands = db.Region()
        start = outline.bottom + parity * pitch
        y = start
        while y + height <= outline.top:
            bands.insert(db.Box(outline.left, y, outline.right, y + height))
            y += 2 * pitch

        # Stretch what blocks a band over the band's whole height, so that what is left are free columns
        # Each blocked slab of the band is widened to a full-height column of the band that holds it.
        stretched = db.Region()
        for slab in (blocked & bands).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = slab.bbox()
            bottom = start + (box.bottom - start) // (2 * pitch) * 2 * pitch
            stretched.insert(db.Box(box.left, bottom, box.right, bottom + height))
        columns = bands - stretched
        for polygon in columns.each():
            box = polygon.bbox()
            if box.height() < height:
                continue
            for x, width in split(box.width(), smallest, largest, space):
                shapes.append(db.Box(box.left + x, box.bottom, box.left + x + width, box.top))
    return shapes


def fill_shapes(free, outline, direction, rule, pattern, dbu):
    """Fill the free region with shapes long in the layer's direction, the tallest bands first."""
    smallest, _, _, _ = rule
    largest, space = pattern
    smallest, largest, space = (snap_down(value / dbu) for value in (smallest, largest, space))

    # Work with the long side upright, and turn horizontal layers back at the end
    turn = db.Trans(db.Trans.R90) if direction == "horizontal" else db.Trans()
    back = turn.inverted()
    region = free.transformed(back)
    frame = outline.transformed(back)
    frame = db.Box(snap_up(frame.left), snap_up(frame.bottom), snap_down(frame.right), snap_down(frame.top))
    shapes = []
    for height in sorted({largest, snap_down((largest + smallest) / 2), smallest}, reverse=True):
        placed = fill_bands(region, frame, height, smallest, largest, space)
        shapes += placed
        if placed:
            region = region - db.Region(placed).sized(space)
    return [box.transformed(turn) for box in shapes]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="rectangles as LAYER X1 Y1 X2 Y2 in database units")
    parser.add_argument("--margin", type=float, default=0.6, help="space from the outline, um")
    parser.add_argument("--target", type=float, default=42.0, help="density to reach on Metal1 to Metal5, %%")
    parser.add_argument("--top-target", type=float, default=32.0, help="density to reach on TopMetal1 and TopMetal2, %%")
    parser.add_argument("--layer-target", action="append", default=[],
                        help="LAYER:PERCENT, a target of its own for one layer")
    parser.add_argument("--keep-out", action="append", default=[],
                        help="CELL_PATTERN:LAYER,LAYER:HALO keeps fill off the cells' instances on those layers")
    parser.add_argument("--lanes", action="append", default=[],
                        help="LAYER:x|y:PHASE:PERIOD:WIDTH keeps fill off straps that the next level draws")
    parser.add_argument("--metal-space", type=float, default=METAL_FILL[3],
                        help="space from fill to Metal1 to Metal5, um (a smaller one must fail the rule check)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"-- fill: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    outline = top.bbox()
    # TopMetal fill keeps the kit's space to TopMetal from the outline, since the next level's wires may run
    # along it at the layer's minimum space
    inner = {name: db.Region(outline.enlarged(-int(round(margin / dbu)), -int(round(margin / dbu))))
             for name, margin in (("metal", args.margin), ("top_metal", max(args.margin, TOP_METAL_FILL[3])))}
    total = outline.area()
    print(f"-- fill: {args.top} outline {outline.width() * dbu:.2f} x {outline.height() * dbu:.2f} um")

    # Keep-outs of instances, by layer
    # The kept-out cells' own shapes on those layers are only counted, never read, because the fill keeps
    # off their whole outline there.
    keep_out = {name: db.Region() for name in LAYERS}
    skipped = {name: {} for name in LAYERS}
    for entry in args.keep_out:
        pattern, layers, halo = entry.split(":")
        halo = int(round(float(halo) / dbu))
        names = list(LAYERS) if layers == "all" else layers.split(",")
        found = 0
        for instance in top.each_inst():
            if fnmatch.fnmatch(instance.cell.name, pattern):
                found += 1
                for name in names:
                    keep_out[name].insert(instance.bbox().enlarged(halo, halo))
                    cells = skipped[name]
                    cells[instance.cell.name] = cells.get(instance.cell.name, 0) + 1
        print(f"-- fill: keep-out {pattern} on {layers}, {found} instances")
        if found == 0:
            print(f"-- fill: FAIL, no instance of {pattern}")
            return 1

    # Keep-outs of the straps of the next level, as lanes across the outline
    for entry in args.lanes:
        name, axis, phase, period, width = entry.split(":")
        phase, period, width = (float(value) / dbu for value in (phase, period, width))
        spacing = LAYERS[name][2][3] / dbu
        half = width / 2 + spacing
        lanes = 0
        low, high = (outline.left, outline.right) if axis == "x" else (outline.bottom, outline.top)
        centre = phase - math.floor((phase - low) / period) * period
        while centre - half < high:
            first, last = int(math.floor(centre - half)), int(math.ceil(centre + half))
            if axis == "x":
                keep_out[name].insert(db.Box(first, outline.bottom, last, outline.top))
            else:
                keep_out[name].insert(db.Box(outline.left, first, outline.right, last))
            lanes += 1
            centre += period
        print(f"-- fill: {lanes} lanes kept free on {name}")

    # Fill each layer to its target with the sparsest pattern that reaches it
    count = 0
    with open(args.out, "w") as handle:
        handle.write(f"# Fill of {args.top}, written by flow/common/fill.py from {args.gds}\n")
        for name, (number, direction, rule) in LAYERS.items():
            # Regions are built from the shape iterators directly, since inserting an iterator into a region
            # counted some cells' metal twice (40% against the density deck's 29% of Metal1 on the tile)
            metal = db.Region()
            inside = 0
            for datatype in (0, 22):
                shapes = top.begin_shapes_rec(layout.layer(number, datatype))
                for cell_name, instances in skipped[name].items():
                    shapes.unselect_cells(cell_name)
                    cell = layout.cell(cell_name)
                    inside += instances * db.Region(cell.begin_shapes_rec(layout.layer(number, datatype))).area()
                metal = metal + db.Region(shapes)
            metal.merge()
            drawn = (metal.area() + inside) / total * 100
            shapes = top.begin_shapes_rec(layout.layer(number, 2))
            for cell_name in skipped[name]:
                shapes.unselect_cells(cell_name)
            metal = metal + db.Region(shapes)
            spacing = int(round((rule[3] if name.startswith("TopMetal") else args.metal_space) / dbu))
            top_metal = name.startswith("TopMetal")
            target = args.top_target if top_metal else args.target
            for entry in args.layer_target:
                layer_name, percent = entry.split(":")
                if layer_name == name:
                    target = float(percent)
            choice = None
            for pattern in PATTERNS["top_metal" if top_metal else "metal"]:
                # The free region keeps the whole fill-to-metal space from the drawn metal, and each keep-out
                # its own halo; the patterns are tried in order until the layer reaches its target
                free = inner["top_metal" if top_metal else "metal"] - metal.sized(spacing) - keep_out[name]
                free.merge()
                shapes = fill_shapes(free, outline, direction, rule, pattern, dbu)
                density = drawn + sum(box.area() for box in shapes) / total * 100
                choice = (pattern, shapes, density)
                if density >= target:
                    break
            pattern, shapes, density = choice

            # Hold the shapes to the kit's fill rules before they are written
            fill = db.Region(shapes)
            smallest, largest, between, _ = rule
            faults = metal.separation_check(fill, int(round(rule_space(name) / dbu))).count()
            faults += fill.space_check(int(round(between / dbu))).count()
            faults += fill.width_check(int(round(smallest / dbu))).count()
            faults += sum(1 for box in shapes if max(box.width(), box.height()) > int(round(largest / dbu)))
            if faults:
                print(f"-- fill: FAIL, {faults} {name} fill shapes break the kit's fill rules")
                return 1
            for box in shapes:
                handle.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += len(shapes)
            print(f"-- fill: {name:9s} {drawn:5.1f}% drawn, {len(shapes):7d} shapes of up to {pattern[0]:.1f} um "
                  f"{pattern[1]:.2f} um apart, {density:5.1f}% with fill")
    print(f"-- fill: wrote {count} shapes to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
