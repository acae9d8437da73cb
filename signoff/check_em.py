#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20000                 # spatial index bin in database units
NODE_PITCH_UM = 10.0        # the grid analysis spaces its nodes by at most this much
NODE_PITCH_TRACKS = 10      # or by this many routing pitches, whichever is less
WORST_LISTED = 12


class ParseError(Exception):
    pass


# TECHNOLOGY LEF
def read_tech(path):
    layers = []
    vias = {}
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = block.groups()
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "type": kind.group(1), "limit": None, "pitch": None}
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            if not re.fullmatch(r"\s*[\d.eE+-]+\s*", density.group(1)):
                raise ParseError(f"{path}: DCCURRENTDENSITY of {name} is a table, which is not handled")
            layer["limit"] = float(density.group(1))
        pitch = re.search(r"\bPITCH\s+([\d.]+)", body)
        if pitch:
            layer["pitch"] = float(pitch.group(1))
        layers.append(layer)
    for block in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = block.groups()
        rects = defaultdict(list)
        for part in re.finditer(r"\bLAYER\s+(\S+)\s*;(.*?)(?=\bLAYER\b|\Z)", body, re.S):
            for rect in re.finditer(r"\bRECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", part.group(2)):
                rects[part.group(1)].append(tuple(float(v) for v in rect.groups()))
        vias[name] = rects
    if not layers:
        raise ParseError(f"{path}: no routing or cut layers")
    return layers, vias


