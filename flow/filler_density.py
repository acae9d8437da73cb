#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import numpy

from density_table import layer_region, window_boxes

ACTIV_MAX = 55.0
ACTIV_MIN = 35.0
ACTIV_WINDOW_MAX = 65.0
ACTIV_WINDOW_MIN = 25.0
GATPOLY_MIN = 15.0
ROW_HEIGHT = 3.78


def read_cells(path):
    cells = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:6] != ["cell", "width_um", "activ_um2", "activ_pct", "gatpoly_um2", "gatpoly_pct"]:
            sys.exit(f"filler_density: {path} is not a table of cell layers")
        for line in table:
            words = line.split("\t")
            cells[words[0]] = {"width": float(words[1]), "Activ": float(words[2]), "GatPoly": float(words[4])}
    return cells


def read_def(path, is_filler, want_keepout):
    """Fillers, the other components and the hard placement blockages of a DEF, in um. Reading stops
    once those sections are past, which leaves the nets unread."""
    units = None
    die = None
    declared = None
    fillers = []
    others = set()
    keepouts = []
    section = None
    record = ""
    ended = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(words[index]) / units for index in (2, 3, 6, 7)]
                elif words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] == "BLOCKAGES":
                    section = "blockages"
                elif ended and (words[0] in ("NETS", "SPECIALNETS") or words[:2] == ["END", "DESIGN"]):
                    break
                continue
            if words[0] == "END":
                ended = ended or section == "components"
                section = None
                if ended and not want_keepout:
                    break
                continue
            record += " " + line.strip()
            if not record.endswith(";"):
                continue
            words, record = record.split(), ""
            if section == "components":
                placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if words[0] != "-" or len(words) < 3:
                    sys.exit(f"filler_density: {path}: unread component {' '.join(words)}")
                master = words[2]
                if not placed:
                    if is_filler(master):
                        sys.exit(f"filler_density: {path}: filler {words[1]} is not placed")
                    others.add(tuple(words[1:3]))
                    continue
                at = placed[0]
                x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                if is_filler(master):
                    fillers.append((master, x, y))
                else:
                    others.add((words[1], master, x, y, words[at + 5]))
            elif section == "blockages":
                if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words and "RECT" in words:
                    at = words.index("RECT")
                    keepouts.append([float(words[at + index]) / units for index in (2, 3, 6, 7)])

    if declared is None or not ended:
        sys.exit(f"filler_density: {path} has no complete COMPONENTS section")
    if len(fillers) + len(others) != declared:
        sys.exit(f"filler_density: {path}: {len(fillers) + len(others)} components read, {declared} declared")
    if die is None:
        sys.exit(f"filler_density: {path} has no DIEAREA")
    return die, fillers, others, keepouts


def runs_of(fillers, cells):
    rows = defaultdict(list)
    for master, x, y in fillers:
        rows[y].append((x, x + cells[master]["width"]))
    runs = []
    for y, spans in rows.items():
        spans.sort()
        start, end = spans[0]
        for left, right in spans[1:]:
            if abs(left - end) < 1e-6:
                end = right
            elif left < end - 1e-6:
                sys.exit(f"filler_density: fillers overlap at ({left:.3f}, {y:.3f})")
            else:
                runs.append((start, end, y))
                start, end = left, right
        runs.append((start, end, y))
    return runs


def tile(runs, kinds, cells, site):
    """Each run from its left end, with as many of the first kind as fit, then of the next."""
    placed = []
    for start, end, y in runs:
        sites = round((end - start) / site)
        if abs(sites * site - (end - start)) > 1e-6:
            sys.exit(f"filler_density: run at ({start:.3f}, {y:.3f}) is not a whole number of sites")
        x = start
        for master in kinds:
            width = round(cells[master]["width"] / site)
            while sites >= width:
                placed.append((master, x, y))
                x += width * site
                sites -= width
        if sites:
            sys.exit(f"filler_density: {sites} sites left at ({x:.3f}, {y:.3f})")
    return placed


