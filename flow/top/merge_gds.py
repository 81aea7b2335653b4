"""Stream the routed top to GDS and merge in the layouts of its macros."""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--cells", required=True, help="GDS of the standard cells")
    parser.add_argument("--macro", action="append", default=[], help="GDS of a macro, holding a cell of its name")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the layer map and reader options from the technology
    # The technology names its map file relative to the DEF's folder, so every path is made absolute here.
    # A LEF that is not found only warns, and the GDS then loses the vias that it defines.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    for path in config.lef_files + [config.map_file, args.cells] + args.macro:
        if not os.path.isfile(path):
            print(f"-- gds: missing {path}")
            return 2

    # Read the DEF with the standard cells' layouts, never their LEF shapes
    # The macros come in as empty cells of their names, which their own layouts fill below.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(args.cells)]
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

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Fill each macro from its own GDS
    # A cell of the same name that is already there is replaced. The standard cells inside a hardened
    # block are the kit's, as are those read with the DEF, so nothing is lost by that.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.macro:
        source = db.Layout()
        source.read(path)
        names = [cell.name for cell in source.top_cells()]
        layout.read(path, merge)
        print(f"-- gds: merged {path} ({', '.join(names)})")

    # Refuse a macro or cell placed in the top that still has no layout
    # Leaf cells inside the kit's memories may be empty, as the kit ships them.
    empty = sorted({layout.cell(child.cell_index).name for child in top.each_inst()
                    if layout.cell(child.cell_index).is_empty()})
    if empty:
        print(f"-- gds: {len(empty)} cells placed in {args.top} have no layout, such as {', '.join(empty[:5])}")
        return 1
    duplicates = sorted(layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name)
    if duplicates:
        print(f"-- gds: {len(duplicates)} cells were renamed on a clash, such as {', '.join(duplicates[:5])}")
        return 1
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"-- gds: wrote {args.out}: {len(top.called_cells())} cells below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
