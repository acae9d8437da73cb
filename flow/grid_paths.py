#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
import check_em  # noqa: E402
import ir_em_report  # noqa: E402

MACRO_REACH_UM = 40.0       # rails this close to a macro's outline count as its neighbours


class ReportError(Exception):
    pass


# INPUTS
def read_rows(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != check_em.HEADER:
            raise ReportError(f"{path}: unexpected header")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6])) * 1e3))
            except (ValueError, IndexError):
                raise ReportError(f"{path}:{line}: cannot read {','.join(row)}")
    if not rows:
        raise ReportError(f"{path}: no rows")
    return rows


def read_macros(text, dbu):
    """Macro instances with their outlines in um, from the DEF and the macros' LEF sizes."""
    return [(name, master, box) for name, master, box in components(text, dbu) if master.startswith("RM_")]


def components(text, dbu):
    found = []
    for tokens in check_em.statements(check_em.section(text, "COMPONENTS")):
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[position - 1] == "+":
                x, y, orient = int(tokens[position + 2]) / dbu, int(tokens[position + 3]) / dbu, tokens[position + 5]
                found.append((tokens[1], tokens[2], (x, y, orient)))
    return found


def lef_macros(paths):
    """Size and signal pin edge (bottom or top, unflipped) of every SRAM master."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = block.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            width, height = float(size.group(1)), float(size.group(2))
            pin_ys = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                for rect in re.finditer(r"\bRECT\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)", pin.group(2)):
                    pin_ys.append((float(rect.group(1)) + float(rect.group(2))) / 2)
            edge = None
            if pin_ys:
                edge = "bottom" if sum(pin_ys) / len(pin_ys) < height / 2 else "top"
            macros[name] = (width, height, edge)
    return macros


def metal5_rules(tech_lef):
    body = re.search(r"^LAYER\s+Metal5\s*\n(.*?)^END\s+Metal5\b", Path(tech_lef).read_text(), re.M | re.S)
    if not body:
        raise ReportError(f"{tech_lef}: no Metal5")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", body.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M) or \
        re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.\s]+?WIDTH\s+0(?:\.0+)?\s+([\d.]+)", body.group(1))
    if not width or not spacing:
        raise ReportError(f"{tech_lef}: Metal5 has no WIDTH or SPACING")
    return float(width.group(1)), float(spacing.group(1))


# GEOMETRY
def overlaps(box, x0, y0, x1, y1):
    return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0


def in_box(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def union_length(intervals):
    total = 0.0
    end = None
    for start, stop in sorted(intervals):
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def blocked_share(shapes, region, holes, track_y0, track_step, reach):
    """Share of the Metal5 track length in a region that the grid's shapes leave no room on."""
    x0, y0, x1, y1 = region
    total = blocked = 0.0
    first = int((y0 - track_y0) / track_step) + 1
    y = track_y0 + first * track_step
    while y < y1:
        free = [(x0, x1)]
        for hole in holes:
            if hole[1] <= y <= hole[3]:
                free = [piece for start, stop in free
                        for piece in ((start, min(stop, hole[0])), (max(start, hole[2]), stop)) if piece[1] > piece[0]]
        length = sum(stop - start for start, stop in free)
        if length > 0:
            cover = [(max(s[0], start), min(s[2], stop)) for s in shapes if s[1] - reach < y < s[3] + reach
                     for start, stop in free if s[0] < stop and s[2] > start]
            total += length
            blocked += union_length(cover)
        y += track_step
    return blocked, total


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="folder with VDD.current.csv and VSS.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--power-table", required=True, help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--scale", type=float, required=True, help="factor on the workload's peak currents")
    parser.add_argument("--pad-limit", type=float, required=True, help="largest current of a pad at the scale, mA")
    parser.add_argument("--drop-limit", type=float, required=True,
                        help="largest static drop of a rail at the scale, percent of the supply")
    parser.add_argument("--cut", action="append", default=[],
                        help="X:Y0:Y1, a vertical line across which the sideways current is summed by layer")
    parser.add_argument("--band", type=float, default=20.0, help="half height of a macro's pin edge band, um")
    parser.add_argument("--title", default="Grid currents")
    args = parser.parse_args()
    if not args.scale > 0:
        print(f"GRID PATHS FAIL: the scale {args.scale:g} is not positive")
        return 1

    try:
        tech, tech_vias = check_em.read_tech(args.tech_lef)
        text = Path(args.def_file).read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ReportError(f"{args.def_file}: no UNITS")
        dbu = int(units.group(1))
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not die:
            raise ReportError(f"{args.def_file}: no DIEAREA")
        die = tuple(int(v) / dbu for v in die.groups())
        masters = lef_macros(args.cell_lef)
        macros = []
        for name, master, (x, y, orient) in read_macros(text, dbu):
            if master not in masters:
                raise ReportError(f"{master}: not in the LEF files given")
            width, height, edge = masters[master]
            if orient in ("MX", "FS", "S", "R180"):
                edge = {"bottom": "top", "top": "bottom"}.get(edge)
            macros.append((name, (x, y, x + width, y + height), edge))
        if len(macros) == 0:
            raise ReportError(f"{args.def_file}: no SRAM macro")
        via_defs = check_em.read_def_vias(text, tech_vias, dbu)
        wires, placed = check_em.read_special_nets(text, {"VDD", "VSS"}, via_defs)
        pins = check_em.read_pins(text, {"VDD", "VSS"})
        outlines = check_em.read_instances(text, check_em.read_cell_sizes(args.cell_lef), dbu)
        draws = {}
        with open(args.power_table, newline="") as stream:
            table = csv.DictReader(stream, delimiter="\t")
            if not {"instance", "total_w"} <= set(table.fieldnames or []):
                raise ReportError(f"{args.power_table}: no instance or total_w column")
            for record in table:
                draws[record["instance"]] = float(record["total_w"]) / args.volts * 1e3
        missing = [name for name, _, _ in macros if name not in draws]
        if missing:
            raise ReportError(f"{args.power_table}: no power for {missing[0]}")
        rows = {net: read_rows(Path(args.ir_dir) / f"{net}.current.csv") for net in ("VDD", "VSS")}
        voltages = {net: ir_em_report.read_voltages(Path(args.ir_dir) / f"{net}.voltage.csv", net) for net in ("VDD", "VSS")}
        results = {}
        for net in ("VDD", "VSS"):
            net_results, _, unmatched, _, _ = check_em.check_net(
                net, str(Path(args.ir_dir) / f"{net}.current.csv"), tech, wires, placed, via_defs, outlines, dbu)
            if unmatched:
                raise ReportError(f"{net}: {len(unmatched)} rows not matched, first {unmatched[0]}")
            results[net] = net_results
        width, spacing = metal5_rules(args.tech_lef)
        tracks = re.search(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+Metal5\s*;", text, re.M)
        if not tracks:
            raise ReportError(f"{args.def_file}: no Metal5 Y tracks")
        track_y0, track_step = int(tracks.group(1)) / dbu, int(tracks.group(2)) / dbu
        blockages = [tuple(int(v) / dbu for v in match.groups()) for match in re.finditer(
            r"-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", check_em.section(text, "BLOCKAGES"))]
        core = re.search(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)", text, re.M)
        if not core:
            raise ReportError(f"{args.def_file}: no ROW")
    except (OSError, check_em.ParseError, ir_em_report.ReportError, ReportError, KeyError, IndexError,
            ValueError) as error:
        print(f"GRID PATHS FAIL: {error}")
        return 1

    scale = args.scale
    basis = f"{scale:g}x"
    failures = []
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Currents and drops at {scale:g} times the workload's peak ({basis}), in mA and mV. Shares are of the")
    print("technology LEF's DC limit.")
    print()

    # PADS
    print("Pads")
    print("----")
    print()
    print(f"Each pad may carry {args.pad_limit:g} mA at {basis}.")
    print()
    print(f"{'net':4} {'edge':6} {'x um':>8} {'mA ' + basis:>8}")
    worst_pad = 0.0
    for net in ("VDD", "VSS"):
        pads = [rect for layer, rect in pins[net] if layer == "TopMetal1"]
        if not pads:
            print(f"GRID PATHS FAIL: no TopMetal1 pad of {net}")
            return 1
        total = 0.0
        for pad in sorted(pads):
            box = tuple(v / dbu for v in pad)
            current = sum(r[6] for r in rows[net] if in_box(box, r[1], r[2]) != in_box(box, r[4], r[5])) * scale
            total += current
            edge = "north" if box[3] >= die[3] - 0.01 else "south"
            over = current > args.pad_limit
            worst_pad = max(worst_pad, current)
            if over:
                failures.append(f"{net} pad at x {(box[0] + box[2]) / 2:.2f} carries {current:.2f} mA")
            print(f"{net:4} {edge:6} {(box[0] + box[2]) / 2:8.2f} {current:8.2f}{'  over' if over else ''}")
        print(f"{net:4} {'all':6} {'':8} {total:8.2f}")
    print()

    # STATIC DROP
    print("Static drop")
    print("-----------")
    print()
    print(f"Worst drop of a cell terminal from the rail's ideal level, against {args.drop_limit:g}% of "
          f"{args.volts:g} V at {basis}.")
    print()
    print(f"{'net':4} {'mV peak':>8} {'mV ' + basis:>8} {'% ' + basis:>8} {'x um':>8} {'y um':>8}  terminal")
    worst_drop = {}
    for net in ("VDD", "VSS"):
        names, places, drops = voltages[net]
        worst = int(drops.argmax())
        share = drops[worst] * scale / args.volts * 100
        worst_drop[net] = share
        over = share > args.drop_limit
        if over:
            failures.append(f"{net} drops {share:.2f}% at {names[worst]}")
        print(f"{net:4} {drops[worst] * 1e3:8.2f} {drops[worst] * scale * 1e3:8.2f} {share:8.2f} "
              f"{places[worst][0]:8.2f} {places[worst][1]:8.2f}  {names[worst]}{'  over' if over else ''}")
    print()

    # MACROS
    print("Macros")
    print("------")
    print()
    print("A macro draws its power over the supply voltage. The feed columns give the current that enters")
    print("the macro's straps from each TopMetal1 strap (TopVia1, by strap x) and over")
    print("Metal5 across its outline, and the worst Metal1 rail within "
          f"{MACRO_REACH_UM:g} um of the outline.")
    print()
    pad_xs = {net: [((r[0] + r[2]) / 2 / dbu, (r[1] + r[3]) / 2 / dbu) for layer, r in pins[net] if layer == "TopMetal1"]
              for net in pins}
    for net in ("VDD", "VSS"):
        print(f"{'net':4} {'macro':24} {'draws':>8} {'pad over':>8} {'metal5 in':>9} {'worst rail':>10}  TopVia1 by strap")
        by_place = {}
        for ratio, layer, (x, y), current, limit, kind in results[net]:
            if layer == "Metal1":
                by_place[(x, y)] = ratio
        for name, box, _ in macros:
            current = draws[name] * scale
            top = defaultdict(float)
            for r in rows[net]:
                if {r[0], r[3]} == {"Metal5", "TopMetal1"} and in_box(box, r[1], r[2]):
                    top[r[1]] += r[6] * scale
            side = sum(r[6] for r in rows[net] if r[0] == r[3] == "Metal5"
                       and in_box(box, r[1], r[2]) != in_box(box, r[4], r[5])) * scale
            worst = max((ratio for (x, y), ratio in by_place.items()
                         if in_box(box, x, y, MACRO_REACH_UM) and not in_box(box, x, y)), default=0.0) * scale
            covered = any(box[0] <= x <= box[2] and (box[1] <= die[1] + 0.01 if y < (die[1] + die[3]) / 2
                                                      else box[3] >= die[3] - 0.01) for x, y in pad_xs[net])
            feeds = ", ".join(f"{x:.0f}: {value:.2f}" for x, value in sorted(top.items(), key=lambda item: -item[1])[:4])
            print(f"{net:4} {name:24} {current:8.2f} {'yes' if covered else 'no':>8} {side:9.2f} {worst:10.1%}  {feeds}")
        print()

    # LAYERS
    print("Layers")
    print("------")
    print()
    order = [layer["name"] for layer in tech]
    print(f"{'layer':10} {'worst ' + basis:>11} {'net':4} {'at x um':>8} {'y um':>8} {'over 50%':>8}")
    every = [(ratio * scale, layer, place, net) for net in results for ratio, layer, place, _, _, _ in results[net]]
    for layer in sorted({r[1] for r in every}, key=order.index):
        ones = [r for r in every if r[1] == layer]
        worst = max(ones)
        count = sum(1 for r in ones if r[0] > 0.5)
        print(f"{layer:10} {worst[0]:11.1%} {worst[3]:4} {worst[2][0]:8.2f} {worst[2][1]:8.2f} {count:8}")
    print()
    hot = sorted((r for r in every if r[1] == "Metal1" and r[0] > 0.5), reverse=True)
    clusters = []
    for ratio, layer, (x, y), net in hot:
        for cluster in clusters:
            if cluster["net"] == net and abs(cluster["x"] - x) < 60 and abs(cluster["y"] - y) < 20:
                cluster["count"] += 1
                break
        else:
            clusters.append({"net": net, "x": x, "y": y, "ratio": ratio, "count": 1})
    if clusters:
        print("Metal1 rail elements over 50%, by place:")
        print()
        print(f"{'net':4} {'x um':>8} {'y um':>8} {'worst':>7} {'elements':>8}  nearest macro")
        for cluster in clusters:
            nearest = min(macros, key=lambda m: max(m[1][0] - cluster["x"], cluster["x"] - m[1][2], 0) ** 2
                          + max(m[1][1] - cluster["y"], cluster["y"] - m[1][3], 0) ** 2)
            print(f"{cluster['net']:4} {cluster['x']:8.2f} {cluster['y']:8.2f} {cluster['ratio']:7.1%} "
                  f"{cluster['count']:8}  {nearest[0]}")
        print()

    # SIDEWAYS CURRENT
    if args.cut:
        print("Sideways current")
        print("----------------")
        print()
        print(f"{'net':4} {'x um':>8} {'y um':>15} {'Metal1':>8} {'rails':>6} {'Metal5':>8} {'straps':>6} {'rail share':>10}")
        for cut in args.cut:
            try:
                x, y0, y1 = (float(v) for v in cut.split(":"))
            except ValueError:
                print(f"GRID PATHS FAIL: cannot read the cut {cut}")
                return 1
            for net in ("VDD", "VSS"):
                sums = {}
                for layer in ("Metal1", "Metal5"):
                    crossing = [r[6] for r in rows[net] if r[0] == r[3] == layer and r[2] == r[5]
                                and min(r[1], r[4]) < x < max(r[1], r[4]) and y0 <= r[2] <= y1]
                    sums[layer] = (sum(crossing) * scale, len(crossing))
                both = sums["Metal1"][0] + sums["Metal5"][0]
                share = sums["Metal1"][0] / both if both else 0.0
                print(f"{net:4} {x:8.2f} {f'{y0:.0f} to {y1:.0f}':>15} {sums['Metal1'][0]:8.2f} {sums['Metal1'][1]:6} "
                      f"{sums['Metal5'][0]:8.2f} {sums['Metal5'][1]:6} {share:10.1%}")
        print()

    # METAL5 TRACKS
    print("Metal5 tracks")
    print("-------------")
    print()
    shapes = [tuple(v / dbu for v in rect) for net in ("VDD", "VSS") for layer, rect in wires[net] if layer == "Metal5"]
    for net in ("VDD", "VSS"):
        for name, x, y in placed[net]:
            for rect in via_defs[name].get("Metal5", []):
                shapes.append(((x + rect[0]) / dbu, (y + rect[1]) / dbu, (x + rect[2]) / dbu, (y + rect[3]) / dbu))
    reach = spacing + width / 2
    core_box = (die[0], int(core.group(2)) / dbu, die[2], die[3])
    holes = [box for _, box, _ in macros] + [b for b in blockages if (b[2] - b[0]) * (b[3] - b[1]) > 1e5]
    blocked, total = blocked_share(shapes, core_box, holes, track_y0, track_step, reach)
    print(f"Outside the macros and the keep-out the grid takes {blocked / total:.1%} of the Metal5 track length"
          f" ({blocked / 1000:.1f} of {total / 1000:.1f} mm).")
    print()
    print(f"{'macro':24} {'pin edge':>8} {'band um':>15} {'grid share':>10}")
    for name, box, edge in macros:
        if edge is None:
            continue
        y = box[1] if edge == "bottom" else box[3]
        band = (box[0], max(die[1], y - args.band), box[2], min(die[3], y + args.band))
        blocked, total = blocked_share(shapes, band, [], track_y0, track_step, reach)
        print(f"{name:24} {edge:>8} {f'{band[1]:.0f} to {band[3]:.0f}':>15} {blocked / total if total else 0.0:10.1%}")
    print()

    summary = (f"at {basis}, largest pad {worst_pad:.2f} mA against {args.pad_limit:g}, drop VDD "
               f"{worst_drop['VDD']:.2f}% and VSS {worst_drop['VSS']:.2f}% against {args.drop_limit:g}%")
    if failures:
        print(f"GRID PATHS FAIL: {'; '.join(failures)}; {summary}")
        return 1
    print(f"GRID PATHS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
