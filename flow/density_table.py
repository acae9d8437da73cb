#!/usr/bin/env python3
"""Density figures of a GDS for the run records: each layer's global density and its lowest and highest
800 x 800 um window, on the grid of the kit's density deck (a 400 um step, and an extra row and column
of windows that end on the top and right edges). The kit's deck judges the rules; this only measures."""
import argparse
import sys

import klayout.db as db

# layer: (GDS layer, datatypes that count)
LAYERS = {
    "Activ": (1, [0, 20, 22]), "GatPoly": (5, [0, 22]), "Metal1": (8, [0, 22]), "Metal2": (10, [0, 22]),
    "Metal3": (30, [0, 22]), "Metal4": (50, [0, 22]), "Metal5": (67, [0, 22]), "TopMetal1": (126, [0, 22]),
    "TopMetal2": (134, [0, 22]),
}
WINDOW = 800.0
STEP = 400.0


def starts(length):
    count = max(1 + int((length - WINDOW) // STEP), 1)
    values = [index * STEP for index in range(count)]
    if length > WINDOW + (count - 1) * STEP:
        values.append(length - WINDOW)
    return values


def layer_region(layout, top, name):
    number, datatypes = LAYERS[name]
    material = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            material += db.Region(top.begin_shapes_rec(index))
    material.merge()
    return material


def window_boxes(die, dbu):
    return [db.DBox(x, y, x + WINDOW, y + WINDOW).to_itype(dbu) & die
            for x in starts(die.width() * dbu) for y in starts(die.height() * dbu)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="also give each window's density outside this box, in um")
    parser.add_argument("--layers", nargs="*", default=list(LAYERS))
    parser.add_argument("--below", type=float, default=0.0, help="also list each window under this density, in %%")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = top.bbox()
    die_region = db.Region(die)
    keepout = db.Region(db.DBox(*args.keepout).to_itype(dbu)) if args.keepout else db.Region()
    windows = window_boxes(die, dbu)

    print(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(windows)} windows of {WINDOW:.0f} um")
    print("layer       global  lowest window  (outside keep-out)  highest window")
    for name in args.layers:
        material = layer_region(layout, top, name)
        total = 100.0 * (material & die_region).area() / die.area()
        ratios = []
        for window in windows:
            inside = db.Region(window)
            area = (material & inside).area()
            free = inside - keepout
            outside = 100.0 * (material & free).area() / free.area() if free.area() else 0.0
            ratios.append((100.0 * area / window.area(), outside, window))
        low = min(ratios, key=lambda item: item[0])
        high = max(ratios, key=lambda item: item[0])
        print(f"{name:10s} {total:6.2f}%  {low[0]:6.2f}% at ({low[2].left * dbu:.0f}, {low[2].bottom * dbu:.0f})"
              f"  {low[1]:6.2f}%  {high[0]:6.2f}%")
        for ratio, outside, window in ratios:
            if ratio < args.below:
                print(f"  window ({window.left * dbu:.0f}, {window.bottom * dbu:.0f}): {ratio:6.2f}%, {outside:6.2f}% outside the keep-out")


if __name__ == "__main__":
    main()
