#!/usr/bin/env python3
"""List the metal fill boxes of a filled GDS by routing layer, in um."""
import argparse
import sys

import klayout.db as db

# Fill is drawn on datatype 22 of each metal.
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILL_DATATYPE = 22


def fail(message):
    print(f"fill boxes: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    counts = {}
    with open(args.out, "w") as out:
        for number, name in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                polygon = shapes.shape().polygon.transformed(shapes.trans())
                # The gap pass draws some L- and T-shaped pieces, which are cut into rectangles here.
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                for piece in pieces:
                    if not piece.is_box():
                        fail(f"{name} fill holds a shape that is not Manhattan at {polygon.bbox()}")
                    box = piece.bbox().to_dtype(layout.dbu)
                    out.write(f"{name} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
                    counts[name] += 1
                shapes.next()
    for name, count in counts.items():
        print(f"fill {name:<9} {count:7d} boxes")
    print(f"fill total     {sum(counts.values()):7d} boxes")


if __name__ == "__main__":
    main()