def weights(placed, cells, boxes):
    """Share of each placed cell that falls in each box, as a matrix of cells by boxes."""
    x0 = numpy.array([x for _, x, _ in placed])
    y0 = numpy.array([y for _, _, y in placed])
    x1 = x0 + numpy.array([cells[master]["width"] for master, _, _ in placed])
    y1 = y0 + ROW_HEIGHT
    share = numpy.empty((len(placed), len(boxes)))
    for column, (left, bottom, right, top) in enumerate(boxes):
        overlap_x = numpy.clip(numpy.minimum(x1, right) - numpy.maximum(x0, left), 0, None)
        overlap_y = numpy.clip(numpy.minimum(y1, top) - numpy.maximum(y0, bottom), 0, None)
        share[:, column] = overlap_x * overlap_y / ((x1 - x0) * ROW_HEIGHT)
    return share


def layer_sums(placed, cells, boxes):
    share = weights(placed, cells, boxes)
    return {layer: numpy.array([cells[master][layer] for master, _, _ in placed]) @ share
            for layer in ("Activ", "GatPoly")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--cells", required=True, help="table of cell_layers.py")
    parser.add_argument("--gds", required=True, help="the filled GDS of the same layout")
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--after", metavar="DEF", help="the same layout with its fillers swapped")
    parser.add_argument("--keepout", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="in um; by default the DEF's one hard placement blockage")
    parser.add_argument("--fillers", default=r"^sg13g2_(fill|decap)_\d+$", help="masters that fill rows")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest error, in points, of the fillers' layers against the GDS's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    is_filler = re.compile(args.fillers).search
    fill_kinds = sorted((name for name in cells if "_fill_" in name and is_filler(name)),
                        key=lambda name: -cells[name]["width"])
    decap_kinds = sorted((name for name in cells if "_decap_" in name and is_filler(name)),
                         key=lambda name: -cells[name]["width"])
    if not fill_kinds or not decap_kinds:
        sys.exit(f"filler_density: {args.cells} lacks fill or decap cells")
    site = cells[fill_kinds[-1]]["width"]

    die_def, fillers, others, keepouts = read_def(args.def_file, is_filler, args.keepout is None)
    if not fillers:
        sys.exit(f"filler_density: {args.def_file} has no fillers")
    unknown = sorted({master for master, _, _ in fillers if master not in cells})
    if unknown:
        sys.exit(f"filler_density: no layers for {' '.join(unknown)} in {args.cells}")
    if args.keepout:
        keepout = args.keepout
    elif len(keepouts) == 1:
        keepout = keepouts[0]
    else:
        sys.exit(f"filler_density: {len(keepouts)} hard placement blockages in {args.def_file}, one expected")

    # SCENARIOS
    runs = runs_of(fillers, cells)
    scenarios = [("as is", fillers),
                 ("widest fill", tile(runs, fill_kinds, cells, site)),
                 ("decap and fill", tile(runs, decap_kinds + fill_kinds, cells, site))]
    if args.after:
        die_after, swapped, others_after, _ = read_def(args.after, is_filler, False)
        if die_after != die_def or others_after != others:
            sys.exit(f"filler_density: {args.after} differs from {args.def_file} in more than its fillers "
                     f"({len(others ^ others_after)} component records differ)")
        unknown = sorted({master for master, _, _ in swapped if master not in cells})
        if unknown:
            sys.exit(f"filler_density: no layers for {' '.join(unknown)} in {args.cells}")
        runs_of(swapped, cells)
        scenarios.append(("after the swap", swapped))

    # MEASURED DENSITY
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"filler_density: no cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = top.bbox()
    if [round(value / dbu) for value in die_def] != [die.left, die.bottom, die.right, die.top]:
        sys.exit(f"filler_density: {args.gds} spans {die.to_dtype(dbu)}, the DEF's die is {die_def}")
    windows = window_boxes(die, dbu)
    boxes = [[die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu]]
    boxes += [[window.left * dbu, window.bottom * dbu, window.right * dbu, window.top * dbu] for window in windows]
    names = ["die"] + [f"({window.left * dbu:.0f}, {window.bottom * dbu:.0f})" for window in windows]
    areas = numpy.array([(right - left) * (top_edge - bottom) for left, bottom, right, top_edge in boxes])
    keepout_box = db.DBox(*keepout).to_itype(dbu)
    inside = numpy.array([(db.Box(*[round(value / dbu) for value in box]) & keepout_box).area() * dbu * dbu
                          for box in boxes])
    filler_region = db.Region()
    for master, x, y in fillers:
        filler_region.insert(db.DBox(x, y, x + cells[master]["width"], y + ROW_HEIGHT).to_itype(dbu))
    filler_region.merge()
    if not (filler_region & db.Region(keepout_box)).is_empty():
        sys.exit("filler_density: fillers inside the keep-out")

    measured, in_fillers, in_keepout = {}, {}, {}
    for layer in ("Activ", "GatPoly"):
        material = layer_region(layout, top, layer)
        parts = {"all": material, "fillers": material & filler_region, "keep-out": material & db.Region(keepout_box)}
        sums = {part: numpy.array([region.area(window) for window in [die] + windows]) * dbu * dbu
                for part, region in parts.items()}
        measured[layer], in_fillers[layer], in_keepout[layer] = sums["all"], sums["fillers"], sums["keep-out"]

    # ARITHMETIC
    before = layer_sums(fillers, cells, boxes)
    results = []
    for label, placed in scenarios:
        sums = layer_sums(placed, cells, boxes)
        density = {layer: 100.0 * (measured[layer] + sums[layer] - before[layer]) / areas
                   for layer in ("Activ", "GatPoly")}
        results.append((label, placed, density))
    from_cells = 100.0 * (measured["Activ"] - in_fillers["Activ"] + before["Activ"]) / areas
    error = from_cells - 100.0 * measured["Activ"] / areas
    gatpoly_error = 100.0 * (before["GatPoly"] - in_fillers["GatPoly"]) / areas

    # REPORT
    report = []
    report.append(f"DEF {args.def_file}: {len(fillers)} fillers in {len(runs)} runs, "
                  f"{sum(end - start for start, end, _ in runs) * ROW_HEIGHT:.0f} um2")
    report.append(f"keep-out ({keepout[0]:.3f}, {keepout[1]:.3f}) ({keepout[2]:.3f}, {keepout[3]:.3f}) um")
    report.append("")
    report.append("FILLERS BY TYPE (cells whose centre is in the box; area in um2, clipped to the box, and % of it)")
    report.append(f"  {'scenario':16s} {'box':14s} {'cell':16s} {'cells':>8s} {'area':>9s} {'share':>7s}")
    for label, placed, _ in results:
        share = weights(placed, cells, boxes)
        centre_x = numpy.array([x + cells[master]["width"] / 2 for master, x, _ in placed])
        centre_y = numpy.array([y + ROW_HEIGHT / 2 for _, _, y in placed])
        masters = numpy.array([master for master, _, _ in placed])
        shown = range(len(boxes)) if label == "as is" else [0]
        for column in shown:
            left, bottom, right, top_edge = boxes[column]
            in_box = (centre_x >= left) & (centre_x < right) & (centre_y >= bottom) & (centre_y < top_edge)
            for kind in sorted(set(masters), key=lambda name: (name.split("_")[1], cells[name]["width"])):
                chosen = masters == kind
                area = float(share[chosen, column].sum()) * cells[kind]["width"] * ROW_HEIGHT
                report.append(f"  {label:16s} {names[column]:14s} {kind:16s} {int(numpy.count_nonzero(chosen & in_box)):8d} "
                              f"{area:9.0f} {100.0 * area / areas[column]:6.2f}%")
    report.append("")
    report.append("CHECK: Activ from the fillers' cells against the GDS's Activ under the fillers")
    report.append(f"  {'box':14s} {'measured':>9s} {'from cells':>11s} {'error':>8s}")
    for column, name in enumerate(names):
        report.append(f"  {name:14s} {100.0 * measured['Activ'][column] / areas[column]:8.3f}% "
                      f"{from_cells[column]:10.3f}% {error[column]:+8.4f}")
    report.append(f"  GatPoly error, die {gatpoly_error[0]:+.4f}, windows {gatpoly_error[1:].min():+.4f} to "
                  f"{gatpoly_error[1:].max():+.4f} points")
    report.append("")
    report.append(f"ACTIV BY SCENARIO (rules: global {ACTIV_MIN:.0f} to {ACTIV_MAX:.0f}%, window "
                  f"{ACTIV_WINDOW_MIN:.0f} to {ACTIV_WINDOW_MAX:.0f}%)")
    report.append(f"  {'box':14s} " + "".join(f"{label:>16s}" for label, _, _ in results))
    for column, name in enumerate(names):
        report.append(f"  {name:14s} " + "".join(f"{density['Activ'][column]:15.2f}%" for _, _, density in results))
    report.append("")
    report.append(f"GATPOLY BY SCENARIO (rule: global {GATPOLY_MIN:.0f}% minimum)")
    for column, name in enumerate(names):
        report.append(f"  {name:14s} " + "".join(f"{density['GatPoly'][column]:15.2f}%" for _, _, density in results))
    report.append("")
    report.append("KEEP-OUT WINDOWS: Activ outside the keep-out, and what it needs for the window to reach "
                  f"{ACTIV_WINDOW_MIN:.0f}%")
    report.append(f"  {'window':14s} {'keep-out':>9s} {'needs':>8s}" + "".join(f"{label:>16s}" for label, _, _ in results))
    for column, name in enumerate(names):
        if column == 0 or inside[column] == 0.0:
            continue
        free = areas[column] - inside[column]
        needs = 100.0 * (ACTIV_WINDOW_MIN / 100.0 * areas[column] - in_keepout["Activ"][column]) / free
        outside = [(density["Activ"][column] * areas[column] - 100.0 * in_keepout["Activ"][column]) / free
                   for _, _, density in results]
        report.append(f"  {name:14s} {100.0 * inside[column] / areas[column]:8.1f}% {needs:7.2f}%"
                      + "".join(f"{value:15.2f}%" for value in outside))
    report.append("")
    report.append("LIMITS")
    broken = []
    for label, _, density in results:
        activ, gatpoly = density["Activ"], density["GatPoly"]
        if activ[0] > ACTIV_MAX or activ[1:].max() > ACTIV_WINDOW_MAX:
            broken.append(f"{label}: Activ over its maximum")
        if gatpoly[0] < GATPOLY_MIN:
            broken.append(f"{label}: GatPoly {gatpoly[0]:.2f}% under {GATPOLY_MIN:.0f}%")
        report.append(f"  {label}: Activ global {activ[0]:.2f}%, windows {activ[1:].min():.2f} to {activ[1:].max():.2f}%,"
                      f" {int(numpy.count_nonzero(activ[1:] < ACTIV_WINDOW_MIN))} windows under "
                      f"{ACTIV_WINDOW_MIN:.0f}%; GatPoly global {gatpoly[0]:.2f}%")
    report.extend(f"  BROKEN {line}" for line in broken)
    if not broken:
        report.append("  no scenario over a maximum of Activ or under GatPoly's minimum")

    text = "\n".join(report) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    sys.stdout.write(text)
    sys.stdout.flush()
    status = 0
    for layer, difference in (("Activ", error), ("GatPoly", gatpoly_error)):
        worst = float(numpy.abs(difference).max())
        if worst > args.tolerance:
            print(f"filler_density: fillers' {layer} differs from the GDS's by {worst:.4f} points "
                  f"(tolerance {args.tolerance})", file=sys.stderr)
            status = 1
    sys.stderr.flush()

    # Freeing a layout of this size takes minutes in the KLayout module, so the process ends without it.
    os._exit(status)


if __name__ == "__main__":
    main()
