"""Fill stage: the kit's fill generators and a gap pass on a scratch copy of the routed GDS, and their fill
shapes merged into the block's GDS. The objects come from flow/fill_objects.tcl."""

import argparse
import json
import sys

import klayout.db as db

# Layers that the block fills, with their drawing and fill datatypes, from the kit's layer map.
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126,
}
TOPMETAL2 = 134
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
EDGESEAL = (39, 0)

# The macros' own layout occupies these layers (their LEF obstructs Metal1 to Metal4; their GDS has
# devices below). Metal5 and TopMetal1 above them are the block's, and are filled like the rest.
MACRO_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]


def read_objects(path):
    objects = {"die": None, "keepout": [], "macro": [], "pin": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "die":
                    objects["die"] = [float(v) for v in words[1:5]]
                elif kind == "keepout":
                    objects["keepout"].append([float(v) for v in words[1:5]])
                elif kind == "macro":
                    objects["macro"].append((words[1], words[2], [float(v) for v in words[3:7]]))
                elif kind == "pin":
                    objects["pin"].append((words[1], words[2], [float(v) for v in words[3:7]]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"fill: {path}:{number}: cannot read '{line.strip()}'")
    if objects["die"] is None or len(objects["keepout"]) != 1 or not objects["macro"]:
        sys.exit(f"fill: {path} lacks the die, the keep-out or the macros")
    return objects


def dbox(values, grow=0.0):
    x1, y1, x2, y2 = values
    return db.DBox(x1 - grow, y1 - grow, x2 + grow, y2 + grow)


def nofill_areas(objects, args):
    """Where each layer stays empty, in microns: a dict layer name -> list of DBox."""
    areas = {name: [] for name in FILL_LAYERS}
    keepout = objects["keepout"][0]
    for name in FILL_LAYERS:
        areas[name].append(dbox(keepout, args.keepout_margin))
    for _, _, box in objects["macro"]:
        for name in MACRO_LAYERS:
            areas[name].append(dbox(box, args.macro_margin))
    for _, layer, box in objects["pin"]:
        if layer not in FILL_LAYERS:
            sys.exit(f"fill: a pin on {layer}, which has no fill entry")
        areas[layer].append(dbox(box, args.pin_margin))
    return areas


def prepare(args):
    objects = read_objects(args.objects)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    # The macros' cells are emptied: their outlines stay empty below Metal5, and they hold no shape on
    # Metal5 or above, so the generators need not read their contents.
    masters = sorted({master for _, master, _ in objects["macro"]})
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"fill: macro cell {master} is not in the GDS")
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in (67, 126, 134) and not cell.begin_shapes_rec(index).at_end():
                sys.exit(f"fill: macro {master} draws on {layout.get_info(index)}, which the stage fills over it")
        cell.prune_subcells()
        cell.clear()

    # The kit's generators fill the hole of an EdgeSeal ring: the die less the edge margin.
    die = dbox(objects["die"])
    outer = die.enlarged(db.DVector(10.0, 10.0))
    inner = die.enlarged(db.DVector(-args.edge_margin, -args.edge_margin))
    ring = db.DPolygon(outer)
    ring.insert_hole(inner)
    top.shapes(layout.layer(*EDGESEAL)).insert(ring.to_itype(dbu))

    for name, boxes in nofill_areas(objects, args).items():
        shapes = top.shapes(layout.layer(FILL_LAYERS[name], NOFILL_DATATYPE))
        for box in boxes:
            shapes.insert(box.to_itype(dbu))
    top.shapes(layout.layer(TOPMETAL2, NOFILL_DATATYPE)).insert(outer.to_itype(dbu))

    layout.write(args.out)
    print(f"fill prepare: {args.out}: {len(masters)} macro cells emptied, edge margin {args.edge_margin} um")


def gap(args):
    """Fill between the wires that the kit's generator keeps its distance from, in the kit's fill rules."""
    objects = read_objects(args.objects)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    dbu = layout.dbu
    number = FILL_LAYERS[args.layer]

    def region(path_layout, cell, datatype):
        index = path_layout.find_layer(number, datatype)
        return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))

    metal = (region(layout, top, 0) + region(layout, top, 2)).merged()
    generated = db.Layout()
    generated.read(args.generated[0])
    kit_fill = region(generated, generated.cell(args.top), FILL_DATATYPE)

    die = dbox(objects["die"])
    inner = db.Region(die.enlarged(db.DVector(-args.edge_margin, -args.edge_margin)).to_itype(dbu))
    forbidden = db.Region()
    for box in nofill_areas(objects, args)[args.layer]:
        forbidden.insert(box.to_itype(dbu))

    space = int(round(args.gap_space / dbu))
    free = inner - forbidden - metal.sized(space) - kit_fill.sized(space)

    # Pieces are cut on a grid, so that none is wider than the kit's maximum, and opened, so that none is
    # narrower than its minimum. Pieces that an opening left too close together are dropped.
    pitch = int(round(args.gap_pitch / dbu))
    cuts = db.Region()
    width = int(round(die.width() / dbu))
    height = int(round(die.height() / dbu))
    for x in range(0, width, pitch):
        cuts.insert(db.Box(x, 0, x + space, height))
    for y in range(0, height, pitch):
        cuts.insert(db.Box(0, y, width, y + space))
    # Pieces are then dropped where an opening left a neck narrower than the minimum (two corners that
    # touch) or two pieces too close together.
    minimum = int(round(args.gap_min_width / dbu))
    pieces = (free - cuts).sized(-(minimum // 2)).sized(minimum // 2)
    pieces = pieces - pieces.interacting(pieces.width_check(minimum).polygons(1))
    pieces = pieces - pieces.interacting(pieces.space_check(space).polygons(1))

    faults = {
        "narrower than the minimum": pieces.width_check(minimum).count(),
        "closer together than the minimum": pieces.space_check(space).count(),
        "closer to metal than the minimum": pieces.separation_check(metal, space).count(),
        "closer to the generators' fill than the minimum": pieces.separation_check(kit_fill, space).count(),
        "wider than the maximum": pieces.with_bbox_max(pitch - space + 1, None).count(),
    }
    for fault, count in faults.items():
        if count:
            sys.exit(f"fill gap {args.layer}: {count} pieces {fault}")

    output = db.Layout()
    output.dbu = dbu
    cell = output.create_cell(args.top)
    cell.shapes(output.layer(number, FILL_DATATYPE)).insert(pieces)
    output.write(args.out)
    print(f"fill gap {args.layer}: {pieces.count()} shapes, {pieces.area() * dbu * dbu:.0f} um2")


def merge(args):
    objects = read_objects(args.objects)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = dbox(objects["die"])
    areas = nofill_areas(objects, args)
    inner = die.enlarged(db.DVector(-args.edge_margin, -args.edge_margin))

    record = {"layers": {}, "generated": args.generated}
    for path in args.generated:
        filled = db.Layout()
        filled.read(path)
        source = filled.cell(args.top)
        if source is None:
            sys.exit(f"fill: no cell {args.top} in {path}")
        if abs(filled.dbu - dbu) > 1e-12:
            sys.exit(f"fill: {path} has another database unit")
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if info.datatype != FILL_DATATYPE:
                continue
            names = [name for name, number in FILL_LAYERS.items() if number == info.layer]
            if not names:
                sys.exit(f"fill: {path} has fill on {info}, which the block does not fill")
            name = names[0]
            region = db.Region(source.begin_shapes_rec(index))
            if region.is_empty():
                continue
            # Fill must stay inside the fill area and out of every area that the stage leaves empty.
            forbidden = db.Region()
            for box in areas[name]:
                forbidden.insert(box.to_itype(dbu))
            outside = region.not_inside(db.Region(inner.to_itype(dbu)))
            wrong = region.overlapping(forbidden) + outside
            if not wrong.is_empty():
                sys.exit(f"fill: {wrong.count()} {name} fill shapes in {path} lie where {name} stays empty")
            target = top.shapes(layout.layer(info.layer, FILL_DATATYPE))
            before = target.size()
            target.insert(region)
            entry = record["layers"].setdefault(name, {"shapes": 0, "area_um2": 0.0})
            entry["shapes"] += target.size() - before
            entry["area_um2"] += region.area() * dbu * dbu

    if not record["layers"]:
        sys.exit("fill: the generators drew no fill")
    layout.write(args.out)

    # The written GDS, less its fill, must be the routed GDS that it started from.
    written = db.Layout()
    written.read(args.out)
    for index in list(written.layer_indexes()):
        if written.get_info(index).datatype == FILL_DATATYPE:
            written.delete_layer(index)
    original = db.Layout()
    original.read(args.gds)
    if not db.LayoutDiff().compare(original, written, db.LayoutDiff.SmartCellMapping):
        sys.exit(f"fill: {args.out} differs from {args.gds} in more than its fill")
    die_area = die.area()
    for name in FILL_LAYERS:
        entry = record["layers"].get(name, {"shapes": 0, "area_um2": 0.0})
        record["layers"][name] = entry
        entry["share_of_die_pct"] = round(100.0 * entry["area_um2"] / die_area, 2)
        entry["area_um2"] = round(entry["area_um2"], 1)
        print(f"fill {name}: {entry['shapes']} shapes, {entry['area_um2']:.0f} um2, "
              f"{entry['share_of_die_pct']:.2f}% of the die")
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
        handle.write("\n")
    print(f"fill merge: {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["prepare", "gap", "merge"])
    parser.add_argument("--gds", required=True, help="the routed block's GDS without fill")
    parser.add_argument("--objects", required=True, help="the list written by flow/fill_objects.tcl")
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--out", required=True)
    parser.add_argument("--generated", nargs="*", default=[], help="merge: the generators' outputs")
    parser.add_argument("--record", help="merge: the JSON record of the fill")
    parser.add_argument("--layer", choices=sorted(FILL_LAYERS), help="gap: the metal layer")
    parser.add_argument("--gap-space", type=float, default=0.42, help="gap: um to metal and to other fill")
    parser.add_argument("--gap-pitch", type=float, default=5.0, help="gap: um between grid cuts")
    parser.add_argument("--gap-min-width", type=float, default=1.0, help="gap: narrowest piece, um")
    parser.add_argument("--edge-margin", type=float, default=2.0, help="um inside the die edge kept free")
    parser.add_argument("--keepout-margin", type=float, default=2.0, help="um around the keep-out kept free")
    parser.add_argument("--macro-margin", type=float, default=2.0, help="um around a macro kept free below Metal5")
    parser.add_argument("--pin-margin", type=float, default=3.0, help="um around a block pin kept free on its layer")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    elif args.step == "gap":
        if not args.layer or len(args.generated) != 1:
            sys.exit("fill gap needs --layer and the generator's output as --generated")
        gap(args)
    else:
        if not args.generated or not args.record:
            sys.exit("fill merge needs --generated and --record")
        merge(args)


if __name__ == "__main__":
    main()
