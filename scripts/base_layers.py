"""Base-layer digests of a GDS"""
import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GRID = (8, 4)
GROW_NWELL = 0.1
MOVE_CELL = 3.0
MUTATIONS = ("move-cell", "remove-activ-fill", "change-nwell")

LAYER_FIELDS = ("shapes", "pieces", "area", "sha256", "texts")
FIELD_FORMS = {
    "shapes": r"\d+",
    "pieces": r"\d+",
    "area": r"\d+\.\d+",
    "sha256": r"[0-9a-f]{64}",
    "texts": r"\d+:[0-9a-f]{16}",
}

# Layers that lie above TopMetal2 but that no stack file of the kit places
ABOVE_STACK = ("Passiv", "Polimide")


class Stop(Exception):
    """A condition under which no verdict can be given"""


def say(text):
    print(f"-- base: {text}", flush=True)


class Clock:
    def __init__(self):
        self.start = time.monotonic()

    def lap(self):
        now = time.monotonic()
        spent, self.start = now - self.start, now
        return f"{spent:.1f} s"


def kit_folder(path):
    if path:
        return path
    if not os.environ.get("PDK_ROOT"):
        raise Stop("PDK_ROOT is not set and no --kit folder was given")
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")


def read_text(path):
    if not os.path.isfile(path):
        raise Stop(f"missing kit file {path}")
    with open(path) as handle:
        return handle.read()


def kit_layers(folder):
    """Return the kit's layers as {(layer, datatype): name} and the layer numbers of Metal1 and above"""
    names = {}
    properties = ElementTree.fromstring(read_text(os.path.join(folder, "sg13g2.lyp")))
    for entry in properties.iter("properties"):
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), entry.findtext("name") or "")
    if not names:
        raise Stop("no layer in the kit's layer properties")
    numbers = {name.split(".")[0]: key[0] for key, name in names.items()}

    # Follow the kit's connectivity up from Metal1
    technology = read_text(os.path.join(folder, "sg13g2.lyt"))
    symbols = {}
    for name, expression in re.findall(r"<symbols>\s*(\w+)\s*=\s*'([^']*)'", technology):
        match = re.match(r"\s*(\d+)/\d+", expression)
        if match:
            symbols[name] = int(match.group(1))
    connections = [[part.strip() for part in text.split(",")]
                   for text in re.findall(r"<connection>([^<]*)</connection>", technology)]
    stack = ["Metal1"]
    for layer in stack:
        for lower, via, upper in (entry for entry in connections if len(entry) == 3):
            if lower == layer:
                stack += [name for name in (via, upper) if name not in stack]
    missing = [name for name in stack if name not in symbols]
    if len(stack) < 3 or missing:
        raise Stop(f"the kit's connectivity does not give the metal stack (unknown {missing or stack})")
    metal = {symbols[name] for name in stack}

    # Add what the 2.5D stack places at or above Metal1 (MIM and Vmim)
    stack_view = read_text(os.path.join(folder, "d25", "sg13g2_beol.lyd25"))
    inputs = dict(re.findall(r"^\s*(\w+)\s*=\s*input\(\s*(\d+)\s*,\s*\d+\s*\)\s*$", stack_view, re.M))
    heights = {name: float(value)
               for name, value in re.findall(r"z\(\s*(\w+)\s*,[^)]*zstart:\s*([\d.]+)", stack_view)}
    if "Metal1" not in heights:
        raise Stop("the kit's 2.5D stack has no Metal1")
    metal |= {int(inputs[name]) for name, height in heights.items() if name in inputs and height >= heights["Metal1"]}
    metal |= {numbers[name] for name in ABOVE_STACK if name in numbers}

    # Keep Cont with the base layers
    # Its mask is made before Metal1 and sets where every device is contacted, so a metal-only change
    # must leave it exactly as it is.
    if numbers.get("Cont") is None or numbers["Cont"] in metal:
        raise Stop("the kit's files do not leave Cont below Metal1")
    return names, metal


def base_layers(folder):
    names, metal = kit_layers(folder)
    base = {key: name for key, name in names.items() if key[0] not in metal}
    return base, names


def layer_by_name(base, name):
    for key, value in base.items():
        if value == name:
            return key
    raise Stop(f"the kit has no base layer {name}")


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Stop(f"missing GDS {path}")
    clock = Clock()
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Stop(f"no cell {top_name} in {path}")
    say(f"read {path}: {layout.cells()} cells ({clock.lap()})")
    return layout, top


def present_layers(layout, top, base, names):
    """Return {(layer, datatype): layer index} of the base layers with shapes under the top cell"""
    present = {}
    unknown = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if top.begin_shapes_rec(index).at_end():
            continue
        if key not in names:
            unknown.append(f"{key[0]}/{key[1]}")
        elif key in base:
            present[key] = index
    if unknown:
        raise Stop(f"layers that the kit does not name: {', '.join(sorted(unknown))}")
    return present


