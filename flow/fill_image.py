#!/usr/bin/env python3
"""Pictures of the fill: the whole die, and one window of the routed GDS beside the same window filled."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# layer: (GDS layer, datatype, colour); drawn metal in grey, fill in colour
DRAWN = [(10, 0, 0x808080), (30, 0, 0x909090), (67, 0, 0xa0a0a0), (126, 0, 0xc0c0c0)]
FILL = [(10, 22, 0x2060ff), (30, 22, 0x20b040), (67, 22, 0xe08020), (126, 22, 0xd02020)]
MACRO = (189, 4, 0x40a040)


def draw(gds, top, box, width, out, layers):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    if not layout.has_cell(top):
        sys.exit(f"fill image: no cell {top} in {gds}")
    view.select_cell(layout.cell(top).cell_index(), index)
    view.max_hier()
    view.clear_layers()
    for number, datatype, colour in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(out, width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="the GDS without fill")
    parser.add_argument("--filled", required=True)
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--window", nargs=4, type=float, default=[1000.0, 600.0, 1060.0, 645.0],
                        help="the close-up, in um")
    parser.add_argument("--die-image", required=True)
    parser.add_argument("--pair-image", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.filled)
    die = layout.cell(args.top).dbbox()
    draw(args.filled, args.top, die, 1600, args.die_image, DRAWN[:2] + FILL[:2])

    window = db.DBox(*args.window)
    draw(args.routed, args.top, window, 800, args.pair_image + ".routed.png", DRAWN)
    draw(args.filled, args.top, window, 800, args.pair_image + ".filled.png", DRAWN + FILL)
    left = lay.PixelBuffer.read_png(args.pair_image + ".routed.png")
    right = lay.PixelBuffer.read_png(args.pair_image + ".filled.png")
    pair = lay.PixelBuffer(left.width() + right.width() + 16, left.height())
    pair.fill(0xffffffff)
    for y in range(left.height()):
        for x in range(left.width()):
            pair.set_pixel(x, y, left.pixel(x, y))
            pair.set_pixel(left.width() + 16 + x, y, right.pixel(x, y))
    pair.write_png(args.pair_image)


if __name__ == "__main__":
    main()