# DEF
def statements(text):
    """Splits a DEF section into statements, each a list of tokens."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def rect_union(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def read_def_vias(text, tech_vias, dbu):
    vias = {}
    for tokens in statements(section(text, "VIAS")):
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1]
        rects = defaultdict(list)
        rule = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise ParseError(f"via {name}: unexpected {tokens[position]}")
            key = tokens[position + 1]
            position += 2
            if key == "RECT":
                layer = tokens[position]
                x0, y0, x1, y1 = (int(tokens[i]) for i in (position + 2, position + 3, position + 6, position + 7))
                rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                position += 9
            elif key in ("VIARULE", "LAYERS", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                count = {"VIARULE": 1, "LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[key]
                rule[key] = tokens[position:position + count]
                position += count
            else:
                raise ParseError(f"via {name}: {key} is not handled")
        if rule:
            bottom, cut, top = rule["LAYERS"]
            cut_width, cut_height = (int(v) for v in rule["CUTSIZE"])
            space_x, space_y = (int(v) for v in rule["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in rule["ENCLOSURE"])
            rows, columns = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            rects[cut] = [(-width // 2, -height // 2, width // 2, height // 2)] * (rows * columns)
            rects[bottom] = [(-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y)]
            rects[top] = [(-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)]
        vias[name] = rects
    for name, layer_rects in tech_vias.items():
        vias.setdefault(name, {layer: [tuple(round(v * dbu) for v in rect) for rect in rects]
                               for layer, rects in layer_rects.items()})
    return vias


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words == ["END", macro]:
                macro = None
    return sizes


def read_instances(text, sizes, dbu):
    outlines = []
    for tokens in statements(section(text, "COMPONENTS")):
        if not tokens or tokens[0] != "-":
            continue
        cell = tokens[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in tokens:
                at = tokens.index(key)
                x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
                break
        else:
            continue
        if cell not in sizes:
            raise ParseError(f"no LEF size for cell {cell}")
        width, height = (round(v * dbu) for v in sizes[cell])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height))
    return outlines


def read_pins(text, nets):
    shapes = defaultdict(list)
    for tokens in statements(section(text, "PINS")):
        if "+" not in tokens or tokens[tokens.index("+") + 1] != "NET":
            continue
        net = tokens[tokens.index("NET") + 1]
        if net not in nets:
            continue
        layer = None
        rects = []
        for position, token in enumerate(tokens):
            if token == "LAYER":
                layer = tokens[position + 1]
                x0, y0, x1, y1 = (int(tokens[i]) for i in (position + 3, position + 4, position + 7, position + 8))
                rects.append((layer, (x0, y0, x1, y1)))
            elif token in ("FIXED", "PLACED", "COVER") and tokens[position - 1] == "+":
                x, y, orient = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
                if orient != "N":
                    raise ParseError(f"pin of {net}: orientation {orient} is not handled")
                for layer_name, (x0, y0, x1, y1) in rects:
                    shapes[net].append((layer_name, (x + x0, y + y0, x + x1, y + y1)))
                rects = []
            elif token in ("POLYGON", "VIA"):
                raise ParseError(f"pin of {net}: {token} is not handled")
    return shapes


def path_rects(points, width):
    rects = []
    for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
        half = width // 2
        if y0 == y1:
            low, high = sorted([(x0, e0), (x1, e1)])
            rects.append((low[0] - low[1], y0 - half, high[0] + high[1], y0 + half))
        elif x0 == x1:
            low, high = sorted([(y0, e0), (y1, e1)])
            rects.append((x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
        else:
            raise ParseError(f"diagonal wire at ({x0}, {y0}) is not handled")
    return rects


def read_special_nets(text, nets, vias):
    wires = defaultdict(list)        # net -> [(layer, rect)]
    placed = defaultdict(list)       # net -> [(via, x, y)]
    for tokens in statements(section(text, "SPECIALNETS")):
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]
        position = 2
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and (token == "NEW" or tokens[position - 1] == "+"):
                position += 1
                if token == "SHIELD":
                    position += 1
                layer, width = tokens[position], int(tokens[position + 1])
                position += 2
                while position < len(tokens) and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    position += 3
                points = []
                while position < len(tokens) and tokens[position] not in ("NEW", "+"):
                    if tokens[position] == "(":
                        values = tokens[position + 1:tokens.index(")", position)]
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y, int(values[2]) if len(values) > 2 else 0))
                        position += len(values) + 2
                    elif tokens[position] in vias:
                        if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                            raise ParseError(f"{net}: via arrays are not handled")
                        placed[net].append((tokens[position], points[-1][0], points[-1][1]))
                        position += 1
                    else:
                        raise ParseError(f"{net}: unknown via or token {tokens[position]}")
                wires[net].extend((layer, rect) for rect in path_rects(points, width))
            elif token == "+" and tokens[position + 1] in ("RECT", "POLYGON"):
                if tokens[position + 1] == "POLYGON":
                    raise ParseError(f"{net}: POLYGON is not handled")
                layer = tokens[position + 2]
                x0, y0, x1, y1 = (int(tokens[i]) for i in (position + 4, position + 5, position + 8, position + 9))
                wires[net].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                position += 11
            else:
                position += 1
    return wires, placed


# SPATIAL INDEX
class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, item):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[bx, by].append((rect, item))

    def near(self, x0, y0, x1, y1):
        found = {}
        for bx in range(min(x0, x1) // BIN, max(x0, x1) // BIN + 1):
            for by in range(min(y0, y1) // BIN, max(y0, y1) // BIN + 1):
                for rect, item in self.bins.get((bx, by), ()):
                    found[id(item)] = (rect, item)
        return found.values()


def inside(rect, x, y, margin=0):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


# SEGMENT WIDTH
def segment_width(shapes, x0, y0, x1, y1):
    """Narrowest cross-section of the grid metal along a segment, or None if the metal does not cover it."""
    candidates = [rect for rect, _ in shapes.near(x0, y0, x1, y1)]
    horizontal = abs(x1 - x0) > abs(y1 - y0)
    if x0 != x1 and y0 != y1:
        widths = [(r[3] - r[1]) if horizontal else (r[2] - r[0])
                  for r in candidates if inside(r, x0, y0) and inside(r, x1, y1)]
        return max(widths) if widths else None

    if horizontal:
        low, high = sorted((x0, x1))
        spans = [(r[0], r[2], r[3] - r[1]) for r in candidates if r[1] <= y0 <= r[3]]
    else:
        low, high = sorted((y0, y1))
        spans = [(r[1], r[3], r[2] - r[0]) for r in candidates if r[0] <= x0 <= r[2]]
    cuts = sorted({low, high} | {v for s in spans for v in s[:2] if low < v < high})
    narrowest = None
    for start, end in zip(cuts, cuts[1:]):
        covering = [width for first, last, width in spans if first <= start and end <= last]
        if not covering:
            return None
        narrowest = max(covering) if narrowest is None else min(narrowest, max(covering))
    return narrowest


# CHECK
def check_net(net, path, tech, wires, placed, via_defs, outlines, dbu):
    routing = [layer["name"] for layer in tech if layer["type"] == "ROUTING"]
    by_name = {layer["name"]: layer for layer in tech}
    order = [layer["name"] for layer in tech]
    node_pitch = {name: round(min(NODE_PITCH_UM, NODE_PITCH_TRACKS * by_name[name]["pitch"]) * dbu)
                  for name in routing if by_name[name]["pitch"]}
    radius = {name: pitch // 2 for name, pitch in node_pitch.items()}

    shapes = defaultdict(Index)
    for layer, rect in wires[net]:
        shapes[layer].add(rect, (layer, rect))
    via_index = defaultdict(Index)
    vias = []
    for name, x, y in placed[net]:
        rects = via_defs[name]
        cut_layers = [layer for layer in rects if by_name.get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            raise ParseError(f"via {name} has no single cut layer")
        cut = cut_layers[0]
        layers = order[order.index(cut) - 1], order[order.index(cut) + 1]
        box = rect_union([(x + r[0], y + r[1], x + r[2], y + r[3]) for layer in rects for r in rects[layer]])
        cut_box = rect_union([(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects[cut]])
        single = max(box[2] - box[0], box[3] - box[1]) < min(node_pitch[layer] for layer in layers)
        via = {"name": name, "cut": cut, "x": x, "y": y, "cuts": len(rects[cut]), "id": len(vias),
               "nodes": (x, y, x, y) if single else cut_box}
        vias.append(via)
        via_index[cut].add(box, via)
        for layer, layer_rects in rects.items():
            if layer != cut:
                for r in layer_rects:
                    enclosure = (x + r[0], y + r[1], x + r[2], y + r[3])
                    shapes[layer].add(enclosure, (layer, enclosure))
    cells = Index()
    for outline in outlines:
        cells.add(outline, outline)

    results = []
    left_out = 0
    unmatched = []
    via_rows = []
    group = list(range(len(vias)))

    def root(item):
        while group[item] != item:
            group[item] = group[group[item]]
            item = group[item]
        return item
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            raise ParseError(f"{path}: the header is not {','.join(HEADER)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise ParseError(f"{path}:{line}: {len(row)} fields")
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(row[i]) * dbu) for i in (1, 2, 4, 5))
                current = abs(float(row[6])) * 1e3
            except ValueError:
                raise ParseError(f"{path}:{line}: cannot read {','.join(row)}")
            if not math.isfinite(current) or layer0 not in by_name or layer1 not in by_name:
                raise ParseError(f"{path}:{line}: cannot read {','.join(row)}")

            if layer0 != layer1:
                low, high = sorted((layer0, layer1), key=order.index)
                between = order[order.index(low) + 1:order.index(high)]
                if len(between) != 1 or by_name[between[0]]["type"] != "CUT":
                    unmatched.append(f"{path}:{line}: {layer0} and {layer1} are not neighbours")
                    continue
                node_low, node_high = ((x0, y0), (x1, y1)) if layer0 == low else ((x1, y1), (x0, y0))
                reach = max(radius[low], radius[high])
                found = [via for _, via in via_index[between[0]].near(x0 - reach, y0 - reach, x1 + reach, y1 + reach)
                         if inside(via["nodes"], *node_low, radius[low]) and inside(via["nodes"], *node_high, radius[high])]
                if not found:
                    unmatched.append(f"{path}:{line}: no {between[0]} via near ({row[1]}, {row[2]})")
                    continue
                for via in found[1:]:
                    group[root(via["id"])] = root(found[0]["id"])
                via_rows.append((found[0]["id"], current))
                continue

            width = segment_width(shapes[layer0], x0, y0, x1, y1)
            if width is None:
                outlines_near = [r for r, _ in cells.near(x0, y0, x1, y1)]
                if any(inside(r, x0, y0) for r in outlines_near) and any(inside(r, x1, y1) for r in outlines_near):
                    left_out += 1
                else:
                    unmatched.append(f"{path}:{line}: {layer0} from ({row[1]}, {row[2]}) to ({row[4]}, {row[5]}) "
                                     "lies on no grid shape or cell")
                continue
            limit = by_name[layer0]["limit"]
            if limit is None:
                raise ParseError(f"{layer0} has no DCCURRENTDENSITY")
            limit_ma = limit * width / dbu
            results.append((current / limit_ma, layer0, ((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu), current, limit_ma,
                            f"segment {width / dbu:.2f} um"))

    # The solver joins the nodes of vias that lie closer than its node pitch, and the cuts of their
    # connections with them. Such vias are taken together, and their current is shared by all their cuts.
    currents = defaultdict(float)
    for via_id, current in via_rows:
        currents[root(via_id)] += current
    members = defaultdict(list)
    for via in vias:
        if root(via["id"]) in currents:
            members[root(via["id"])].append(via)
    for key, current in currents.items():
        first = members[key][0]
        limit = by_name[first["cut"]]["limit"]
        if limit is None:
            raise ParseError(f"{first['cut']} has no DCCURRENTDENSITY")
        cuts = sum(via["cuts"] for via in members[key])
        limit_ma = limit * cuts
        kind = f"via {cuts} cuts" if len(members[key]) == 1 else f"{len(members[key])} vias {cuts} cuts"
        results.append((current / limit_ma, first["cut"], (first["x"] / dbu, first["y"] / dbu), current, limit_ma, kind))
    unused = len(vias) - sum(len(group_members) for group_members in members.values())
    return results, left_out, unmatched, unused, len(vias)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the grid analysis, one for each net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--fraction", type=float, required=True, help="largest share of the DC limit at the scaled currents")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on the analysis currents, which are linear in power")
    args = parser.parse_args()
    if not args.scale > 0 or not args.fraction > 0:
        print(f"EM FAIL: scale {args.scale:g} and fraction {args.fraction:g} must be positive")
        return 1

    nets = {Path(path).name.split(".")[0]: path for path in args.currents}
    try:
        tech, tech_vias = read_tech(args.tech_lef)
        text = Path(args.def_file).read_text()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ParseError(f"{args.def_file}: no UNITS")
        dbu = int(units.group(1))
        via_defs = read_def_vias(text, tech_vias, dbu)
        wires, placed = read_special_nets(text, set(nets), via_defs)
        for net, shapes in read_pins(text, set(nets)).items():
            wires[net].extend(shapes)
        outlines = read_instances(text, read_cell_sizes(args.cell_lef), dbu)

        results = []
        problems = []
        counts = []
        for net, path in nets.items():
            if not wires[net] or not placed[net]:
                raise ParseError(f"{args.def_file}: no special wiring for {net}")
            net_results, left_out, unmatched, unused, via_count = check_net(
                net, path, tech, wires, placed, via_defs, outlines, dbu)
            results.extend((ratio * args.scale, layer, place, current * args.scale, limit, kind, net)
                           for ratio, layer, place, current, limit, kind in net_results)
            problems.extend(unmatched)
            segments = sum(1 for r in net_results if r[5].startswith("segment"))
            counts.append(f"{net}: {segments} segments and {via_count - unused} of {via_count} vias checked "
                          f"({len(net_results) - segments} groups), {left_out} rows inside cells left out")
    except (OSError, ParseError, KeyError, IndexError, ValueError) as error:
        print(f"EM FAIL: {error}")
        return 1

    if not results:
        problems.append("no segment or via was checked")
    results.sort(key=lambda r: r[0], reverse=True)

    used = {result[1] for result in results}
    print("DC limits: " + ", ".join(f"{layer['name']} {layer['limit']:g} mA per {'cut' if layer['type'] == 'CUT' else 'um'}"
                                    for layer in tech if layer["name"] in used))
    print(f"Currents at {args.scale:g} times the grid analysis's, against {args.fraction:.0%} of the DC limit "
          f"({args.fraction / args.scale:.1%} at the analysis's own currents).")
    print()
    basis = f"{args.scale:g}x"
    print(f"{'net':4} {'layer':10} {'kind':18} {'x um':>9} {'y um':>9} {'mA ' + basis:>11} {'limit mA':>9} {'ratio ' + basis:>11}")
    for ratio, layer, place, current, limit, kind, net in results[:WORST_LISTED]:
        print(f"{net:4} {layer:10} {kind:18} {place[0]:9.2f} {place[1]:9.2f} {current:11.4f} {limit:9.3f} {ratio:11.1%}")
    print()
    worst_by_layer = {}
    for result in results:
        worst_by_layer.setdefault(result[1], result)
    order = [layer["name"] for layer in tech]
    for layer in sorted(worst_by_layer, key=order.index):
        ratio, _, place, current, limit, kind, net = worst_by_layer[layer]
        count = sum(1 for r in results if r[1] == layer)
        over_count = sum(1 for r in results if r[1] == layer and r[0] > args.fraction)
        print(f"{layer:10} {count:7} checked, {over_count:4} over, worst {ratio:6.1%} ({net} {kind} at "
              f"{place[0]:.2f}, {place[1]:.2f})")
    for line in counts:
        print(line)

    over = [r for r in results if r[0] > args.fraction]
    for problem in problems[:WORST_LISTED]:
        print(f"error: {problem}")
    if len(problems) > WORST_LISTED:
        print(f"error: {len(problems) - WORST_LISTED} more")
    worst = results[0] if results else None
    summary = (f"worst {worst[0]:.1%} of the DC limit at {basis} ({worst[6]} {worst[1]} at {worst[2][0]:.2f}, "
               f"{worst[2][1]:.2f}), at most {args.fraction:.0%}" if worst else "nothing checked")
    if over or problems:
        print(f"EM FAIL: {len(over)} over the limit, {len(problems)} rows not matched; {summary}")
        return 1
    print(f"EM PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
