#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_em  # noqa: E402
import em_network  # noqa: E402

NETS = ("VDD", "VSS")
MACRO_PINS = {"VDD": ("VDD!", "VDDARRAY!"), "VSS": ("VSS!",)}
MACRO_PREFIX = "RM_IHPSG13"
BIN = 20000                 # spatial index bin in database units
WORST_LISTED = 12
PLANTS = ("over", "unbalanced", "no-figure", "missing")

# Every node must balance to 1 nA at the workload's currents, and the pads' total must equal the loads'
# total to 1 nA per node. The narrowest element's DC limit is printed beside it.
TOLERANCE_A = 1e-9


class CheckError(Exception):
    pass


# INPUTS
def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"missing or empty input {path}")
    return path


def source_boxes(path):
    """Source boxes of sign-off's grid analysis for one net, as (layer, x0, y0, x1, y1) in database units."""
    match = re.search(r"^set ::so::sources \[list (.*)\]\s*$", need(path).read_text(), re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       match.group(1) if match else "")
    if not boxes:
        raise CheckError(f"{path}: no source boxes")
    return [(layer, *(int(value) for value in box)) for layer, *box in boxes]


def analysis_watts(path):
    """Instance power that sign-off's grid analysis loads (::so::watts), in watts."""
    match = re.search(r"^set ::so::watts \[list (.*)\]\s*$", need(path).read_text(), re.M)
    quoted = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1) if match else "")
    words = [re.sub(r"\\(.)", r"\1", word) for word in quoted]
    if not words or len(words) % 2:
        raise CheckError(f"{path}: no instance power")
    return {name: float(value) for name, value in zip(words[0::2], words[1::2])}


