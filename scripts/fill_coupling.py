"""Upper bound of the capacitance that the GDS-only GatPoly fill adds to the top's wires."""
import argparse
import os
import sys

import klayout.db as db

GATPOLY_FILL = (5, 22)

# Metal layers with their height above the substrate in um and their area capacitance to it in pF/um2,
# from the technology LEF. A wire above poly fill of at most POLY_TOP um sees the substrate that much nearer,
# so its area capacitance grows at most by height / (height - POLY_TOP). Fringe capacitance is left as is,
# and any metal between the wire and the fill, which would shield it, is ignored.
METALS = {"Metal1": (8, 0.93, 3.49e-5), "Metal2": (10, 1.88, 1.81e-5), "Metal3": (30, 2.88, 1.20e-5),
          "Metal4": (50, 3.88, 8.94e-6), "Metal5": (67, 4.88, 7.13e-6)}
POLY_TOP = 0.30


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True, help="the top's final GDS, with the GatPoly fill")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Read the routed wires with their net names
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    routed = db.Layout()
    routed.read(args.def_file, options)
    top = routed.cell(args.top)

    # Read the fill
    layout = db.Layout()
    layout.read(args.gds)
    fill = db.Region(layout.cell(args.top).begin_shapes_rec(layout.layer(*GATPOLY_FILL)))
    if fill.is_empty():
        print(f"-- fill coupling: FAIL, no GatPoly fill in {args.gds}")
        return 1
    scale = layout.dbu / routed.dbu

    # Sum each net's wire area over the fill, layer by layer
    added = {}
    overlap = {name: 0.0 for name in METALS}
    wires = 0
    for name, (number, height, area_capacitance) in METALS.items():
        index = routed.find_layer(number, 0)
        if index is None:
            print(f"-- fill coupling: FAIL, no {name} in {args.def_file}")
            return 1
        extra = area_capacitance * (height / (height - POLY_TOP) - 1.0)
        for polygon in fill.each():
            box = polygon.bbox().transformed(db.ICplxTrans(scale))
            for shape in top.shapes(index).each_overlapping(box):
                net = dict(routed.properties(shape.prop_id)).get("net") if shape.prop_id else None
                if net is None:
                    continue
                common = shape.bbox() & box
                area = common.area() * routed.dbu * routed.dbu
                overlap[name] += area
                added[net] = added.get(net, 0.0) + area * extra
                wires += 1
    print(f"-- fill coupling: {fill.count()} GatPoly fill shapes, {wires} wire pieces over them")
    for name, area in overlap.items():
        print(f"-- fill coupling: {name} {area:9.1f} um2 of wire over the fill")
    worst = sorted(added.items(), key=lambda item: -item[1])[:5]
    total = sum(added.values())
    print(f"-- fill coupling: {len(added)} nets, {total * 1e3:.3f} fF added at most in all")
    for net, capacitance in worst:
        print(f"-- fill coupling: {net} {capacitance * 1e3:.4f} fF at most")
    return 0


if __name__ == "__main__":
    sys.exit(main())