def area_text(value, dbu):
    scale = round(1 / (dbu * dbu))
    return f"{value // scale}.{value % scale:0{len(str(scale)) - 1}d}"


class GridDigest(db.TileOutputReceiver):
    """Collect the merged pieces of one layer in each grid cell"""

    def __init__(self, cell_box):
        self.cell_box = cell_box
        self.cells = {}
        self.misplaced = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if tile != self.cell_box(ix, iy):
            self.misplaced.append(f"x{ix}y{iy} {tile} instead of {self.cell_box(ix, iy)}")
        text = region.to_s(2 ** 62)
        pieces = sorted(text[1:-1].split(");(")) if text else []
        digest = hashlib.sha256("\n".join(pieces).encode()).hexdigest()
        self.cells[(ix, iy)] = (len(pieces), region.area(), digest)


def layer_digest(layout, top, index, frame, threads):
    """Return count, pieces, area and hashes of one layer, flattened, merged and cut at the grid"""
    shapes = top.begin_shapes_rec(index)
    shapes.remove_properties()
    count = db.Region(shapes).count()

    # Merge each grid cell on its own, with the cell's outline as the cut
    shapes = top.begin_shapes_rec(index)
    shapes.remove_properties()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.input("shapes", shapes)
    columns, rows = GRID
    width = -(-frame.width() // columns)
    height = -(-frame.height() // rows)
    processor.tile_origin(frame.left * layout.dbu, frame.bottom * layout.dbu)
    processor.tile_size(width * layout.dbu, height * layout.dbu)
    processor.tiles(columns, rows)
    receiver = GridDigest(lambda column, row: db.Box(
        frame.left + column * width, frame.bottom + row * height,
        frame.left + (column + 1) * width, frame.bottom + (row + 1) * height))
    processor.output("pieces", receiver)
    processor.queue("_output(pieces, (shapes & _tile).merged)")
    processor.execute("base-layer digest")

    # Stop if the processor's tiles are not the grid's cells, since pieces would then be lost or counted twice
    if receiver.misplaced:
        raise Stop(f"grid cells placed off the frame: {', '.join(receiver.misplaced)}")

    cells = [receiver.cells.get((column, row), (0, 0, hashlib.sha256(b"").hexdigest()))
             for row in range(rows) for column in range(columns)]
    whole = hashlib.sha256("\n".join(cell[2] for cell in cells).encode()).hexdigest()

    # Hash the texts apart, since they make no mask
    texts = top.begin_shapes_rec(index)
    texts.shape_flags = db.Shapes.STexts
    labels = sorted(str(item.shape().text.transformed(item.trans())) for item in texts.each())
    text_hash = hashlib.sha256("\n".join(labels).encode()).hexdigest()[:16]

    return {
        "shapes": str(count),
        "pieces": str(sum(cell[0] for cell in cells)),
        "area": area_text(sum(cell[1] for cell in cells), layout.dbu),
        "sha256": whole,
        "texts": f"{len(labels)}:{text_hash}",
        "map": [f"{cell[0]}:{cell[2][:12]}" for cell in cells],
    }


def digest_layout(layout, top, base, names, frame, threads):
    present = present_layers(layout, top, base, names)
    results = {}
    for key in sorted(present):
        clock = Clock()
        result = layer_digest(layout, top, present[key], frame, threads)
        results[key] = result
        say(f"{key[0]}/{key[1]} {base[key]}: {result['shapes']} shapes, {result['pieces']} pieces, "
            f"{result['area']} um2 ({clock.lap()})")
    return results


def command_line():
    return " ".join([os.path.relpath(sys.argv[0])] + sys.argv[1:])


def digest(args):
    base, names = base_layers(kit_folder(args.kit))
    layout, top = read_layout(args.gds, args.top)
    frame = top.bbox()
    results = digest_layout(layout, top, base, names, frame, args.threads)
    lines = [
        "# Generated file, do not edit: base-layer digest (every layer below Metal1)",
        f"# Command: {command_line()}",
        f"# GDS {args.gds}, top cell {args.top}",
        f"top {args.top}",
        f"dbu {layout.dbu:g}",
        f"frame {frame.left} {frame.bottom} {frame.right} {frame.top}",
        f"grid {GRID[0]} {GRID[1]}",
    ]
    for key in sorted(base):
        if key in results:
            result = results[key]
            lines.append(f"layer {key[0]} {key[1]} {base[key]} " + " ".join(
                f"{field}={result[field]}" for field in LAYER_FIELDS))
            lines.append(f"map {key[0]} {key[1]} " + " ".join(result["map"]))
        else:
            lines.append(f"absent {key[0]} {key[1]} {base[key]}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.out}: {len(results)} base layers present, {len(base) - len(results)} absent")
    return 0


def read_digest(path, base):
    if not os.path.isfile(path):
        raise Stop(f"missing digest {path}")
    header = {}
    layers = {}
    maps = {}
    absent = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if line.startswith("#"):
                continue
            if not words:
                raise Stop(f"{where}: empty line")
            kind = words[0]
            if kind in header:
                raise Stop(f"{where}: a second {kind} line")
            if kind in ("top", "dbu") and len(words) == 2:
                header[kind] = words[1]
                continue
            if kind == "frame" and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[1:]):
                header[kind] = db.Box(*(int(word) for word in words[1:]))
                continue
            if kind == "grid" and words[1:] == [str(GRID[0]), str(GRID[1])]:
                header[kind] = GRID
                continue
            if kind not in ("layer", "map", "absent") or len(words) < 3 or not all(
                    word.isdigit() for word in words[1:3]):
                raise Stop(f"{where}: unparsed line: {line.rstrip()}")
            key = (int(words[1]), int(words[2]))
            if key not in base:
                raise Stop(f"{where}: {key[0]}/{key[1]} is not a base layer of the kit")
            if key in layers and kind != "map" or key in maps and kind == "map" or key in absent:
                raise Stop(f"{where}: {key[0]}/{key[1]} is given twice")
            if kind == "absent" and words[3:] == [base[key]]:
                absent.add(key)
            elif kind == "layer" and len(words) == 4 + len(LAYER_FIELDS) and words[3] == base[key]:
                fields = dict(word.split("=", 1) for word in words[4:] if "=" in word)
                if set(fields) != set(LAYER_FIELDS) or not all(
                        re.fullmatch(FIELD_FORMS[field], fields[field]) for field in LAYER_FIELDS):
                    raise Stop(f"{where}: unparsed line: {line.rstrip()}")
                layers[key] = fields
            elif kind == "map" and len(words) == 3 + GRID[0] * GRID[1] and all(
                    re.fullmatch(r"\d+:[0-9a-f]{12}", word) for word in words[3:]):
                maps[key] = words[3:]
            else:
                raise Stop(f"{where}: unparsed line: {line.rstrip()}")
    for field in ("top", "dbu", "frame", "grid"):
        if field not in header:
            raise Stop(f"{path}: no {field} line")
    if set(layers) != set(maps):
        unpaired = sorted(set(layers) ^ set(maps))
        raise Stop(f"{path}: layer and map lines do not pair up for {unpaired}")
    for key in layers:
        layers[key]["map"] = maps[key]
    return header, layers, absent


def cell_place(frame, dbu, index):
    columns, rows = GRID
    column, row = index % columns, index // columns
    width = -(-frame.width() // columns)
    height = -(-frame.height() // rows)
    left = (frame.left + column * width) * dbu
    bottom = (frame.bottom + row * height) * dbu
    return f"x{column}y{row} ({left:.0f}..{left + width * dbu:.0f}, {bottom:.0f}..{bottom + height * dbu:.0f} um)"


def compare(args):
    base, names = base_layers(kit_folder(args.kit))
    header, expected, absent = read_digest(args.digest, base)
    if header["top"] != args.top:
        raise Stop(f"the digest is of top cell {header['top']}, not {args.top}")
    layout, top = read_layout(args.gds, args.top)
    if f"{layout.dbu:g}" != header["dbu"]:
        raise Stop(f"database unit {layout.dbu:g} against {header['dbu']} in the digest")

    # Digest on the recorded frame, so that every grid cell lines up
    frame = header["frame"]
    if top.bbox() != frame:
        say(f"note: the top's outline {top.bbox()} differs from the digest's frame {frame}")
    present = present_layers(layout, top, base, names)
    differences = []
    for key in sorted(present):
        outside = top.bbox(present[key])
        if not frame.contains(outside.p1) or not frame.contains(outside.p2):
            differences.append(f"{key[0]}/{key[1]} {base[key]}: shapes outside the digest's frame ({outside})")
    results = digest_layout(layout, top, base, names, frame, args.threads)

    for key in sorted(base):
        label = f"{key[0]}/{key[1]} {base[key]}"
        if key not in expected and key not in absent:
            differences.append(f"{label}: not in the digest")
        elif key in absent and key in results:
            differences.append(f"{label}: absent in the digest, now {results[key]['shapes']} shapes, "
                               f"{results[key]['area']} um2")
        elif key in expected and key not in results:
            differences.append(f"{label}: {expected[key]['shapes']} shapes in the digest, now absent")
        elif key in expected:
            was, now = expected[key], results[key]
            changed = [f"{field} {was[field]} -> {now[field]}" for field in LAYER_FIELDS
                       if field != "sha256" and was[field] != now[field]]
            if was["sha256"] != now["sha256"]:
                changed.append("polygons differ")
            cells = [cell_place(frame, layout.dbu, index) + f" pieces {old.split(':')[0]} -> {new.split(':')[0]}"
                     for index, (old, new) in enumerate(zip(was["map"], now["map"])) if old != new]
            if changed or cells:
                differences.append(f"{label}: {', '.join(changed)}")
                differences += [f"  in {cell}" for cell in cells]

    for line in differences:
        print(f"-- base: FAIL {line}" if not line.startswith("  ") else f"-- base:      {line.strip()}")
    if differences:
        failed = sum(1 for line in differences if not line.startswith("  "))
        say(f"FAIL {args.gds} differs from {args.digest} in {failed} of {len(base)} base layers")
        return 1
    say(f"PASS {args.gds} matches {args.digest}: {len(results)} base layers present, {len(absent)} absent")
    return 0


def nearest_instance(layout, top, centre, index):
    """Return the standard cell placed in the top cell nearest the centre that holds shapes on the layer"""
    holding = {}
    best = None
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.cell_index() not in holding:
            holding[cell.cell_index()] = cell.child_cells() == 0 and not cell.shapes(index).is_empty()
        if holding[cell.cell_index()] and not instance.is_regular_array():
            distance = instance.bbox().center().sq_distance(centre)
            if best is None or distance < best[0]:
                best = (distance, instance)
    if best is None:
        raise Stop(f"no instance in {top.name} holds {layout.get_info(index)}")
    return best[1]


def mutate(args):
    base, _ = base_layers(kit_folder(args.kit))
    layout, top = read_layout(args.gds, args.top)
    dbu = layout.dbu
    centre = top.bbox().center()
    clock = Clock()

    if args.case == "move-cell":
        activ = layout.find_layer(*layer_by_name(base, "Activ.drawing"))
        if activ is None:
            raise Stop("no Activ in the GDS")
        instance = nearest_instance(layout, top, centre, activ)
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(MOVE_CELL, 0.0))
        say(f"moved {instance.cell.name} from {before} to {instance.dcplx_trans.disp}")

    elif args.case == "remove-activ-fill":
        key = layer_by_name(base, "Activ.filler")
        fill = layout.find_layer(*key)
        if fill is None or top.begin_shapes_rec(fill).at_end():
            raise Stop(f"no Activ fill ({key[0]}/{key[1]}) under {args.top}")
        holder = top if not top.shapes(fill).is_empty() else layout.cell(
            min(cell for cell in top.called_cells() if not layout.cell(cell).shapes(fill).is_empty()))
        shape = min(holder.shapes(fill).each(), key=lambda item: item.bbox().center().sq_distance(centre))
        say(f"removed the Activ fill shape {shape.dbbox()} from {holder.name}")
        holder.shapes(fill).erase(shape)

    else:
        key = layer_by_name(base, "NWell.drawing")
        nwell = layout.find_layer(*key)
        if nwell is None:
            raise Stop("no NWell in the GDS")

        # Grow one placement's NWell polygon in the top cell, leaving the cell itself and its other placements
        instance = nearest_instance(layout, top, centre, nwell)
        first = instance.cell.begin_shapes_rec(nwell)
        grown = db.Region(first.shape().polygon.transformed(instance.cplx_trans * first.trans()))
        del first
        grown.size(round(GROW_NWELL / dbu))
        top.shapes(nwell).insert(grown)
        say(f"grew an NWell polygon of {instance.cell.name} at {instance.dcplx_trans.disp} by {GROW_NWELL} um: "
            f"{grown.bbox().to_dtype(dbu)}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    say(f"wrote {args.out} ({args.case}, {clock.lap()})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("digest", "compare", "mutate"):
        command = commands.add_parser(name)
        command.add_argument("gds")
        command.add_argument("--kit", help="the kit's KLayout technology folder, by default from PDK_ROOT")
        command.add_argument("--threads", type=int, default=2)
        command.add_argument("--top", required=True)
        if name == "compare":
            command.add_argument("--digest", required=True)
        else:
            command.add_argument("--out", required=True)
        if name == "mutate":
            command.add_argument("--case", required=True, choices=MUTATIONS)
    args = parser.parse_args()
    if not 1 <= args.threads <= 2:
        parser.error("--threads must be 1 or 2")

    clock = Clock()
    try:
        status = {"digest": digest, "compare": compare, "mutate": mutate}[args.command](args)
    except Stop as reason:
        say(f"ERROR {reason}")
        return 2
    say(f"{args.command} done in {clock.lap()}")
    return status


if __name__ == "__main__":
    sys.exit(main())
