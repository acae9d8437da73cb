#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
import check_em  # noqa: E402

NETS = ("VDD", "VSS")
WINDOW_UM = 5.0             # listed along the rail either side of the worst segment's middle
UNBALANCED_MA = (0.01, 0.1)
SAME_UM = 0.0005            # node coordinates are written to 0.1 nm, the DEF to 1 nm


class EvidenceError(Exception):
    pass


# INPUTS
def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise EvidenceError(f"missing or empty input {path}")
    return path


def sheet_ohms(path):
    """Sheet resistance per layer from the analysis script that sign-off wrote for one net."""
    match = re.search(r"^set ::so::ohms \[list ([^\]]*)\]", need(path).read_text(), re.M)
    if not match:
        raise EvidenceError(f"{path}: no layer resistances")
    words = re.findall(r'"([^"]*)"', match.group(1))
    return {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}


def supply_volts(path):
    match = re.search(r'^set ::so::volts "([\d.]+)"', need(path).read_text(), re.M)
    if not match:
        raise EvidenceError(f"{path}: no supply voltage")
    return float(match.group(1))


def instance_power(path):
    watts = {}
    with open(need(path), newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise EvidenceError(f"{path}: no instance and total_w columns")
        for row in reader:
            watts[row["instance"].replace("\\", "")] = float(row["total_w"])
    return watts


def lef_pins(paths, nets):
    """Size and supply pin rectangles (layer, x0, y0, x1, y1 in um) of every cell master."""
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", need(path).read_text())
        for block in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = block.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?!\S)", body, re.M | re.S):
                if pin.group(1) not in nets:
                    continue
                layer = None
                for statement in re.finditer(r"\b(LAYER|RECT)\s+([^;]*);", pin.group(2)):
                    if statement.group(1) == "LAYER":
                        layer = statement.group(2).split()[0]
                    else:
                        values = [float(v) for v in statement.group(2).split()[-4:]]
                        pins[pin.group(1)].append((layer, *values))
            masters[name] = ((float(size.group(1)), float(size.group(2))), pins)
    return masters


