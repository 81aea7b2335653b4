"""Stream a routed DEF to GDS with the kit's cell layouts."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the technology
    # The technology names its map file and LEF files relative to the DEF's folder, so every path is made
    # absolute here. A LEF that is not found only warns, and the GDS then loses the vias that it defines.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    for path in config.lef_files + [config.map_file] + args.cells:
        if not os.path.isfile(path):
            print(f"-- gds: missing {path}")
            return 2

    # Take every cell's layout from the kit's GDS, never from its LEF
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.cells]
    options.lefdef_config = config

    print(f"-- gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"-- gds: no top cell {args.top}")
        return 1

    # Move the fill, which the DEF reader puts in a cell of its own, into the top cell
    fill = layout.cell(f"{args.top}_DEF_FILL")
    if fill is not None:
        for instance in list(top.each_inst()):
            if instance.cell_index == fill.cell_index():
                instance.flatten()
        print(f"-- gds: fill moved into {args.top}")

    # Refuse a cell without layout
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    if empty:
        print(f"-- gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
        return 1

    # Drop cells that the top does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    print(f"-- gds: wrote {args.out}: {len(top.called_cells())} cells below {args.top}, {vias} via cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
