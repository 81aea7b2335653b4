"""Activ and GatPoly fill of the top's GDS, by the kit's fill script."""
import argparse
import fnmatch
import os
import subprocess
import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
NO_FILL = [(1, 23), (5, 23)]
SEAL_RING = (39, 0)
BACK_END = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the merged top")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--keep-out", action="append", default=[],
                        help="CELL_PATTERN:HALO, macros whose outline the fill keeps off")
    parser.add_argument("--work", help="folder for the kit script's input and output")
    parser.add_argument("--base", help="a signed-off GDS whose Activ and GatPoly fill is kept, as a metal-only ECO must")
    args = parser.parse_args()
    if not args.work and not args.base:
        parser.error("give --work for new fill or --base to keep a base's fill")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"-- activ fill: no cell {args.top} in {args.gds}")
        return 1
    outline = top.bbox()
    dbu = layout.dbu

    # Copy the base's fill unchanged
    if args.base:
        base = db.Layout()
        base.read(args.base)
        base_top = base.cell(args.top)
        if base_top is None or base.dbu != dbu:
            print(f"-- activ fill: FAIL, {args.base} has no cell {args.top} on the same grid")
            return 1
        for layer, datatype in (ACTIV_FILL, GATPOLY_FILL):
            index = base.find_layer(layer, datatype)
            if index is None:
                print(f"-- activ fill: FAIL, {args.base} has no {layer}/{datatype} fill")
                return 1
            if not top.shapes(layout.layer(layer, datatype)).is_empty():
                print(f"-- activ fill: FAIL, {args.gds} already holds {layer}/{datatype} shapes in {args.top}")
                return 1
            top.shapes(layout.layer(layer, datatype)).insert(base_top.shapes(index))
            print(f"-- activ fill: layer {layer}/{datatype}, {base_top.shapes(index).size()} shapes kept from "
                  f"{args.base}")
        layout.write(args.out)
        print(f"-- activ fill: wrote {args.out}")
        return 0

    # Write the kit script's input: the top without its macros, which get no-fill marks instead
    # The kit's script fills only inside a seal ring, so a ring just outside the outline marks the area.
    work = layout.dup()
    work_top = work.cell(args.top)
    cells = db.Region()
    macros = 0
    for instance in list(work_top.each_inst()):
        name = instance.cell.name
        for entry in args.keep_out:
            pattern, halo = entry.split(":")
            if fnmatch.fnmatch(name, pattern):
                halo = int(round(float(halo) / dbu))
                for layer, datatype in NO_FILL:
                    work_top.shapes(work.layer(layer, datatype)).insert(instance.bbox().enlarged(halo, halo))
                instance.delete()
                macros += 1
                break
        else:
            cells.insert(instance.bbox())
    # Leave out the metal and via layers, which the kit's Activ and GatPoly fill does not read
    for index in work.layer_indexes():
        if work.get_info(index).layer in BACK_END:
            work.clear_layer(index)
    width = int(round(2.0 / dbu))
    ring = db.Region(outline.enlarged(width, width)) - db.Region(outline)
    work_top.shapes(work.layer(*SEAL_RING)).insert(ring)
    work.cleanup()
    os.makedirs(args.work, exist_ok=True)
    source = os.path.join(args.work, "activ_fill_input.gds")
    filled = os.path.join(args.work, "activ_fill_output.gds")
    work.write(source)
    print(f"-- activ fill: {macros} macros kept out, seal ring around {outline.width() * dbu:.2f} x "
          f"{outline.height() * dbu:.2f} um")

    # Run the kit's fill script for Activ and GatPoly only
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit, "tech", "scripts", "filler.py"),
               "-rd", f"output_file={filled}", "-rd", "no_metal", "-rd", "no_topmetal", source]
    print(f"-- activ fill: {' '.join(command)}")
    with open(os.path.join(args.work, "activ_fill.log"), "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(filled):
        print(f"-- activ fill: FAIL, the kit's fill script ended with status {status}")
        return 1

    # Copy the fill into the top cell, leaving out any shape over a cell
    # Only the top cell may hold shapes that the database does not, and none on a device layer over a cell.
    result = db.Layout()
    result.read(filled)
    result_top = result.cell(args.top)
    cells.merge()
    for layer, datatype in (ACTIV_FILL, GATPOLY_FILL):
        fill = db.Region(result_top.begin_shapes_rec(result.layer(layer, datatype)))
        over = fill.interacting(cells)
        kept = fill - over
        if not fill.is_empty() and kept.is_empty():
            print(f"-- activ fill: FAIL, every {layer}/{datatype} shape lies over a cell")
            return 1
        top.shapes(layout.layer(layer, datatype)).insert(kept)
        print(f"-- activ fill: layer {layer}/{datatype}, {kept.count()} shapes, {kept.area() * dbu * dbu:.0f} um2 "
              f"({kept.area() / outline.area() * 100:.2f}% of the outline); {over.count()} over cells left out")
    layout.write(args.out)
    print(f"-- activ fill: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