def place_rect(rect, origin, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise EvidenceError(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def cells_in(text, dbu, masters, net, area):
    """Instances whose outline meets the area, with their pin rectangles of the net, in um."""
    found = []
    for tokens in check_em.statements(check_em.section(text, "COMPONENTS")):
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED") and tokens[position - 1] == "+":
                break
        else:
            continue
        master = tokens[2]
        if master not in masters:
            continue
        x, y = int(tokens[position + 2]) / dbu, int(tokens[position + 3]) / dbu
        size, pins = masters[master]
        if x > area[2] or y > area[3] or x + size[0] < area[0] or y + size[1] < area[1]:
            continue
        orient = tokens[position + 5]
        rects = [(pin[0], place_rect(pin[1:], (x, y), orient, size)) for pin in pins.get(net, [])]
        found.append({"name": tokens[1].replace("\\", ""), "master": master, "orient": orient,
                      "box": (x, y, x + size[0], y + size[1]), "rects": rects})
    return found


def def_units(text, path):
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise EvidenceError(f"{path}: no UNITS")
    return int(units.group(1))


# WORST SEGMENT
def worst_segment(ir_dir, def_path, tech_lef, cell_lefs, scale):
    """The segment with the largest share of its DC limit, as the electromigration check judges it."""
    tech, tech_vias = check_em.read_tech(tech_lef)
    text = Path(def_path).read_text()
    dbu = def_units(text, def_path)
    via_defs = check_em.read_def_vias(text, tech_vias, dbu)
    wires, placed = check_em.read_special_nets(text, set(NETS), via_defs)
    for net, shapes in check_em.read_pins(text, set(NETS)).items():
        wires[net].extend(shapes)
    outlines = check_em.read_instances(text, check_em.read_cell_sizes(cell_lefs), dbu)
    segments = []
    for net in NETS:
        if not wires[net] or not placed[net]:
            raise EvidenceError(f"{def_path}: no special wiring for {net}")
        results, _, unmatched, _, _ = check_em.check_net(net, str(Path(ir_dir) / f"{net}.current.csv"), tech, wires,
                                                         placed, via_defs, outlines, dbu)
        if unmatched:
            raise EvidenceError(f"{net}: {len(unmatched)} rows of the currents match no grid shape")
        segments.extend((ratio * scale, net, layer, where, current, limit, kind)
                        for ratio, layer, where, current, limit, kind in results if kind.startswith("segment"))
    if not segments:
        raise EvidenceError("no segment was checked")
    segments.sort(key=lambda segment: segment[0], reverse=True)
    limits = {layer["name"]: layer["limit"] for layer in tech}
    return segments, text, dbu, wires, limits, (tech, placed, via_defs)


def rail_shape(wires, net, layer, x, y, dbu):
    """The longest special wire of the net on the layer under the point, in um."""
    point = (round(x * dbu), round(y * dbu))
    under = [rect for shape_layer, rect in wires[net] if shape_layer == layer and check_em.inside(rect, *point)]
    if not under:
        raise EvidenceError(f"no {net} {layer} shape under ({x:.3f}, {y:.3f})")
    rect = max(under, key=lambda r: max(r[2] - r[0], r[3] - r[1]))
    return tuple(value / dbu for value in rect)


def rail_vias(grid, net, layer, rail, dbu):
    """Vias of the net from the layer to the one above whose cut shapes overlap the rail, in um."""
    tech, placed, via_defs = grid
    order = [entry["name"] for entry in tech]
    if order.index(layer) + 2 >= len(order):
        raise EvidenceError(f"no via layer above {layer}")
    cut, upper = order[order.index(layer) + 1], order[order.index(layer) + 2]
    box = tuple(round(value * dbu) for value in rail)
    found = []
    for name, x, y in placed[net]:
        rects = via_defs[name]
        cuts = [(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects.get(cut, [])]
        if not any(c[0] < box[2] and box[0] < c[2] and c[1] < box[3] and box[1] < c[3] for c in cuts):
            continue
        outline = check_em.rect_union([(x + r[0], y + r[1], x + r[2], y + r[3]) for shapes in rects.values() for r in shapes])
        found.append({"name": name, "x": x / dbu, "y": y / dbu, "cuts": len(cuts),
                      "outline": tuple(value / dbu for value in outline), "rows": []})
    return cut, upper, sorted(found, key=lambda via: via["x"])


def node_reach(tech, layer):
    """Half the grid analysis's node pitch on the layer, the distance at which it joins a via to the layer."""
    pitch = next(entry["pitch"] for entry in tech if entry["name"] == layer)
    return min(check_em.NODE_PITCH_UM, check_em.NODE_PITCH_TRACKS * pitch) / 2


def join_vias(vias, rows, layer, reaches):
    """Sign-off's via resistors onto the DEF's vias whose outline holds both ends, within the node reach."""
    unmatched = []
    for row in rows:
        ends = ((row[0], row[1], row[2]), (row[3], row[4], row[5]))
        owners = [via for via in vias if all(inside(grow(via["outline"], reaches[end[0]]), end[1], end[2]) for end in ends)]
        if owners:
            owners[0]["rows"].append(row)
        else:
            unmatched.append(row)
    return unmatched


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# NETWORK
def read_network(path, area, rail, layer, via_layers=None, reach=0.0):
    """Resistors with an end in the area, those with an end on the rail's centre line on any layer, and the
    via resistors between the given layers with their lower end within the reach of the rail."""
    near, on_rail, via_rows = [], [], []
    incident = defaultdict(list)
    centre = (rail[1] + rail[3]) / 2
    band = grow(rail, reach)
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != check_em.HEADER:
            raise EvidenceError(f"{path}: the header is not {','.join(check_em.HEADER)}")
        for line, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                raise EvidenceError(f"{path}:{line}: cannot read {','.join(row)}")
            resistor = (row[0], x0, y0, row[3], x1, y1, abs(amps) * 1e3)
            incident[row[0], row[1], row[2]].append(resistor[6])
            incident[row[3], row[4], row[5]].append(resistor[6])
            if inside(area, x0, y0) or inside(area, x1, y1):
                near.append(resistor)
            if (row[0] == layer and abs(y0 - centre) < SAME_UM) or (row[3] == layer and abs(y1 - centre) < SAME_UM):
                if rail[0] <= x0 <= rail[2] or rail[0] <= x1 <= rail[2]:
                    on_rail.append(resistor)
            if via_layers and {row[0], row[3]} == set(via_layers):
                low = (x0, y0) if row[0] == layer else (x1, y1)
                if inside(band, *low):
                    via_rows.append(resistor)
    if not near:
        raise EvidenceError(f"{path}: no resistor near ({area[0]:.2f}, {area[1]:.2f})")
    balance = sorted(max(0.0, 2 * max(currents) - sum(currents)) for node, currents in incident.items() if node[0] == layer)
    return near, on_rail, (line - 1, balance), via_rows


def inside(rect, x, y):
    return rect[0] - SAME_UM <= x <= rect[2] + SAME_UM and rect[1] - SAME_UM <= y <= rect[3] + SAME_UM


def node_label(node, cells, rail, layer):
    """What the node lies on: a pin rectangle's edge, a pin rectangle off the rail, or the rail."""
    _, x, y = node
    edges, within = [], []
    for cell in cells:
        for rect_layer, rect in cell["rects"]:
            on_rail = rect[1] >= rail[1] - SAME_UM and rect[3] <= rail[3] + SAME_UM
            if rect_layer != layer or on_rail or not inside(rect, x, y):
                continue
            if abs(x - rect[0]) < SAME_UM or abs(x - rect[2]) < SAME_UM:
                edges.append(cell)
            elif not inside(rail, x, y):
                within.append(cell)
    if edges:
        return "edge " + short(edges[0])
    if within:
        return "in " + short(within[0])
    return "rail" if inside(rail, x, y) else "-"


def short(cell):
    return f"{cell['name']} ({cell['master'].replace('sg13g2_', '')})"


def classify(resistor, cells, rail, layer, decaps):
    """rail: both ends on the rail's own shape; decap or cell: an end on that cell's pin off the rail."""
    layer0, x0, y0, layer1, x1, y1, _ = resistor
    if layer0 != layer1:
        return "via", None
    if inside(rail, x0, y0) and inside(rail, x1, y1):
        return "rail", None
    for x, y in ((x0, y0), (x1, y1)):
        if inside(rail, x, y):
            continue
        for cell in cells:
            if any(rect_layer == layer0 and inside(rect, x, y) for rect_layer, rect in cell["rects"]):
                return ("decap" if is_decap(cell, decaps) else "cell"), cell
    return "other", None


def is_decap(cell, patterns):
    return any(fnmatch.fnmatch(cell["master"], pattern) for pattern in patterns)


def geometry(resistor, cells, rail, ohms):
    """Length, and where the resistor runs along one rectangle, its width and resistance from the sheet value."""
    layer0, x0, y0, layer1, x1, y1, _ = resistor
    length = math.hypot(x1 - x0, y1 - y0)
    if layer0 != layer1 or (x0 != x1 and y0 != y1):
        return length, None, None
    rects = [rail] + [rect for cell in cells for rect_layer, rect in cell["rects"] if rect_layer == layer0]
    holding = [r for r in rects if inside(r, x0, y0) and inside(r, x1, y1)]
    if not holding:
        return length, None, None
    rect = holding[0]
    width = (rect[3] - rect[1]) if y0 == y1 else (rect[2] - rect[0])
    return length, width, ohms[layer0] * length / width


def unlisted(resistors):
    """At each node, the least current that must leave or enter it by a connection the file does not list."""
    incident = defaultdict(list)
    for resistor in resistors:
        incident[resistor[:3]].append(resistor[6])
        incident[resistor[3:6]].append(resistor[6])
    return {node: max(0.0, 2 * max(currents) - sum(currents)) for node, currents in incident.items()}


def cut_sum(resistors, layer, band, x):
    """Sum of current magnitudes over the resistors that cross the vertical line at x inside the band."""
    total = 0.0
    for layer0, x0, y0, layer1, x1, y1, current in resistors:
        if layer0 == layer1 == layer and min(x0, x1) < x < max(x0, x1) and band[1] <= min(y0, y1) and max(y0, y1) <= band[3]:
            total += current
    return total


# REPORT
def describe(title, resistors, cells, rail, layer, window, ohms, decaps, worst_nodes):
    listed = sorted((r for r in resistors if r[0] == layer and r[3] == layer
                     and inside(window, r[1], r[2]) and inside(window, r[4], r[5])), key=lambda r: (min(r[1], r[4]), r[2]))
    hidden = unlisted(resistors)
    lines = [title, "", f"{'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'um':>6} {'w um':>5} {'ohm':>7} {'mA':>9} "
             f"{'unlisted':>9}  {'on':6} {'node 0':34} node 1"]
    totals = defaultdict(float)
    counts = defaultdict(int)
    for resistor in listed:
        kind, _ = classify(resistor, cells, rail, layer, decaps)
        length, width, resistance = geometry(resistor, cells, rail, ohms)
        nodes = (resistor[:3], resistor[3:6])
        unlisted_ma = max(hidden.get(node, 0.0) for node in nodes)
        mark = " <" if nodes == worst_nodes else ""
        lines.append(f"{resistor[1]:9.3f} {resistor[2]:9.3f} {resistor[4]:9.3f} {resistor[5]:9.3f} {length:6.3f} "
                     f"{'-' if width is None else format(width, '.3f'):>5} "
                     f"{'-' if resistance is None else format(resistance, '.4f'):>7} {resistor[6]:9.5f} "
                     f"{unlisted_ma:9.5f}  {kind:6} {node_label(nodes[0], cells, rail, layer):34} "
                     f"{node_label(nodes[1], cells, rail, layer)}{mark}")
        totals[kind] = max(totals[kind], resistor[6])
        counts[kind] += 1
    return lines, listed, totals, counts, hidden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, type=Path, help="sign-off's IR folder, with NET.current.csv and NET.tcl")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="the layout that sign-off analysed")
    parser.add_argument("--model", required=True, type=Path,
                        help="the grid model's folder (make em-model): rows.def, em/NET.current.csv, signoff/ir/NET.tcl")
    parser.add_argument("--power", required=True, type=Path, help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, required=True, help="factor on the analysis currents")
    parser.add_argument("--fraction", type=float, required=True, help="share of the DC limit at the scaled currents")
    parser.add_argument("--decap", nargs="+", default=["*decap*"], help="master name patterns of decap cells")
    args = parser.parse_args()

    try:
        inputs = [args.def_file, args.model / "rows.def", args.power, Path(args.tech_lef), *map(Path, args.cell_lef)]
        inputs += [folder / f"{net}.{kind}" for folder in (args.ir, args.model / "signoff" / "ir")
                   for net in NETS for kind in ("current.csv", "tcl")]
        inputs += [args.model / "em" / f"{net}.current.csv" for net in NETS]
        for path in inputs:
            need(path)

        # Worst segment
        segments, text, dbu, wires, limits, grid = worst_segment(args.ir, args.def_file, args.tech_lef, args.cell_lef,
                                                                 args.scale)
        ratio, net, layer, (x, y), current, limit, kind = segments[0]
        over = sum(1 for segment in segments if segment[0] > args.fraction)
        rail = rail_shape(wires, net, layer, x, y, dbu)
        print(f"Worst segment of the electromigration check on sign-off's currents ({args.ir}):")
        print(f"  {net} {layer} {kind} at ({x:.2f}, {y:.2f}), {current:.4f} mA at the analysis, {ratio:.1%} of the "
              f"DC limit at {args.scale:g}x; {over} segments over {args.fraction:.0%}")
        print(f"  rail shape {rail[0]:.3f} to {rail[2]:.3f} by {rail[1]:.3f} to {rail[3]:.3f} um "
              f"({rail[3] - rail[1]:.2f} um wide, {layer} limit {limits[layer]:g} mA/um)")

        # Place
        masters = lef_pins(args.cell_lef, {net})
        heights = {size[1] for size, _ in masters.values() if _.get(net)}
        reach = min(heights) / 2 if heights else 2.0
        window = (x - WINDOW_UM, rail[1] + (rail[3] - rail[1]) / 2 - reach, x + WINDOW_UM,
                  rail[1] + (rail[3] - rail[1]) / 2 + reach)
        centre = (rail[1] + rail[3]) / 2
        ohms = sheet_ohms(args.ir / f"{net}.tcl")
        volts = supply_volts(args.ir / f"{net}.tcl")
        watts = instance_power(args.power)
        cut, upper, vias = rail_vias(grid, net, layer, rail, dbu)
        reaches = {name: node_reach(grid[0], name) for name in (layer, upper)}
        signoff_near, signoff_rail, signoff_balance, via_rows = read_network(
            args.ir / f"{net}.current.csv", window, rail, layer, (layer, upper), reaches[layer])
        model_near, model_rail, model_balance, _ = read_network(args.model / "em" / f"{net}.current.csv", window, rail, layer)
        model_ohms = sheet_ohms(args.model / "signoff" / "ir" / f"{net}.tcl")

        # The rail's vias are those of the DEF whose cuts overlap the rail. Sign-off's network may join a
        # via's lower end to a node off the rail's centre line, so its resistors are matched to the vias by
        # outline and node reach, and each must find its via.
        unmatched = join_vias(vias, via_rows, layer, reaches)
        if unmatched:
            row = unmatched[0]
            raise EvidenceError(f"{len(unmatched)} {cut} resistors of sign-off's network at the rail belong to no "
                                f"{cut} via of the DEF on it, first ({row[1]:.3f}, {row[2]:.3f}) to "
                                f"({row[4]:.3f}, {row[5]:.3f})")
        lost = [via for via in vias if not via["rows"]]
        if lost:
            raise EvidenceError(f"{len(lost)} {cut} vias of the DEF on the rail have no resistor in sign-off's "
                                f"network, first at ({lost[0]['x']:.3f}, {lost[0]['y']:.3f})")
        left = [via for via in vias if via["x"] <= x]
        right = [via for via in vias if via["x"] >= x]
        if not left or not right:
            raise EvidenceError(f"no via of the rail on both sides of ({x:.2f}, {y:.2f})")
        left, right = left[-1], right[0]
        span = (left["x"], centre - reach, right["x"], centre + reach)

        signoff_cells = cells_in(text, dbu, masters, net, span)
        model_text = (args.model / "rows.def").read_text()
        model_cells = cells_in(model_text, def_units(model_text, args.model / "rows.def"), masters, net, span)
        in_window = [cell for cell in signoff_cells if cell["box"][2] > window[0] and cell["box"][0] < window[2]]
        model_in_window = [cell for cell in model_cells if cell["box"][2] > window[0] and cell["box"][0] < window[2]]
        span_ma = sum(watts.get(cell["name"], 0.0) for cell in signoff_cells
                      if span[0] <= (cell["box"][0] + cell["box"][2]) / 2 <= span[2]) / volts * 1e3
    except (OSError, ValueError, KeyError, EvidenceError, check_em.ParseError) as error:
        print(f"EM EVIDENCE FAIL: {error}")
        return 1

    worst = [r for r in signoff_near if r[0] == r[3] == layer
             and abs((r[1] + r[4]) / 2 - x) < 0.5 / dbu + SAME_UM and abs((r[2] + r[5]) / 2 - y) < 0.5 / dbu + SAME_UM
             and abs(r[6] - current) < 1e-6]
    worst_nodes = (worst[0][:3], worst[0][3:6]) if worst else None

    # Cells and merged metal
    print()
    print(f"Cells at the place, {window[0]:.2f} to {window[2]:.2f} um, rows {window[1]:.2f} to {window[3]:.2f} um, "
          f"with their {net} pin rectangles on {layer} (from the cell LEF, placed as the DEF says):")
    for cell in in_window:
        draw_ua = watts.get(cell["name"], 0.0) / volts * 1e6
        print(f"  {cell['name']:42} {cell['master']:18} {cell['orient']:2} x {cell['box'][0]:.2f} to "
              f"{cell['box'][2]:.2f}, draws {draw_ua:.4f} uA")
        if is_decap(cell, args.decap):
            for rect_layer, rect in cell["rects"]:
                role = "on the rail" if rect[1] >= rail[1] - SAME_UM and rect[3] <= rail[3] + SAME_UM else (
                    "finger, free end at y " + format(rect[1] if rect[1] < rail[1] else rect[3], ".3f"))
                print(f"      {rect_layer} {rect[0]:.3f} {rect[1]:.3f} {rect[2]:.3f} {rect[3]:.3f}  {role}")
    decaps = [cell for cell in in_window if is_decap(cell, args.decap)]
    print()
    print(f"In the layout the rail and every decap's {net} rectangles are one piece of {layer}: each finger meets "
          "the rail and ends free, so in DC it carries only the decap's own draw (above).")

    # Networks side by side
    band = (window[0], window[1], window[2], window[3])
    tables = {}
    for name, near, cells, sheet in (("sign-off", signoff_near, in_window, ohms), ("model", model_near, model_in_window, model_ohms)):
        title = (f"{name.capitalize()}'s network at the place ({layer}, ohm from {sheet[layer]:g} ohm/sq times "
                 "length over width; unlisted: current at the worse node that no listed resistor carries):")
        lines, listed, totals, counts, hidden = describe(title, near, cells, rail, layer, band, sheet, args.decap,
                                                         worst_nodes if name == "sign-off" else None)
        print()
        print("\n".join(lines))
        # Cuts run halfway between neighbouring node positions, so that none passes through a node.
        places = sorted({round(value, 4) for r in listed for value in (r[1], r[4])})
        cuts = [(low + high) / 2 for low, high in zip(places, places[1:]) if high - low > SAME_UM]
        sums = [(cut_sum(near, layer, band, cut), cut) for cut in cuts]
        tables[name] = {"listed": listed, "totals": totals, "counts": counts, "hidden": hidden,
                        "at_worst": cut_sum(near, layer, band, x), "sums": sums}

    # Side by side
    length = band[2] - band[0]
    print()
    print(f"Side by side over {length:.1f} um of rail, at the analysis's currents (mA), {args.scale:g}x is "
          f"{args.scale:g} times these:")
    rows = [
        ("largest current, rail resistor", lambda t: f"{t['totals']['rail']:.4f}"),
        ("largest current, decap pin resistor", lambda t: f"{t['totals']['decap']:.4f}"),
        ("largest current, other cells' pin resistor", lambda t: f"{t['totals']['cell']:.4f}"),
        (f"cut sum at x {x:.2f}", lambda t: f"{t['at_worst']:.4f}"),
        ("cut sums between neighbouring nodes, least", lambda t: f"{min(t['sums'])[0]:.5f} at {min(t['sums'])[1]:.2f}"),
        ("cut sums between neighbouring nodes, most", lambda t: f"{max(t['sums'])[0]:.4f} at {max(t['sums'])[1]:.2f}"),
        ("largest unlisted current at a node", lambda t: f"{max(t['hidden'][n] for r in t['listed'] for n in (r[:3], r[3:6])):.4f}"),
        ("rail resistors per um", lambda t: f"{t['counts']['rail'] / length:.2f}"),
        ("decap pin resistors per um", lambda t: f"{t['counts']['decap'] / length:.2f}"),
        ("all resistors per um", lambda t: f"{sum(t['counts'].values()) / length:.2f}"),
    ]
    print(f"  {'':44} {'sign-off':>20} {'model':>20}")
    for label, value in rows:
        print(f"  {label:44} {value(tables['sign-off']):>20} {value(tables['model']):>20}")
    model_rail_max = max((r[6] for r in model_rail if r[0] == r[3] == layer and span[0] <= min(r[1], r[4])
                          and max(r[1], r[4]) <= span[2]), default=0.0)
    signoff_rail_max = max((r[6] for r in signoff_rail if r[0] == r[3] == layer and span[0] <= min(r[1], r[4])
                            and max(r[1], r[4]) <= span[2]), default=0.0)
    print()
    print(f"The rail's {cut} vias (DEF vias whose cuts overlap the rail), with sign-off's resistors to {upper} and "
          f"the {layer} node that each resistor joins:")
    print(f"  {'x um':>9} {'y um':>9} {'via':34} {'cuts':>4} {'mA':>8}  {layer} nodes")
    for via in vias:
        joined = ", ".join(f"({end[1]:.3f}, {end[2]:.3f})" for end in
                           sorted({(r[0], r[1], r[2]) if r[0] == layer else (r[3], r[4], r[5]) for r in via["rows"]}))
        mark = "  <" if via is left or via is right else ""
        print(f"  {via['x']:9.2f} {via['y']:9.2f} {via['name']:34} {via['cuts']:4} "
              f"{sum(r[6] for r in via['rows']):8.4f}  {joined}{mark}")
    print()
    print(f"The rail's vias nearest the place, at x {span[0]:.2f} and {span[2]:.2f} um, carry "
          f"{sum(r[6] for r in left['rows']):.4f} and {sum(r[6] for r in right['rows']):.4f} mA in sign-off's "
          f"network. The cells on the rail between them draw {span_ma:.4f} mA "
          f"in all ({len(signoff_cells)} cells, sign-off's power at {volts:g} V). The largest rail resistor "
          f"current over that span is {signoff_rail_max:.4f} mA in sign-off's network and {model_rail_max:.4f} mA "
          "in the model's.")
    print()
    print(f"Whole {net} networks: resistors, and {layer} nodes at which the listed resistors leave current unbalanced")
    print(f"  {'':44} {'sign-off':>20} {'model':>20}")
    print(f"  {'resistors':44} {signoff_balance[0]:>20} {model_balance[0]:>20}")
    for floor in UNBALANCED_MA:
        label = f"nodes with more than {floor:g} mA unlisted"
        print(f"  {label:44} {sum(1 for v in signoff_balance[1] if v > floor):>20} "
              f"{sum(1 for v in model_balance[1] if v > floor):>20}")
    print(f"  {'largest unlisted current at a ' + layer + ' node':44} {signoff_balance[1][-1]:>20.4f} {model_balance[1][-1]:>20.4f}")
    print()
    print(f"{len(decaps)} decap cells at the place; worst segment {ratio:.1%} at {args.scale:g}x against "
          f"{args.fraction:.0%}.")
    print("EM EVIDENCE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
