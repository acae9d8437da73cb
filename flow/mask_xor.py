#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# LAYER CLASSES
METAL = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
         "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
MARKERS = {"TEXT", "prBoundary", "DigiBnd", "DigiSub", "Recog", "NoDRC", "NoRCX", "NoMetFiller", "SRAM",
           "EdgeSeal", "IND", "RES"}
MARKER_PURPOSES = {"text", "label", "boundary", "nofill"}


def kit_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    return names


# A layer that the kit does not name, or names outside the lists above, counts as base, so that an
# unknown front-end layer fails the check instead of passing it.
def layer_class(name):
    family, _, purpose = name.partition(".")
    if purpose in MARKER_PURPOSES or family in MARKERS:
        return "other"
    if family in METAL:
        return "metal"
    return "base"


def read_gds(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise RuntimeError(f"cannot read {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells, not one")
    return layout


# PLANTED FAULT
# One 0.5 x 0.5 um square on Activ, in the first free place along the die's lower edge.
def plant_activ(layout, path):
    top = layout.top_cell()
    activ = layout.layer(1, 0)
    size = int(round(0.5 / layout.dbu))
    step = int(round(5.0 / layout.dbu))
    bbox = top.bbox()
    for offset in range(step, bbox.width() - step, step):
        square = db.Box(bbox.left + offset, bbox.bottom + step, bbox.left + offset + size, bbox.bottom + step + size)
        if db.Region(top.begin_shapes_rec_overlapping(activ, square)).is_empty():
            top.shapes(activ).insert(square)
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            layout.write(path)
            return square
    raise RuntimeError("no free place for the planted Activ square")


# COMPARISON
# The layouts are read once and shared with the worker processes by fork. Each worker keeps its own
# deep shape store, so that cells equal in both layouts cancel without being flattened.
layouts = {}


def compare_layer(key):
    started = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    # Texts enter as 2 x 2 dbu squares, so that a text added, removed or moved shows.
    store.text_enlargement = 1
    regions = []
    for layout in (layouts["before"], layouts["after"]):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    shapes = difference.count()
    area = difference.area() * layouts["before"].dbu ** 2
    return key, shapes, area, time.time() - started


def hierarchical_size(key):
    total = 0
    for layout in layouts.values():
        index = layout.find_layer(*key)
        if index is not None:
            total += sum(cell.shapes(index).size() for cell in layout.each_cell())
    return total


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files.")
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the new release")
    parser.add_argument("--out", required=True, help="table file")
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's layer properties (.lyp)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    parser.add_argument("--planted-base", metavar="GDS",
                        help="write a copy of AFTER with one Activ square added here, and compare against it")
    args = parser.parse_args()
    started = time.time()

    try:
        names = kit_layer_names(args.layers)
        layouts["before"] = read_gds(args.before)
        layouts["after"] = read_gds(args.after)
        if layouts["before"].dbu != layouts["after"].dbu:
            raise RuntimeError(f"database units differ: {layouts['before'].dbu} and {layouts['after'].dbu}")
        if args.planted_base:
            square = plant_activ(layouts["after"], args.planted_base)
            print(f"planted Activ square {square.to_dtype(layouts['after'].dbu)} in {args.planted_base}")
            layouts["after"] = read_gds(args.planted_base)
    except (RuntimeError, OSError, ElementTree.ParseError) as error:
        print(f"mask_xor: {error}", file=sys.stderr)
        return 1

    keys = set()
    for layout in layouts.values():
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())
    order = sorted(keys, key=hierarchical_size, reverse=True)

    results = {}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for key, shapes, area, seconds in pool.imap_unordered(compare_layer, order):
            results[key] = (shapes, area, seconds)

    # TABLE
    rows = [f"{'layer':<8} {'name':<22} {'class':<6} {'shapes':>8} {'area_um2':>12}  result"]
    failed = []
    changed_metal = []
    for key in sorted(results):
        shapes, area, _ = results[key]
        name = names.get(key, "?")
        kind = layer_class(name)
        result = "same" if shapes == 0 else "differs"
        layer = f"{key[0]}/{key[1]}"
        rows.append(f"{layer:<8} {name:<22} {kind:<6} {shapes:>8} {area:>12.3f}  {result}")
        if shapes and kind == "base":
            failed.append(name)
        if shapes and kind == "metal":
            changed_metal.append(name)
    if failed:
        verdict = f"FAIL: base layers differ: {' '.join(failed)}"
    else:
        verdict = f"PASS: base layers same; metal layers that differ: {' '.join(changed_metal) or 'none'}"
    rows.append("")
    rows.append(f"before {args.before}")
    rows.append(f"after  {args.planted_base or args.after}")
    rows.append(f"{len(results)} layers in {time.time() - started:.0f} s, {args.jobs} processes")
    rows.append(verdict)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