def read_components(text):
    """Instance name, master, origin and orientation of every placed component."""
    components = []
    for tokens in check_em.statements(check_em.section(text, "COMPONENTS")):
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for position, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[position - 1] == "+":
                components.append((tokens[1].replace("\\", ""), tokens[2], int(tokens[position + 2]),
                                   int(tokens[position + 3]), tokens[position + 5]))
                break
    if not components:
        raise CheckError("the DEF has no placed components")
    return components


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# NETWORK
class Network:
    """Nodes along the centre line of each shape of one net, joined where metal meets, and resistors between."""

    def __init__(self, net):
        self.net = net
        self.conductors = []        # dict: layer, rect, horizontal, centre, low, high, width, element
        self.positions = []         # conductor -> {position along it: node}
        self.parent = []
        self.landings = defaultdict(list)     # layer -> [(rect, node)] where a via meets no shape of the net
        self.injection = defaultdict(float)   # node -> amperes drawn at the workload
        self.vias = []              # (node, node, ohms, element)
        self.elements = []
        self.index = defaultdict(lambda: defaultdict(list))
        self.cells = []             # (instance, conductor, position, amperes)
        self.macros = []            # (instance, nodes at vias, amperes)
        self.macro_conductors = defaultdict(list)
        self.pads = []
        self.covered = 0

    def new_node(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        self.parent[self.root(first)] = self.root(second)

    def add_conductor(self, layer, rect, element):
        horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
        self.conductors.append({"layer": layer, "rect": rect, "horizontal": horizontal, "element": element,
                                "centre": (rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2,
                                "low": rect[0] if horizontal else rect[1], "high": rect[2] if horizontal else rect[3],
                                "width": rect[3] - rect[1] if horizontal else rect[2] - rect[0]})
        self.positions.append({})
        number = len(self.conductors) - 1
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.index[layer][bx, by].append(number)
        self.node_at(number, self.conductors[number]["low"])
        self.node_at(number, self.conductors[number]["high"])
        return number

    def node_at(self, number, position):
        conductor = self.conductors[number]
        position = min(max(position, conductor["low"]), conductor["high"])
        nodes = self.positions[number]
        if position not in nodes:
            nodes[position] = self.new_node()
        return nodes[position]

    def node_under(self, number, x, y):
        return self.node_at(number, x if self.conductors[number]["horizontal"] else y)

    def touching(self, layer, rect):
        found = set()
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                found.update(self.index[layer].get((bx, by), ()))
        return [number for number in sorted(found) if overlap(self.conductors[number]["rect"], rect)]


def covered(rect, others):
    """Whether other rectangles that each span the rectangle's whole width cover all of its length."""
    for along, across in ((0, 1), (1, 0)):
        spans = sorted((max(other[along], rect[along]), min(other[along + 2], rect[along + 2])) for other in others
                       if other[across] <= rect[across] and other[across + 2] >= rect[across + 2]
                       and other[along] < rect[along + 2] and other[along + 2] > rect[along])
        reach = rect[along]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach >= rect[along + 2]:
            return True
    return False


def build(net, wires, pins, macro_pins, placed, via_defs, tech, ohms):
    network = Network(net)
    by_name = {layer["name"]: layer for layer in tech}
    order = [layer["name"] for layer in tech]

    # Wires, block pins and the SRAMs' own supply pins. A block pin or wire that lies wholly on other metal of
    # its layer is left out, because as a conductor of its own it would add its width to that metal's.
    items = [("pin", layer, rect) for layer, rect in pins] + [("wire", layer, rect) for layer, rect in wires]
    bins = defaultdict(list)
    for number, (_, layer, rect) in enumerate(items):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                bins[layer, bx, by].append(number)
    dropped = set()
    for number, (_, layer, rect) in enumerate(items):
        near = {other for bx in range(rect[0] // BIN, rect[2] // BIN + 1)
                for by in range(rect[1] // BIN, rect[3] // BIN + 1) for other in bins[layer, bx, by]}
        others = [items[other][2] for other in near - dropped - {number} if overlap(items[other][2], rect)]
        if covered(rect, others):
            dropped.add(number)
    network.covered = len(dropped)
    shapes = [(kind, layer, rect, None, number) for number, (kind, layer, rect) in enumerate(items)
              if number not in dropped]
    shapes += [("SRAM pin", layer, rect, instance, None) for instance, layer, rect in macro_pins]
    element_of = {}
    for kind, layer, rect, instance, item in shapes:
        if layer not in ohms or by_name.get(layer, {}).get("limit") is None:
            raise CheckError(f"{net}: {layer} has no sheet resistance or DC limit")
        network.elements.append({"kind": kind, "layer": layer, "rect": rect, "worst": None})
        element_of[item] = len(network.elements) - 1
        number = network.add_conductor(layer, rect, len(network.elements) - 1)
        if instance:
            network.macro_conductors[instance].append(number)

    # A left-out pin or wire takes the worst figure of the metal that it lies on
    for number in sorted(dropped):
        kind, layer, rect = items[number]
        near = {other for bx in range(rect[0] // BIN, rect[2] // BIN + 1)
                for by in range(rect[1] // BIN, rect[3] // BIN + 1) for other in bins[layer, bx, by]}
        under = sorted(element_of[other] for other in near - dropped if overlap(items[other][2], rect))
        network.elements.append({"kind": kind, "layer": layer, "rect": rect, "worst": None, "on": under})

    # Shapes of one layer that meet are one piece of metal. Crossing shapes join where their centre lines
    # cross, and parallel ones in the middle of their common stretch.
    for number, conductor in enumerate(network.conductors):
        for other in network.touching(conductor["layer"], conductor["rect"]):
            if other <= number:
                continue
            second = network.conductors[other]
            if conductor["horizontal"] != second["horizontal"]:
                network.join(network.node_at(number, second["centre"]), network.node_at(other, conductor["centre"]))
            else:
                middle = (max(conductor["low"], second["low"]) + min(conductor["high"], second["high"])) // 2
                network.join(network.node_at(number, middle), network.node_at(other, middle))

    # Vias, each with its cuts in parallel. An end that meets no shape of the net (the intermediate
    # layers of a stack, a macro's own Metal4) gets a landing node, shared by every via whose enclosure
    # overlaps it there.
    for name, x, y in placed:
        rects = via_defs[name]
        cuts = [layer for layer in rects if by_name.get(layer, {}).get("type") == "CUT"]
        if len(cuts) != 1:
            raise CheckError(f"via {name} has no single cut layer")
        cut = cuts[0]
        if cut not in ohms or by_name[cut]["limit"] is None:
            raise CheckError(f"{cut} has no resistance or DC limit")
        cut_box = check_em.rect_union([(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects[cut]])
        ends = []
        for layer in (order[order.index(cut) - 1], order[order.index(cut) + 1]):
            under = network.touching(layer, cut_box)
            if under:
                nodes = [network.node_under(number, x, y) for number in under]
                for node in nodes[1:]:
                    network.join(node, nodes[0])
                ends.append(nodes[0])
                continue
            enclosure = check_em.rect_union([(x + r[0], y + r[1], x + r[2], y + r[3]) for r in rects.get(layer, [])]
                                            or [cut_box])
            landed = [node for rect, node in network.landings[layer] if overlap(rect, enclosure)]
            node = landed[0] if landed else network.new_node()
            for other in landed[1:]:
                network.join(other, node)
            network.landings[layer].append((enclosure, node))
            ends.append(node)
        count = len(rects[cut])
        network.elements.append({"kind": "via", "layer": cut, "name": name, "place": (x, y), "cuts": count,
                                 "limit_ma": by_name[cut]["limit"] * count, "worst": None,
                                 "bottom": order[order.index(cut) - 1], "ends": ends})
        network.vias.append((ends[0], ends[1], ohms[cut] / count, len(network.elements) - 1))
    return network


# LOADS
def attach_cells(network, components, masters, watts, volts, dbu):
    """Each standard cell's current into the rail under its supply pin, at the centre of the pin's span."""
    unattached = []
    for name, master, x, y, orient in components:
        if master.startswith(MACRO_PREFIX) or not watts.get(name):
            continue
        size, pins = masters[master]
        rects = [(layer, tuple(round(value * dbu) for value in
                               em_network.place_rect(rect, (x / dbu, y / dbu), orient, size)))
                 for layer, *rect in pins.get(network.net, [])]
        best = None
        for layer, rect in rects:
            for number in network.touching(layer, rect):
                rail = network.conductors[number]["rect"]
                area = (min(rail[2], rect[2]) - max(rail[0], rect[0])) * (min(rail[3], rect[3]) - max(rail[1], rect[1]))
                if area > 0 and (best is None or area > best[0]):
                    best = (area, number, layer)
        amps = watts.get(name, 0.0) / volts
        if best is None:
            if amps > 0:
                unattached.append(f"{name} ({master})")
            continue
        _, number, layer = best
        conductor = network.conductors[number]
        on_rail = [rect for rect_layer, rect in rects if rect_layer == layer and overlap(rect, conductor["rect"])]
        if conductor["horizontal"]:
            position = (min(rect[0] for rect in on_rail) + max(rect[2] for rect in on_rail)) // 2
        else:
            position = (min(rect[1] for rect in on_rail) + max(rect[3] for rect in on_rail)) // 2
        network.injection[network.node_at(number, position)] += amps
        network.cells.append((name, number, position, amps))
    return unattached


def attach_macros(network, watts, volts):
    """Each SRAM's current spread along its own supply pins by length, at the nodes that the vias make there."""
    unattached = []
    via_nodes = {network.root(end) for _, _, _, element in network.vias for end in network.elements[element]["ends"]}
    for name, numbers in network.macro_conductors.items():
        amps = watts.get(name, 0.0) / volts
        fed = sum(1 for number in numbers for node in network.positions[number].values()
                  if network.root(node) in via_nodes)
        if not fed:
            if amps > 0:
                unattached.append(f"{name} (no via on its {'/'.join(MACRO_PINS[network.net])} pins)")
            continue
        length = sum(network.conductors[number]["high"] - network.conductors[number]["low"] for number in numbers)
        for number in numbers:
            places = sorted(network.positions[number])
            for index, place in enumerate(places):
                reach = (places[min(index + 1, len(places) - 1)] - places[max(index - 1, 0)]) / 2
                network.injection[network.positions[number][place]] += amps * reach / length
        network.macros.append((name, fed, amps))
    return unattached


def attach_pads(network, boxes):
    """Every node of the net's metal inside a source box is held at the pad's level."""
    for layer, x0, y0, x1, y1 in boxes:
        box = (x0, y0, x1, y1)
        under = network.touching(layer, box)
        if not under:
            raise CheckError(f"{network.net}: no {layer} shape under the source box {box}")
        nodes = []
        for number in under:
            conductor = network.conductors[number]
            across = (y0, y1) if conductor["horizontal"] else (x0, x1)
            if not across[0] <= conductor["centre"] <= across[1]:
                continue
            along = (x0, x1) if conductor["horizontal"] else (y0, y1)
            nodes += [network.node_at(number, along[0]), network.node_at(number, along[1])]
            nodes += [node for position, node in network.positions[number].items() if along[0] <= position <= along[1]]
        nodes += [node for rect, node in network.landings[layer] if overlap(rect, box)]
        if not nodes:
            raise CheckError(f"{network.net}: the source box {box} holds no centre line of a {layer} shape")
        for node in nodes[1:]:
            network.join(node, nodes[0])
        network.pads.append({"layer": layer, "box": box, "node": nodes[0]})


# SOLUTION
def solve(network, ohms):
    """Node voltages by sparse LU with the pads at 0 V, and every resistor's current in amperes."""
    first, second, resistance, element, conductor, low, high = [], [], [], [], [], [], []
    for number, item in enumerate(network.conductors):
        places = sorted(network.positions[number])
        nodes = network.positions[number]
        sheet = ohms[item["layer"]]
        for start, end in zip(places, places[1:]):
            first.append(nodes[start])
            second.append(nodes[end])
            resistance.append(sheet * (end - start) / item["width"])
            element.append(item["element"])
            conductor.append(number)
            low.append(start)
            high.append(end)
    for node0, node1, ohm, via in network.vias:
        first.append(node0)
        second.append(node1)
        resistance.append(ohm)
        element.append(via)
        conductor.append(-1)
        low.append(0)
        high.append(0)

    roots = np.array([network.root(node) for node in range(len(network.parent))])
    _, node_index = np.unique(roots, return_inverse=True)
    size = int(node_index.max()) + 1
    first = node_index[np.array(first)]
    second = node_index[np.array(second)]
    resistance = np.array(resistance)
    injection = np.zeros(size)
    for node, amps in network.injection.items():
        injection[node_index[node]] += amps
    for pad in network.pads:
        pad["index"] = int(node_index[pad["node"]])
    pad_nodes = np.array(sorted({pad["index"] for pad in network.pads}))

    # A piece whose ends were joined, inside a pad box or where a shape crosses a wider one, has no
    # current of its own.
    live = first != second
    conductance = 1.0 / resistance[live]
    a, b = first[live], second[live]
    matrix = scipy.sparse.csr_matrix((np.concatenate([conductance, conductance, -conductance, -conductance]),
                                      (np.concatenate([a, b, a, b]), np.concatenate([a, b, b, a]))), shape=(size, size))
    adjacency = scipy.sparse.csr_matrix((np.ones(len(a)), (a, b)), shape=(size, size))
    parts, label = scipy.sparse.csgraph.connected_components(adjacency, directed=False)
    fed = np.zeros(parts, bool)
    fed[label[pad_nodes]] = True
    floating = ~fed[label]

    free = ~floating
    free[pad_nodes] = False
    volts = np.zeros(size)
    volts[floating] = np.nan
    reduced = matrix[free][:, free].tocsc()
    volts[free] = scipy.sparse.linalg.splu(reduced, permc_spec="COLAMD").solve(injection[free])

    # Kirchhoff's current law at every node, from the solved voltages
    amps = np.full(len(first), np.nan)
    amps[live] = (volts[a] - volts[b]) / resistance[live]
    outflow = np.zeros(size)
    np.add.at(outflow, a, amps[live])
    np.add.at(outflow, b, -amps[live])
    residual = injection - outflow
    for pad in network.pads:
        pad["amps"] = 0.0
    for index in pad_nodes:
        sharing = [pad for pad in network.pads if pad["index"] == index]
        sharing[0]["amps"] = residual[index]
    residual[pad_nodes] = 0.0
    residual[floating] = injection[floating]
    return {"amps": amps, "volts": volts, "residual": residual, "injection": injection, "floating": floating,
            "first": first, "second": second, "element": np.array(element), "conductor": np.array(conductor),
            "low": np.array(low), "high": np.array(high), "size": size, "node_index": node_index,
            "live": live}


def figures(network, solution, limits, scale, dbu):
    """Share of the DC limit at the scaled workload of every element: each via, and each shape's worst piece."""
    amps, live = solution["amps"], solution["live"]
    vias = solution["conductor"] < 0
    limit_ma = np.empty(len(amps))
    for number, element_id in enumerate(solution["element"]):
        if vias[number]:
            limit_ma[number] = network.elements[element_id]["limit_ma"]
    widths = np.array([conductor["width"] for conductor in network.conductors] + [0])
    layer_limits = np.array([limits[conductor["layer"]] for conductor in network.conductors] + [0.0])
    limit_ma[~vias] = layer_limits[solution["conductor"][~vias]] * widths[solution["conductor"][~vias]] / dbu
    current_ma = np.abs(amps) * 1e3
    share = current_ma * scale / limit_ma

    for number in np.flatnonzero(live):
        element = network.elements[solution["element"][number]]
        if np.isnan(share[number]):
            element["undetermined"] = element.get("undetermined", 0) + 1
            continue
        if element["worst"] is not None and share[number] <= element["worst"][0]:
            continue
        if vias[number]:
            place = element["place"]
        else:
            conductor = network.conductors[solution["conductor"][number]]
            middle = (solution["low"][number] + solution["high"][number]) / 2
            place = (middle, conductor["centre"]) if conductor["horizontal"] else (conductor["centre"], middle)
        element["worst"] = (share[number], current_ma[number], limit_ma[number], (place[0] / dbu, place[1] / dbu))

    # A shape made only of joined pieces takes the worst figure of the pieces and vias that leave its
    # node, through which all its current must pass.
    found = np.flatnonzero(live & ~np.isnan(share))
    ends = np.concatenate([solution["first"][found], solution["second"][found]])
    pieces = np.concatenate([found, found])
    order = np.lexsort((share[pieces], ends))
    last = np.append(ends[order][1:] != ends[order][:-1], True)
    leaving = np.full(solution["size"], -1)
    leaving[ends[order][last]] = pieces[order][last]
    merged = defaultdict(set)
    for number in np.flatnonzero(~live):
        merged[solution["element"][number]].add(int(solution["first"][number]))
    for element_id, nodes in merged.items():
        element = network.elements[element_id]
        pieces = [leaving[node] for node in nodes if leaving[node] >= 0]
        if element["worst"] is not None or element.get("undetermined") or not pieces:
            continue
        piece = max(pieces, key=lambda number: share[number])
        rect = element.get("rect") or (*element["place"], *element["place"])
        element["worst"] = (share[piece], current_ma[piece], limit_ma[piece],
                            ((rect[0] + rect[2]) / 2 / dbu, (rect[1] + rect[3]) / 2 / dbu))
        element["merged"] = True

    for element in network.elements:
        found = [network.elements[other]["worst"] for other in element.get("on", [])
                 if network.elements[other]["worst"] is not None]
        if found:
            worst = max(found, key=lambda figure: figure[0])
            rect = element["rect"]
            element["worst"] = (*worst[:3], ((rect[0] + rect[2]) / 2 / dbu, (rect[1] + rect[3]) / 2 / dbu))


def piece_at(network, solution, layer, x, y, dbu):
    """Current in mA of the net's piece of metal on the layer under the point, the largest if several."""
    point = (round(x * dbu), round(y * dbu))
    best = None
    for number in network.touching(layer, (*point, *point)):
        conductor = network.conductors[number]
        along = point[0] if conductor["horizontal"] else point[1]
        pieces = np.flatnonzero((solution["conductor"] == number) & (solution["low"] <= along)
                                & (solution["high"] >= along))
        for piece in pieces:
            current = solution["amps"][piece]
            if not np.isnan(current) and (best is None or abs(current) * 1e3 > best[0]):
                best = (abs(current) * 1e3, number, int(piece))
    return best


# PLANTED FAULTS
def plant(kind, components, watts, wires):
    """Bad inputs, each of which one rule of the check must catch."""
    drawing = [component for component in components
               if not component[1].startswith(MACRO_PREFIX) and watts.get(component[0], 0) > 0]
    name, master = drawing[0][:2]
    if kind == "over":
        watts[name] = 0.01
        return f"{name} ({master}) draws 10 mW"
    if kind == "no-figure":
        wires["VSS"].append(("Metal5", (-20000, -20000, -10000, -19000)))
        return "a VSS Metal5 wire from (-20, -20) to (-10, -19) that meets nothing"
    return f"{name} ({master}) draws 2 nA more on VSS than the solution carries"


# COMPARISON
def compare(args, networks, solutions, results, tech, dbu):
    """Balanced currents beside sign-off's and the grid model's at rail places, and per layer and pad."""
    limits = limits_of(tech)
    order = [layer["name"] for layer in tech]

    # Sign-off's and the grid model's elements, as the electromigration check on their currents reads them
    listed = {}
    tech_layers, tech_vias = check_em.read_tech(args.tech_lef)
    sizes = check_em.read_cell_sizes(args.cell_lef)
    for name, def_file, folder in (("signoff", args.def_file, args.signoff_ir),
                                   ("model", args.model / "rows.def", args.model / "em")):
        text = need(def_file).read_text()
        units = em_network.def_units(text, def_file)
        via_defs = check_em.read_def_vias(text, tech_vias, units)
        wires, placed = check_em.read_special_nets(text, set(NETS), via_defs)
        for net, shapes in check_em.read_pins(text, set(NETS)).items():
            wires[net].extend(shapes)
        outlines = check_em.read_instances(text, sizes, units)
        listed[name] = []
        for net in NETS:
            found, _, unmatched, _, _ = check_em.check_net(net, str(need(folder / f"{net}.current.csv")), tech_layers,
                                                           wires, placed, via_defs, outlines, units)
            if unmatched:
                raise CheckError(f"{folder}: {net}: {len(unmatched)} rows of the currents match no grid shape")
            listed[name] += [(ratio * args.scale, net, layer, where, current, limit, kind)
                             for ratio, layer, where, current, limit, kind in found]
        listed[name].sort(key=lambda entry: entry[0], reverse=True)

    # Rail places: the given ones and the worst segments over the limit on sign-off's currents
    places = []
    for given in args.place:
        net, layer, x, y = given.split(":")
        places.append((net, layer, float(x), float(y), "given"))
    over = [entry for entry in listed["signoff"] if entry[6].startswith("segment") and entry[0] > args.fraction]
    for rank, entry in enumerate(over[:args.worst_places], start=1):
        places.append((entry[1], entry[2], *entry[3], f"{rank} of {len(over)}"))
    for net in NETS:
        entry = next(entry for entry in listed["model"] if entry[1] == net and entry[6].startswith("segment"))
        places.append((entry[1], entry[2], *entry[3], "model"))
    signoff_rail = rail_crossings(args.signoff_ir, places)
    model_rail = rail_crossings(args.model / "em", places)

    lines = [f"Rail currents at the workload (mA) at {len(places)} places: sign-off's and the grid model's largest "
             "resistor across the point, the balanced piece there, and the draw of the cells on the rail between "
             f"its nearest vias. {len(over)} segments are over {args.fraction:.0%} on sign-off's currents, and the "
             f"grid model's worst segment of each net is last. Shares at {args.scale:g}x.",
             f"{'place':8} {'net':4} {'layer':7} {'x um':>8} {'y um':>8} {'sign-off':>9} {'model':>8} {'balanced':>9} "
             f"{'cells':>8} {'vias at x um':>16} {'sign-off':>9} {'model':>7} {'balanced':>9}"]
    for net, layer, x, y, label in places:
        piece = piece_at(networks[net], solutions[net], layer, x, y, dbu)
        if piece is None:
            raise CheckError(f"no balanced piece of {net} {layer} at ({x:.2f}, {y:.2f})")
        balanced_ma, number, _ = piece
        conductor = networks[net].conductors[number]
        left, right, drawn = rail_span(networks[net], number, round((x if conductor["horizontal"] else y) * dbu))
        limit_ma = limits[layer] * conductor["width"] / dbu
        theirs = signoff_rail.get((net, layer, x, y), float("nan"))
        model = model_rail.get((net, layer, x, y), float("nan"))
        vias = " ".join("end" if end is None else f"{end / dbu:.2f}" for end in (left, right))
        # A network with no resistor across the point on the rail gets a dash.
        currents = [format(value, ".4f") if value == value else "-" for value in (theirs, model)]
        shares = [format(value * args.scale / limit_ma, ".1%") if value == value else "-" for value in (theirs, model)]
        lines.append(f"{label:8} {net:4} {layer:7} {x:8.2f} {y:8.2f} {currents[0]:>9} {currents[1]:>8} "
                     f"{balanced_ma:9.4f} {drawn * 1e3:8.4f} {vias:>16} {shares[0]:>9} {shares[1]:>7} "
                     f"{balanced_ma * args.scale / limit_ma:9.1%}")

    # Straps and via stacks
    lines += ["", f"Worst element of each layer above Metal1 on sign-off's currents, the balanced share of the same "
              f"element and the difference, and the balanced worst of the layer (shares at {args.scale:g}x).",
              f"{'layer':10} {'sign-off':>8} {'kind':18} {'x um':>8} {'y um':>8} {'balanced':>9} {'diff':>6}  "
              f"{'worst':>6} {'kind':18} {'x um':>8} {'y um':>8}"]
    for layer in sorted({entry[2] for entry in listed["signoff"]} - {"Metal1"}, key=order.index):
        theirs = next(entry for entry in listed["signoff"] if entry[2] == layer)
        ours = next((result for result in results if result[2] == layer), None)
        same = figure_at(networks[theirs[1]], solutions[theirs[1]], layer, theirs[3], theirs[6], args.scale, dbu, limits)
        # A via stack's intermediate layers are single nodes here, so they have no balanced figure of their own.
        balanced = (f"{same:9.1%} {(same - theirs[0]) * 100:+6.1f}  {ours[0]:6.1%} {ours[6]:18} {ours[3][0]:8.2f} "
                    f"{ours[3][1]:8.2f}" if ours else f"{'-':>9} {'-':>6}  {'-':>6} via stack landing")
        lines.append(f"{layer:10} {theirs[0]:8.1%} {theirs[6]:18} {theirs[3][0]:8.2f} {theirs[3][1]:8.2f} {balanced}")

    # Pads
    lines += ["", "Pads at the workload (mA): sign-off's current into the grid and the balanced one.",
              f"{'net':4} {'x um':>8} {'y um':>8} {'sign-off':>9} {'balanced':>9} {'diff':>7}"]
    for net in NETS:
        pads = networks[net].pads
        boxes = [tuple(value / dbu for value in pad["box"]) for pad in pads]
        for pad, box, amps in zip(pads, boxes, pad_currents(args.signoff_ir / f"{net}.current.csv", boxes)):
            lines.append(f"{net:4} {(box[0] + box[2]) / 2:8.2f} {(box[1] + box[3]) / 2:8.2f} {amps * 1e3:9.3f} "
                         f"{pad['amps'] * 1e3:9.3f} {(pad['amps'] - amps) * 1e3:+7.3f}")
    return lines


def limits_of(tech):
    return {layer["name"]: layer["limit"] for layer in tech}


def figure_at(network, solution, layer, place, kind, scale, dbu, limits):
    """Balanced share of the DC limit of the element at a place that the check on sign-off's currents names."""
    x, y = round(place[0] * dbu), round(place[1] * dbu)
    if kind.startswith("segment"):
        piece = piece_at(network, solution, layer, place[0], place[1], dbu)
        if piece is None:
            return float("nan")
        return piece[0] * scale / (limits[layer] * network.conductors[piece[1]]["width"] / dbu)
    vias = [element for element in network.elements if element["kind"] == "via" and element["layer"] == layer
            and element["place"] == (x, y) and element["worst"] is not None]
    return max((via["worst"][0] for via in vias), default=float("nan"))


def rail_span(network, number, position):
    """Nearest via positions on the rail either side of the position, and the cells' current between them."""
    nodes = network.positions[number]
    via_nodes = {end for node0, node1, _, _ in network.vias for end in (network.root(node0), network.root(node1))}
    at_vias = sorted(place for place, node in nodes.items() if network.root(node) in via_nodes)
    left = max((place for place in at_vias if place <= position), default=None)
    right = min((place for place in at_vias if place >= position), default=None)
    low = left if left is not None else network.conductors[number]["low"]
    high = right if right is not None else network.conductors[number]["high"]
    drawn = sum(amps for _, conductor, place, amps in network.cells if conductor == number and low <= place <= high)
    return left, right, drawn


def rail_crossings(folder, places):
    """Largest current in mA of a network's resistors on the layer across each place, within 0.25 um of it."""
    found = {}
    wanted = defaultdict(list)
    for net, layer, x, y, _ in places:
        wanted[net].append((layer, x, y))
    for net, points in wanted.items():
        with open(need(folder / f"{net}.current.csv"), newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != check_em.HEADER:
                raise CheckError(f"{folder}/{net}.current.csv: unexpected header")
            for row in reader:
                if row[0] != row[3]:
                    continue
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                for layer, x, y in points:
                    if row[0] != layer or abs(y0 - y) > 0.25 or abs(y1 - y) > 0.25:
                        continue
                    if min(x0, x1) <= x <= max(x0, x1):
                        key = (net, layer, x, y)
                        found[key] = max(found.get(key, 0.0), abs(float(row[6])) * 1e3)
    return found


def pad_currents(path, boxes):
    """Current of sign-off's network into each pad box: its resistors that leave the box, in amperes."""
    totals = [0.0] * len(boxes)
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != check_em.HEADER:
            raise CheckError(f"{path}: unexpected header")
        for row in reader:
            x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            for index, box in enumerate(boxes):
                if check_em.inside(box, x0, y0) != check_em.inside(box, x1, y1):
                    totals[index] += abs(amps)
    return totals


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lef", nargs="+", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path, help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--ir", required=True, type=Path,
                        help="sign-off's IR folder, whose NET.tcl gives the layer resistances, supply and source boxes")
    parser.add_argument("--scale", type=float, required=True, help="factor on sign-off's power")
    parser.add_argument("--fraction", type=float, required=True, help="largest share of the DC limit at the scaled power")
    parser.add_argument("--plant", choices=PLANTS, help="plant one bad input, on which the check must fail")
    parser.add_argument("--elements", type=Path, help="every element's figure (CSV)")
    parser.add_argument("--compare", action="store_true",
                        help="compare with sign-off's and the grid model's currents, and exit by the comparison")
    parser.add_argument("--signoff-ir", type=Path, help="sign-off's current files (NET.current.csv)")
    parser.add_argument("--model", type=Path, help="the grid model's folder (rows.def, em/NET.current.csv)")
    parser.add_argument("--place", nargs="*", default=[], help="NET:LAYER:X:Y rail places for the comparison")
    parser.add_argument("--worst-places", type=int, default=10,
                        help="worst segments over the fraction on sign-off's currents for the comparison")
    args = parser.parse_args()
    if args.compare and not (args.signoff_ir and args.model):
        parser.error("--compare needs --signoff-ir and --model")
    started = time.time()

    try:
        if not args.scale > 0 or not args.fraction > 0:
            raise CheckError(f"scale {args.scale:g} and fraction {args.fraction:g} must be positive")
        if args.plant == "missing":
            empty = tempfile.NamedTemporaryFile(suffix=".tsv")
            args.power = Path(empty.name)
            print(f"Planted: the power table is an empty file, {args.power}")
        for path in [args.def_file, args.tech_lef, *args.cell_lef, args.power, *[args.ir / f"{net}.tcl" for net in NETS]]:
            need(path)
        tech, tech_vias = check_em.read_tech(args.tech_lef)
        limits = limits_of(tech)
        ohms = {net: em_network.sheet_ohms(args.ir / f"{net}.tcl") for net in NETS}
        if ohms["VDD"] != ohms["VSS"]:
            raise CheckError("sign-off's layer resistances differ between VDD and VSS")
        ohms = ohms["VDD"]
        volts = em_network.supply_volts(args.ir / "VDD.tcl")
        watts = em_network.instance_power(args.power)
        if not watts or not sum(watts.values()) > 0:
            raise CheckError(f"{args.power}: no power")
        # An antenna diode's internal power can lie below its leakage, so its total is negative. The
        # analysis loads such an instance with 0, and so does this check.
        watts = {name: max(value, 0.0) for name, value in watts.items()}

        # The analysis's own list must agree with the power table wherever it names an instance.
        loaded = {net: analysis_watts(args.ir / f"{net}.tcl") for net in NETS}
        for net, table in loaded.items():
            differ = [name for name, value in table.items() if abs(watts.get(name, -1.0) - value) > 1e-9 * abs(value)]
            if differ:
                raise CheckError(f"{net}: {len(differ)} instances of the analysis's power differ from the power "
                                 f"table, first {differ[0]}")
        left_out = [name for name in watts if name not in loaded["VDD"]]

        text = args.def_file.read_text()
        dbu = em_network.def_units(text, args.def_file)
        via_defs = check_em.read_def_vias(text, tech_vias, dbu)
        wires, placed = check_em.read_special_nets(text, set(NETS), via_defs)
        pins = check_em.read_pins(text, set(NETS))
        components = read_components(text)
        masters = em_network.lef_pins(args.cell_lef, {pin for net in NETS for pin in (net, *MACRO_PINS[net])})
        names = {component[0] for component in components}
        missing = sorted(name for name in watts if name not in names)
        if missing:
            raise CheckError(f"{len(missing)} instances of the power table are not in the DEF, first {missing[0]}")
        missing = sorted({component[1] for component in components if component[1] not in masters})
        if missing:
            raise CheckError(f"no LEF for {', '.join(missing[:5])}")
        planted = plant(args.plant, components, watts, wires) if args.plant in ("over", "unbalanced", "no-figure") else None
        if planted:
            print(f"Planted: {planted}")

        networks, solutions = {}, {}
        problems = []
        for net in NETS:
            if not wires[net] or not placed[net]:
                raise CheckError(f"{args.def_file}: no special wiring for {net}")
            macro_pins = [(name, layer, tuple(round(value * dbu) for value in em_network.place_rect(
                               rect, (x / dbu, y / dbu), orient, masters[master][0])))
                          for name, master, x, y, orient in components if master.startswith(MACRO_PREFIX)
                          for pin in MACRO_PINS[net] for layer, *rect in masters[master][1].get(pin, [])]
            network = build(net, wires[net], pins.get(net, []), macro_pins, placed[net], via_defs, tech, ohms)
            unattached = attach_cells(network, components, masters, watts, volts, dbu)
            unattached += attach_macros(network, watts, volts)
            problems += [f"{net}: {name} draws current and meets no grid shape" for name in unattached]
            attach_pads(network, source_boxes(args.ir / f"{net}.tcl"))
            solution = solve(network, ohms)
            if args.plant == "unbalanced" and net == "VSS":
                node = solution["node_index"][network.node_at(network.cells[0][1], network.cells[0][2])]
                solution["residual"][node] += 2e-9
                solution["injection"][node] += 2e-9
            figures(network, solution, limits, args.scale, dbu)
            networks[net], solutions[net] = network, solution
            print(f"{net}: network of {solution['size']} nodes and {len(solution['amps'])} resistors solved "
                  f"at {time.time() - started:.0f} s", flush=True)
    except (OSError, KeyError, ValueError, IndexError, CheckError, check_em.ParseError, em_network.EvidenceError) as error:
        print(f"EM BALANCED FAIL: {error}")
        return 1

    # Balance
    order = [layer["name"] for layer in tech]
    used = sorted({element["layer"] for network in networks.values() for element in network.elements}, key=order.index)
    total_w = sum(watts.values())
    print(f"Grid of {args.def_file}")
    print(f"Power {total_w * 1e3:.3f} mW by instance ({args.power}) at {volts:g} V, shares of the DC limit at "
          f"{args.scale:g} times.")
    print(f"The grid analysis of sign-off loads {len(loaded['VDD'])} of these instances, "
          f"{sum(loaded['VDD'].values()) * 1e3:.3f} mW. The other {len(left_out)}, "
          f"{sum(watts[name] for name in left_out) * 1e3:.4f} mW, are loaded here as well.")
    print("Resistances: " + ", ".join(f"{layer} {ohms[layer]:g}" for layer in used) + " ohm per square or per cut.")
    narrowest = min((element["limit_ma"] if element["kind"] == "via" else
                     limits[element["layer"]] * min(element["rect"][2] - element["rect"][0],
                                                    element["rect"][3] - element["rect"][1]) / dbu)
                    for network in networks.values() for element in network.elements)
    print(f"Cells inject at the centre of their supply pin's span on the rail. Node tolerance "
          f"{TOLERANCE_A * 1e9:g} nA, the narrowest element's DC limit {narrowest:.3f} mA "
          f"({narrowest * 1e-3 / TOLERANCE_A:.3g} times the tolerance).")
    print()
    print(f"{'net':4} {'nodes':>8} {'resistors':>9} {'cells':>7} {'cells mA':>10} {'SRAMs':>5} {'SRAMs mA':>10} "
          f"{'pads mA':>10} {'pads - loads nA':>15} {'worst node nA':>13} {'drop mV':>7}")
    counts = {}
    for net in NETS:
        network, solution = networks[net], solutions[net]
        residual = np.abs(solution["residual"])
        worst = int(np.argmax(residual))
        unbalanced = int(np.sum(residual > TOLERANCE_A))
        loads = float(np.sum(solution["injection"]))
        pads = sum(pad["amps"] for pad in network.pads)
        cells = sum(item[3] for item in network.cells)
        macros = sum(item[2] for item in network.macros)
        print(f"{net:4} {solution['size']:8} {len(solution['amps']):9} {len(network.cells):7} {cells * 1e3:10.4f} "
              f"{len(network.macros):5} {macros * 1e3:10.4f} {pads * 1e3:10.4f} {(pads - loads) * 1e9:15.3g} "
              f"{residual[worst] * 1e9:13.3g} {np.nanmax(np.abs(solution['volts'])) * 1e3:7.2f}")
        if unbalanced:
            problems.append(f"{net}: {unbalanced} nodes unbalanced by more than {TOLERANCE_A * 1e9:g} nA, "
                            f"the worst by {residual[worst] * 1e9:.3g} nA")
        if abs(pads - loads) > TOLERANCE_A * solution["size"]:
            problems.append(f"{net}: the pads carry {pads * 1e3:.6f} mA and the loads draw {loads * 1e3:.6f} mA")
        if abs(cells + macros - total_w / volts) > TOLERANCE_A * solution["size"]:
            problems.append(f"{net}: the attached loads draw {(cells + macros) * 1e3:.6f} mA of the power table's "
                            f"{total_w / volts * 1e3:.6f} mA")
        if solution["floating"].any():
            problems.append(f"{net}: {int(solution['floating'].sum())} nodes reach no pad")
        without = [element for element in network.elements if element["worst"] is None or element.get("undetermined")]
        for element in without[:WORST_LISTED]:
            where = element.get("place") or ((element["rect"][0] + element["rect"][2]) // 2,
                                             (element["rect"][1] + element["rect"][3]) // 2)
            problems.append(f"{net}: {element['kind']} {element['layer']} at ({where[0] / dbu:.2f}, "
                            f"{where[1] / dbu:.2f}) has no figure")
        if len(without) > WORST_LISTED:
            problems.append(f"{net}: {len(without) - WORST_LISTED} more elements have no figure")
        counts[net] = len(without)

    print()
    print(f"{'net':4} {'pad layer':10} {'x um':>9} {'y um':>9} {'mA':>8} {'mA ' + format(args.scale, 'g') + 'x':>9}")
    for net in NETS:
        for pad in networks[net].pads:
            box = [value / dbu for value in pad["box"]]
            print(f"{net:4} {pad['layer']:10} {(box[0] + box[2]) / 2:9.2f} {(box[1] + box[3]) / 2:9.2f} "
                  f"{pad['amps'] * 1e3:8.3f} {pad['amps'] * 1e3 * args.scale:9.3f}")

    # Layers
    results = []
    for net in NETS:
        for element in networks[net].elements:
            if element["worst"] is None:
                continue
            ratio, current, limit_ma, place = element["worst"]
            if element["kind"] == "via":
                kind = f"via {element['cuts']} cuts"
            else:
                width = min(element["rect"][2] - element["rect"][0], element["rect"][3] - element["rect"][1])
                kind = f"{element['kind']}{' merged' if element.get('merged') else ''} {width / dbu:.2f} um"
            results.append((ratio, net, element["layer"], place, current, limit_ma, kind))
    results.sort(key=lambda result: result[0], reverse=True)
    over = [result for result in results if result[0] > args.fraction]
    print()
    print(f"Elements by layer, shares of the DC limit at {args.scale:g}x against {args.fraction:.0%}:")
    print(f"{'layer':10} {'elements':>8} {'over':>5} {'worst':>7}  {'net':4} {'kind':16} {'x um':>9} {'y um':>9} "
          f"{'mA':>8} {'limit mA':>9}")
    for layer in sorted({result[2] for result in results}, key=order.index):
        on_layer = [result for result in results if result[2] == layer]
        ratio, net, _, place, current, limit_ma, kind = on_layer[0]
        print(f"{layer:10} {len(on_layer):8} {sum(1 for r in on_layer if r[0] > args.fraction):5} {ratio:7.1%}  "
              f"{net:4} {kind:16} {place[0]:9.2f} {place[1]:9.2f} {current:8.4f} {limit_ma:9.3f}")
    merged = sum(1 for network in networks.values() for element in network.elements if element.get("merged"))
    print(f"{merged} shapes lie wholly inside a pad box or a wider shape and take the figure of the worst piece "
          "or via that leaves them.")
    covered_shapes = sum(network.covered for network in networks.values())
    print(f"{covered_shapes} block pins or wires lie wholly on other metal of their layer, are no conductors of "
          "their own and take the worst figure of the metal under them.")
    print()
    print(f"Worst {WORST_LISTED} elements (mA at the workload):")
    print(f"{'net':4} {'layer':10} {'kind':16} {'x um':>9} {'y um':>9} {'mA':>8} {'limit mA':>9} {'share':>7}")
    for ratio, net, layer, place, current, limit_ma, kind in results[:WORST_LISTED]:
        print(f"{net:4} {layer:10} {kind:16} {place[0]:9.2f} {place[1]:9.2f} {current:8.4f} {limit_ma:9.3f} {ratio:7.1%}")

    if args.elements:
        with open(args.elements, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "layer", "kind", "x_um", "y_um", "current_ma", "limit_ma", f"share_x{args.scale:g}"])
            for ratio, net, layer, place, current, limit_ma, kind in results:
                writer.writerow([net, layer, kind, f"{place[0]:.3f}", f"{place[1]:.3f}", f"{current:.6f}",
                                 f"{limit_ma:.4f}", f"{ratio:.5f}"])

    if over:
        problems.insert(0, f"{len(over)} elements over {args.fraction:.0%} of the DC limit at {args.scale:g}x")
    if not results:
        problems.insert(0, "no element has a figure")
    print()
    for problem in problems[:3 * WORST_LISTED]:
        print(f"error: {problem}")
    if len(problems) > 3 * WORST_LISTED:
        print(f"error: {len(problems) - 3 * WORST_LISTED} more errors")
    worst = results[0] if results else None
    summary = (f"worst {worst[0]:.1%} of the DC limit at {args.scale:g}x ({worst[1]} {worst[2]} at {worst[3][0]:.2f}, "
               f"{worst[3][1]:.2f}), at most {args.fraction:.0%}" if worst else "nothing checked")
    print(f"Run time {time.time() - started:.0f} s.")
    if problems:
        print(f"EM BALANCED FAIL: {len(problems)} errors; {summary}")
    else:
        print(f"EM BALANCED PASS: {summary}")
    if not args.compare:
        return 1 if problems else 0

    # The comparison's own verdict replaces the check's.
    try:
        lines = compare(args, networks, solutions, results, tech, dbu)
    except (OSError, KeyError, ValueError, IndexError, StopIteration, CheckError, check_em.ParseError,
            em_network.EvidenceError) as error:
        print(f"EM COMPARE FAIL: {error!r}")
        return 1
    print()
    print("\n".join(lines))
    print("EM COMPARE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
