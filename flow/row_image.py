#!/usr/bin/env python3
"""A stretch of rows before and after the row filler ECO, side by side: Activ, GatPoly, Metal1 and the
cells' outlines of the same window in the two routed GDS files."""
import argparse

import sys

import klayout.db as db
import klayout.lay as lay

# layer: (GDS layer, datatype, colour, stipple); Activ solid, GatPoly and Metal1 hatched, outlines hollow
LAYERS = [(1, 0, 0x90d890, 0), (5, 0, 0xd02020, 4), (8, 0, 0x2040ff, 8), (189, 4, 0x000000, 1)]


def draw(gds, top, box, width, out):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    if not layout.has_cell(top):
        sys.exit(f"row image: no cell {top} in {gds}")
    view.select_cell(layout.cell(top).cell_index(), index)
    view.max_hier()
    view.clear_layers()
    for number, datatype, colour, stipple in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = stipple
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(box)
    view.save_image(out, width, int(width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--window", nargs=4, type=float, default=[1000.0, 600.0, 1030.0, 615.12],
                        help="in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    window = db.DBox(*args.window)
    draw(args.before, args.top, window, 700, args.out + ".before.png")
    draw(args.after, args.top, window, 700, args.out + ".after.png")
    top = lay.PixelBuffer.read_png(args.out + ".before.png")
    bottom = lay.PixelBuffer.read_png(args.out + ".after.png")
    pair = lay.PixelBuffer(top.width(), top.height() + bottom.height() + 16)
    pair.fill(0xffffffff)
    for y in range(top.height()):
        for x in range(top.width()):
            pair.set_pixel(x, y, top.pixel(x, y))
    for y in range(bottom.height()):
        for x in range(bottom.width()):
            pair.set_pixel(x, top.height() + 16 + y, bottom.pixel(x, y))
    pair.write_png(args.out)


if __name__ == "__main__":
    main()
