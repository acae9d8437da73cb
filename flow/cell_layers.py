#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

CELLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8", "sg13g2_decap_4", "sg13g2_decap_8",
         "sg13g2_inv_1", "sg13g2_dfrbp_1"]
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
BOUNDARY = (189, 4)


def read_lef(path):
    macros = {}
    name = None
    in_metal1 = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "origin": (0.0, 0.0), "metal1": []}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macros[name]["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "LAYER":
                in_metal1 = words[1] == "Metal1"
            elif words[0] == "RECT" and in_metal1:
                macros[name]["metal1"].append([float(value) for value in words[1:5]])
            elif words[0] in ("END", "PORT", "OBS"):
                in_metal1 = False
    return macros


def shapes(layout, cell, pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", nargs="*", default=CELLS)
    parser.add_argument("--gds", required=True, help="the library's GDS")
    parser.add_argument("--lef", required=True, help="the library's LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu

    rows = []
    for name in args.cells:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"cell_layers: no cell {name} in {args.gds}")
        if name not in macros or macros[name]["size"] is None:
            sys.exit(f"cell_layers: no SIZE for {name} in {args.lef}")
        width, height = macros[name]["size"]
        origin_x, origin_y = macros[name]["origin"]
        boundary = db.DBox(-origin_x, -origin_y, width - origin_x, height - origin_y).to_itype(dbu)

        # The GDS cell must sit on the LEF's origin, so the LEF's boundary and every Metal1 rectangle of
        # the LEF must be found at the same coordinates in the GDS.
        drawn = shapes(layout, cell, BOUNDARY)
        if drawn.is_empty() or not (drawn ^ db.Region(boundary)).is_empty():
            sys.exit(f"cell_layers: {name}: GDS boundary {drawn.bbox().to_dtype(dbu)} is not the LEF's "
                     f"{boundary.to_dtype(dbu)}")
        metal1 = shapes(layout, cell, METAL1)
        for rect in macros[name]["metal1"]:
            pin = db.Region(db.DBox(*rect).to_itype(dbu))
            if not (pin - metal1).is_empty():
                sys.exit(f"cell_layers: {name}: LEF Metal1 rectangle {rect} is not drawn in the GDS")

        area = boundary.area()
        activ = (shapes(layout, cell, ACTIV) & db.Region(boundary)).area()
        gatpoly = (shapes(layout, cell, GATPOLY) & db.Region(boundary)).area()
        rows.append((name, width, activ * dbu * dbu, 100.0 * activ / area,
                     gatpoly * dbu * dbu, 100.0 * gatpoly / area))

    text = "cell\twidth_um\tactiv_um2\tactiv_pct\tgatpoly_um2\tgatpoly_pct\n"
    text += "".join("%s\t%.3f\t%.4f\t%.2f\t%.4f\t%.2f\n" % row for row in rows)
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
