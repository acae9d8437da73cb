#!/usr/bin/env python3
import argparse
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "signoff"))
import check_em  # noqa: E402
import check_em_balanced as balanced  # noqa: E402
import em_cause  # noqa: E402
import em_network  # noqa: E402

NETS = ("VDD", "VSS")
GROUPS = ("pad connection", "TopMetal1", "TopVia1", "Metal5", "Via4", "Metal4", "Via1 to Via3", "Metal1",
          "terminal connections")
GROUP_OF = {"Via1": "Via1 to Via3", "Via2": "Via1 to Via3", "Via3": "Via1 to Via3", "Metal2": "Via1 to Via3",
            "Metal3": "Via1 to Via3", "terminal": "terminal connections", "pad": "pad connection"}
VOLT_STEP = 1e-6            # the voltage file prints six decimals
STRANDED_A = 1e-9           # load current that a variant may leave without a path to a pad
BUCKET = 2000               # pin rectangle index, database units


class TraceError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise TraceError(f"missing or empty input {path}")
    return path


# NETWORKS
class Graph:
    """A resistor network with node places in um, a layer name per node and a group per resistor."""

    def __init__(self, name, layers, layer, x, y, node0, node1, ohms, groups, injection, sources, label=None):
        self.name = name
        self.layers = layers
        self.layer, self.x, self.y = layer, x, y
        self.node0, self.node1, self.ohms, self.groups = node0, node1, ohms, groups
        self.injection = injection
        self.sources = np.asarray(sorted(sources), dtype=np.int64)
        self.label = label or {}
        self.count = len(x)
        self.drop = None

    def solve(self):
        """Drop below the pads at every node reached from a pad, by sparse LU in double; NaN elsewhere."""
        graph = sparse.coo_matrix((np.ones(len(self.ohms)), (self.node0, self.node1)),
                                  shape=(self.count, self.count)).tocsr()
        _, component = csgraph.connected_components(graph, directed=False)
        fed = np.isin(component, np.unique(component[self.sources]))
        stranded = float(np.abs(self.injection[~fed]).sum())
        if stranded > STRANDED_A:
            raise TraceError(f"{self.name}: {stranded * 1e3:.6f} mA of load reaches no pad")
        keep = fed[self.node0] & fed[self.node1]
        renumber = np.full(self.count, -1, dtype=np.int64)
        renumber[fed] = np.arange(int(fed.sum()))
        drop, residual, fixed = em_cause.solve(int(fed.sum()), renumber[self.node0[keep]], renumber[self.node1[keep]],
                                               self.ohms[keep], self.injection[fed], renumber[self.sources].tolist())
        if np.abs(residual[~fixed]).max() > STRANDED_A:
            raise TraceError(f"{self.name}: the solve leaves {np.abs(residual[~fixed]).max():.2e} A at a node")
        self.drop = np.full(self.count, np.nan)
        self.drop[fed] = drop
        self.amps = (self.drop[self.node0] - self.drop[self.node1]) / self.ohms
        self.pad_amps = {int(node): float(-residual[renumber[node]]) for node in self.sources}
        ends = np.concatenate([self.node0, self.node1])
        links = np.concatenate([np.arange(len(self.ohms))] * 2)
        order = np.argsort(ends, kind="stable")
        self.link_start = np.searchsorted(ends[order], np.arange(self.count + 1))
        self.link_of = links[order]
        return self

    def nearest(self, layer, x, y, among=None):
        """The node of the layer nearest the point, among the given nodes if any."""
        code = self.layers.index(layer) if layer in self.layers else -1
        candidates = np.flatnonzero((self.layer == code) & ~np.isnan(self.drop))
        if among is not None:
            candidates = np.intersect1d(candidates, among)
        if not candidates.size:
            raise TraceError(f"{self.name}: no {layer} node near ({x:.2f}, {y:.2f})")
        return int(candidates[np.argmin(np.hypot(self.x[candidates] - x, self.y[candidates] - y))])

    def path(self, start):
        """From the node to a pad, each step along the resistor that carries the most current away from it."""
        fixed = set(self.sources.tolist())
        steps = []
        node = start
        while node not in fixed:
            links = self.link_of[self.link_start[node]:self.link_start[node + 1]]
            away = np.where(self.node0[links] == node, self.amps[links], -self.amps[links])
            best = int(np.argmax(away))
            if not away[best] > 0 or len(steps) > self.count:
                raise TraceError(f"{self.name}: no current leaves the node at ({self.x[node]:.3f}, {self.y[node]:.3f})")
            link = int(links[best])
            following = int(self.node1[link] if self.node0[link] == node else self.node0[link])
            steps.append((node, following, link, float(away[best])))
            node = following
        return steps

    def where(self, node):
        return f"{self.layers[self.layer[node]]} ({self.x[node]:.3f}, {self.y[node]:.3f})"


def signoff_graph(folder, net, tech_order):
    """Sign-off's grid network of one net, from the deck that flow/write_grid_network.tcl wrote."""
    network, node0, node1, ohms, sinks, sources = em_cause.read_deck(need(Path(folder) / f"{net}.sp"))
    supply, watts = em_cause.read_power(need(Path(folder) / f"{net}.power.tsv"))
    pins = em_cause.read_pins(need(Path(folder) / f"{net}.pins.tsv"))
    layers = [network.layer_names[code] for code in range(len(network.layer_names))]
    kind = network.kind

    # Loads, as em_cause.py shares them: each instance's power in single precision over the supply, split
    # over its terminals as the deck's sinks split it.
    shares = defaultdict(dict)
    terminal_names = {}
    for instance, terminal, node, value in sinks:
        shares[instance][node] = value
        terminal_names[node] = (instance, terminal)
    injection = np.zeros(network.count)
    for instance, power in watts.items():
        printed = shares.get(instance, {})
        total = sum(printed.values())
        for node, value in printed.items():
            injection[node] += float(np.float32(power)) / supply * value / total
    unknown = set(shares) - set(watts)
    if unknown:
        raise TraceError(f"{folder}/{net}.sp: sinks of instances with no power, such as {sorted(unknown)[0]}")

    # Groups: a layer's own resistors, a via by its cut layer, and the 1 mOhm connections of the
    # terminals and the pad pins.
    codes = np.array([tech_order.index(name) if name in tech_order else -1 for name in layers])
    low, high = np.minimum(codes[network.layer[node0]], codes[network.layer[node1]]), \
        np.maximum(codes[network.layer[node0]], codes[network.layer[node1]])
    names = []
    for position in range(len(ohms)):
        kinds = (kind[node0[position]], kind[node1[position]])
        if em_cause.TERMINAL in kinds:
            names.append("terminal")
        elif em_cause.BPIN in kinds:
            names.append("pad")
        elif low[position] == high[position]:
            names.append(tech_order[low[position]])
        elif high[position] - low[position] == 2:
            names.append(tech_order[low[position] + 1])
        else:
            raise TraceError(f"{folder}/{net}.sp: resistor {position} joins layers that are not neighbours")
    graph = Graph("sign-off's network", layers, network.layer, network.x / em_cause.DBU, network.y / em_cause.DBU,
                  node0, node1, ohms, np.array(names, dtype=object), injection, sources.keys(), terminal_names)
    graph.kind = kind
    graph.pins = pins
    graph.level = next(iter(sources.values()))
    if set(sources.values()) != {graph.level}:
        raise TraceError(f"{folder}/{net}.sp: sources at {sorted(set(sources.values()))} V")
    return graph


def unbridged(graph, terminals, name):
    """The same network without the terminal connections of the given terminals, each of whose current is
    shared evenly over the shape nodes inside its own pin rectangles."""
    keys = {graph.label[node]: node for node in np.flatnonzero(graph.kind == em_cause.TERMINAL).tolist()
            if node in graph.label and terminals(*graph.label[node])}
    injection = graph.injection.copy()
    targets = defaultdict(set)
    for layer_name, boxes in graph.pins.items():
        chosen = [(keys[key], box) for key, box in boxes if key in keys]
        if layer_name not in graph.layers or not chosen:
            continue
        nodes = np.flatnonzero((graph.layer == graph.layers.index(layer_name)) & (graph.kind != em_cause.TERMINAL))
        xs = np.round(graph.x[nodes] * em_cause.DBU).astype(np.int64)
        ys = np.round(graph.y[nodes] * em_cause.DBU).astype(np.int64)
        buckets = defaultdict(list)
        for position, key in enumerate(zip((xs // BUCKET).tolist(), (ys // BUCKET).tolist())):
            buckets[key].append(position)
        for terminal, (x0, y0, x1, y1) in chosen:
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    for position in buckets.get((bx, by), ()):
                        if x0 <= xs[position] <= x1 and y0 <= ys[position] <= y1:
                            targets[terminal].add(int(nodes[position]))
    link = np.isin(graph.node0, list(keys.values())) | np.isin(graph.node1, list(keys.values()))
    for terminal in keys.values():
        own = sorted(targets.get(terminal, ()))
        if not own:
            own = sorted(set(graph.node0[link & (graph.node1 == terminal)].tolist())
                         | set(graph.node1[link & (graph.node0 == terminal)].tolist()))
        np.add.at(injection, own, injection[terminal] / len(own))
        injection[terminal] = 0.0
    variant = Graph(name, graph.layers, graph.layer, graph.x, graph.y, graph.node0[~link], graph.node1[~link],
                    graph.ohms[~link], graph.groups[~link], injection, graph.sources.tolist(), graph.label)
    variant.kind = graph.kind
    return variant


def balanced_graph(args, net, tech, tech_vias):
    """The network of make check-em-balanced for one net, built and loaded as that check builds it."""
    ohms = em_network.sheet_ohms(args.ir / f"{net}.tcl")
    volts = em_network.supply_volts(args.ir / f"{net}.tcl")
    watts = em_network.instance_power(args.power)
    text = args.def_file.read_text()
    dbu = em_network.def_units(text, args.def_file)
    via_defs = check_em.read_def_vias(text, tech_vias, dbu)
    wires, placed = check_em.read_special_nets(text, {net}, via_defs)
    pins = check_em.read_pins(text, {net})
    components = balanced.read_components(text)
    masters = em_network.lef_pins(args.cell_lef, {net, *balanced.MACRO_PINS[net]})
    missing = sorted({component[1] for component in components if component[1] not in masters})
    if missing:
        raise TraceError(f"no LEF for {', '.join(missing[:5])}")
    if not wires[net] or not placed[net]:
        raise TraceError(f"{args.def_file}: no special wiring for {net}")
    macro_pins = [(name, layer, tuple(round(value * dbu) for value in em_network.place_rect(
                       rect, (x / dbu, y / dbu), orient, masters[master][0])))
                  for name, master, x, y, orient in components if master.startswith(balanced.MACRO_PREFIX)
                  for pin in balanced.MACRO_PINS[net] for layer, *rect in masters[master][1].get(pin, [])]
    network = balanced.build(net, wires[net], pins.get(net, []), macro_pins, placed[net], via_defs, tech, ohms)
    unattached = balanced.attach_cells(network, components, masters, watts, volts, dbu)
    unattached += balanced.attach_macros(network, watts, volts)
    if unattached:
        raise TraceError(f"{net}: {len(unattached)} loads meet no grid shape, first {unattached[0]}")
    balanced.attach_pads(network, balanced.source_boxes(args.ir / f"{net}.tcl"))
    solution = balanced.solve(network, ohms)

    # Node places: a piece's ends along its conductor's centre line, a via's landings at the via
    size = solution["size"]
    layers = [entry["name"] for entry in tech]
    layer = np.full(size, -1, dtype=np.int64)
    x, y = np.full(size, np.nan), np.full(size, np.nan)
    resistance = np.zeros(len(solution["first"]))
    names = np.empty(len(solution["first"]), dtype=object)
    shape = {}
    for piece in range(len(solution["first"])):
        number = solution["conductor"][piece]
        element = network.elements[solution["element"][piece]]
        ends = (solution["first"][piece], solution["second"][piece])
        if number < 0:
            resistance[piece] = ohms[element["layer"]] / element["cuts"]
            names[piece] = element["layer"]
            bottom = layers.index(element["bottom"])
            for node, code in zip(ends, (bottom, bottom + 2)):
                if layer[node] < 0:
                    layer[node], x[node], y[node] = code, element["place"][0] / dbu, element["place"][1] / dbu
            continue
        conductor = network.conductors[number]
        for node in ends:
            shape.setdefault(int(node), tuple(value / dbu for value in conductor["rect"]))
        resistance[piece] = ohms[conductor["layer"]] * (solution["high"][piece] - solution["low"][piece]) / conductor["width"]
        names[piece] = conductor["layer"]
        for node, position in zip(ends, (solution["low"][piece], solution["high"][piece])):
            layer[node] = layers.index(conductor["layer"])
            along, across = position / dbu, conductor["centre"] / dbu
            x[node], y[node] = (along, across) if conductor["horizontal"] else (across, along)
    live = solution["live"]
    injection = np.zeros(size)
    for node, amps in network.injection.items():
        injection[solution["node_index"][node]] += amps
    labels = {}
    for name, number, position, amps in network.cells:
        labels.setdefault(int(solution["node_index"][network.node_at(number, position)]), (name, net))
    graph = Graph("the balanced network", layers, layer, x, y, solution["first"][live], solution["second"][live],
                  resistance[live], names[live], injection, {pad["index"] for pad in network.pads}, labels)
    graph.reference = solution["volts"]
    graph.shape = shape
    graph.via_defs = via_defs
    graph.network, graph.solution, graph.dbu = network, solution, dbu
    return graph


# REPORT
def breakdown(graph, steps):
    """Drop, resistance, length and steps of a path by group, and the largest current in each group."""
    totals = {group: [0.0, 0.0, 0.0, 0, 0.0] for group in GROUPS}
    for node, following, link, amps in steps:
        group = GROUP_OF.get(graph.groups[link], graph.groups[link])
        entry = totals.setdefault(group, [0.0, 0.0, 0.0, 0, 0.0])
        entry[0] += graph.drop[node] - graph.drop[following]
        entry[1] += graph.ohms[link]
        entry[2] += float(np.hypot(graph.x[node] - graph.x[following], graph.y[node] - graph.y[following]))
        entry[3] += 1
        entry[4] = max(entry[4], amps)
    return totals


def waypoints(graph, steps):
    """Where the path changes group: the node, group left and drop there."""
    points = []
    for number, (node, following, link, _) in enumerate(steps):
        group = GROUP_OF.get(graph.groups[link], graph.groups[link])
        if not points or points[-1][1] != group:
            points.append((node, group))
    return points


def path_table(title, graphs, starts, lines):
    """The paths side by side by group, drop in mV, resistance in ohm, length in um, largest current in mA."""
    traces = [(graph, graph.path(start)) for graph, start in zip(graphs, starts)]
    tables = [breakdown(graph, steps) for graph, steps in traces]
    lines.append(title)
    header = f"  {'group':22}" + "".join(f" {'mV':>7} {'ohm':>8} {'um':>8} {'mA':>7} {'steps':>5}  " for _ in graphs)
    lines.append(f"  {'':22}" + "".join(f" {graph.name:^42}" for graph, _ in traces))
    lines.append(header + "  difference mV")
    for group in list(GROUPS) + sorted(set().union(*tables) - set(GROUPS)):
        entries = [table.get(group, [0.0, 0.0, 0.0, 0, 0.0]) for table in tables]
        if not any(entry[3] for entry in entries):
            continue
        cells = "".join(f" {entry[0] * 1e3:7.3f} {entry[1]:8.4f} {entry[2]:8.1f} {entry[4] * 1e3:7.3f} {entry[3]:5}  "
                        for entry in entries)
        difference = f"{(entries[1][0] - entries[0][0]) * 1e3:+8.3f}" if len(entries) == 2 else ""
        lines.append(f"  {group:22}{cells}{difference}")
    totals = [sum(entry[0] for entry in table.values()) for table in tables]
    lines.append(f"  {'total':22}" + "".join(f" {total * 1e3:7.3f} {'':8} {'':8} {'':7} {'':5}  " for total in totals)
                 + (f"{(totals[1] - totals[0]) * 1e3:+8.3f}" if len(totals) == 2 else ""))
    for graph, steps in traces:
        points = waypoints(graph, steps)
        end = steps[-1][1]
        route = " > ".join(f"{group} at ({graph.x[node]:.2f}, {graph.y[node]:.2f}) {graph.drop[node] * 1e3:.3f}"
                           for node, group in points)
        lines.append(f"  {graph.name}: {route} > pad at ({graph.x[end]:.2f}, {graph.y[end]:.2f})")
    return traces


def element_models(signoff, ours, steps, tech, lines):
    """Sheet resistance per layer and resistance per cut that sign-off's network uses along its path,
    measured against the DEF's shapes and vias under it, beside the values the balanced network uses."""
    network, dbu = ours.network, ours.dbu
    cuts = {entry["name"] for entry in tech if entry["type"] == "CUT"}
    sheets = defaultdict(list)
    per_cut = defaultdict(list)
    for node, following, link, _ in steps:
        group = signoff.groups[link]
        if group in ("terminal", "pad"):
            continue
        ends = [(signoff.x[node], signoff.y[node]), (signoff.x[following], signoff.y[following])]
        if group not in cuts:
            if ends[0][0] != ends[1][0] and ends[0][1] != ends[1][1]:
                continue
            box = tuple(round(value * dbu) for value in (min(ends[0][0], ends[1][0]), min(ends[0][1], ends[1][1]),
                                                         max(ends[0][0], ends[1][0]), max(ends[0][1], ends[1][1])))
            holding = [number for number in network.touching(group, box)
                       if check_em.inside(network.conductors[number]["rect"], box[0], box[1])
                       and check_em.inside(network.conductors[number]["rect"], box[2], box[3])]
            length = np.hypot(ends[1][0] - ends[0][0], ends[1][1] - ends[0][1])
            if holding and length > 0:
                horizontal = ends[0][1] == ends[1][1]
                width = max(((network.conductors[number]["rect"][3] - network.conductors[number]["rect"][1])
                             if horizontal else (network.conductors[number]["rect"][2] - network.conductors[number]["rect"][0]))
                            for number in holding) / dbu
                sheets[group].append(signoff.ohms[link] * width / length)
            continue
        # A via: every resistor of sign-off's network between the same two layers with both ends inside the
        # outline of the DEF's via there, in parallel, times the via's cuts
        place = [element for element in network.elements if element["kind"] == "via" and element["layer"] == group
                 and abs(element["place"][0] / dbu - (ends[0][0] + ends[1][0]) / 2) < 5
                 and abs(element["place"][1] / dbu - (ends[0][1] + ends[1][1]) / 2) < 5]
        if not place:
            continue
        via = min(place, key=lambda element: np.hypot(element["place"][0] / dbu - ends[0][0],
                                                      element["place"][1] / dbu - ends[0][1]))
        rects = ours.via_defs[via["name"]]
        x, y = via["place"][0] / dbu, via["place"][1] / dbu
        outline = [value / dbu for value in check_em.rect_union(
            [(via["place"][0] + r[0], via["place"][1] + r[1], via["place"][0] + r[2], via["place"][1] + r[3])
             for shapes in rects.values() for r in shapes])]
        bottom = signoff.layers.index(via["bottom"])
        low_end = np.where(signoff.layer[signoff.node0] == bottom, signoff.node0, signoff.node1)
        reach = em_network.node_reach(tech, via["bottom"])
        mask = (signoff.groups == group) & (signoff.x[low_end] >= outline[0] - reach) \
            & (signoff.x[low_end] <= outline[2] + reach) & (signoff.y[low_end] >= outline[1] - reach) \
            & (signoff.y[low_end] <= outline[3] + reach)
        conductance = float((1.0 / signoff.ohms[mask]).sum())
        per_cut[group].append((x, y, via["cuts"], int(mask.sum()), via["cuts"] / conductance))
    lines.append("  sheet resistance along sign-off's path (ohm per square, from each resistor's ohm, length and "
                 "the width of the DEF shape under it), beside the balanced network's:")
    for layer in sorted(sheets, key=[entry["name"] for entry in tech].index):
        values = np.array(sheets[layer])
        lines.append(f"    {layer:10} {len(values):4} resistors  least {values.min():.4f}  median "
                     f"{np.median(values):.4f}  most {values.max():.4f}   balanced {ours.sheet[layer]:.4f}   "
                     f"{int((values < ours.sheet[layer] * 0.99).sum())} below it")
    lines.append("  resistance per cut of the vias along sign-off's path (its resistors whose lower end lies within the node reach of the DEF's via, "
                 "in parallel, times the cuts), beside the balanced network's:")
    for layer in sorted(per_cut, key=[entry["name"] for entry in tech].index):
        for x, y, count, resistors, value in per_cut[layer]:
            lines.append(f"    {layer:10} at ({x:.2f}, {y:.2f}) {count:3} cuts, {resistors:3} resistors: "
                         f"{value:.3f} ohm per cut   balanced {ours.sheet[layer]:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True, type=Path,
                        help="folder of flow/write_grid_network.tcl's output (NET.sp, NET.power.tsv, NET.pins.tsv)")
    parser.add_argument("--ir", required=True, type=Path, help="sign-off's IR folder (NET.tcl, NET.voltage.csv)")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--power", required=True, type=Path, help="sign-off's power by instance (instances.tsv)")
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lef", nargs="+", required=True, type=Path)
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    args = parser.parse_args()
    started = time.time()

    try:
        inputs = [args.def_file, args.power, args.tech_lef, *args.cell_lef]
        inputs += [args.ir / f"{net}.{end}" for net in args.nets for end in ("tcl", "voltage.csv")]
        inputs += [args.deck / f"{net}.{end}" for net in args.nets for end in ("sp", "power.tsv", "pins.tsv")]
        for path in inputs:
            need(path)
        tech, tech_vias = check_em.read_tech(args.tech_lef)
        order = [entry["name"] for entry in tech]
        summary = []
        for net in args.nets:
            lines = []
            signoff = signoff_graph(args.deck, net, order).solve()
            terminals = em_cause.read_voltages(args.ir / f"{net}.voltage.csv")
            listed = max(abs(value - signoff.level) for *_, value in terminals)
            on_terminals = signoff.drop[signoff.kind == em_cause.TERMINAL]
            exact = float(np.nanmax(on_terminals))
            if abs(exact - listed) > VOLT_STEP:
                raise TraceError(f"{net}: the rebuilt network's worst terminal drop {exact * 1e3:.4f} mV is not "
                                 f"sign-off's {listed * 1e3:.4f} mV")
            ours = balanced_graph(args, net, tech, tech_vias).solve()
            ours.sheet = em_network.sheet_ohms(args.ir / f"{net}.tcl")
            if np.nanmax(np.abs(ours.drop - ours.reference)) > 1e-9:
                raise TraceError(f"{net}: the balanced network solves differently here than in its check")
            sram = unbridged(signoff, lambda instance, terminal: terminal in balanced.MACRO_PINS[net],
                             "sign-off's, SRAMs unbridged").solve()
            spread = unbridged(signoff, lambda instance, terminal: True, "sign-off's, all unbridged").solve()

            # Worst nodes
            worst_signoff = int(np.nanargmax(signoff.drop))
            worst_ours = int(np.nanargmax(ours.drop))
            cells = np.array(sorted(ours.label), dtype=np.int64)
            worst_cell = int(cells[np.nanargmax(ours.drop[cells])])
            lines.append(f"{net}: worst drop below the pads, mV")
            lines.append(f"  sign-off's network: {signoff.drop[worst_signoff] * 1e3:.3f} at {signoff.where(worst_signoff)}"
                         f", {' '.join(signoff.label.get(worst_signoff, ('a shape node', '')))} "
                         f"(voltage file {listed * 1e3:.3f})")
            lines.append(f"  the balanced network: {ours.drop[worst_ours] * 1e3:.3f} at {ours.where(worst_ours)}; "
                         f"at a cell's node {ours.drop[worst_cell] * 1e3:.3f} at {ours.where(worst_cell)}, "
                         f"{ours.label[worst_cell][0]}")

            # Each worst node in the other networks
            places = [("sign-off's worst", signoff.layers[signoff.layer[worst_signoff]], signoff.x[worst_signoff],
                       signoff.y[worst_signoff]),
                      ("balanced worst", ours.layers[ours.layer[worst_ours]], ours.x[worst_ours], ours.y[worst_ours])]
            lines.append("  drop at each worst place in each network (nearest node of the layer), mV")
            graphs = [signoff, sram, spread, ours]
            lines.append(f"    {'place':18} {'layer':9} {'x um':>9} {'y um':>9}" + "".join(f" {g.name:>30}" for g in graphs))
            # Sign-off's worst is a cell terminal, which the balanced network loads at the cell's own node.
            cell_node = {label[0]: node for node, label in ours.label.items()}
            instance = signoff.label.get(worst_signoff, (None,))[0]
            shapes = np.flatnonzero(signoff.kind != em_cause.TERMINAL)
            starts = {}
            ladder = []
            for title, layer, x, y in places:
                if title == "sign-off's worst":
                    nodes = [worst_signoff] + [graph.nearest(layer, x, y) for graph in graphs[1:3]]
                    nodes.append(cell_node[instance] if instance in cell_node else ours.nearest(layer, x, y))
                else:
                    # The nearest node on the balanced worst node's own shape, since a macro pin's nodes in
                    # sign-off's network lie at its vias
                    rect = ours.shape.get(worst_ours)
                    within = shapes if rect is None else shapes[
                        (signoff.x[shapes] >= rect[0]) & (signoff.x[shapes] <= rect[2])
                        & (signoff.y[shapes] >= rect[1]) & (signoff.y[shapes] <= rect[3])]
                    if not within.size:
                        within = shapes
                    nodes = [graph.nearest(layer, x, y, within) for graph in graphs[:3]] + [worst_ours]
                starts[title] = nodes
                lines.append(f"    {title:18} {layer:9} {x:9.3f} {y:9.3f}"
                             + "".join(f" {graph.drop[node] * 1e3:30.3f}" for graph, node in zip(graphs, nodes)))
                ladder.append((title, [graph.drop[node] for graph, node in zip(graphs, nodes)],
                               [f"({graph.x[node]:.2f}, {graph.y[node]:.2f})" for graph, node in zip(graphs, nodes)]))
            lines.append("  the same as steps, mV: sign-off's network, SRAM terminal connections taken out, the cells' "
                         "taken out as well, and what remains to the balanced network (nodes used)")
            for title, drops, where in ladder:
                lines.append(f"    {title:18} {drops[0] * 1e3:7.3f} {(drops[1] - drops[0]) * 1e3:+7.3f} "
                             f"{(drops[2] - drops[1]) * 1e3:+7.3f} {(drops[3] - drops[2]) * 1e3:+7.3f} = "
                             f"{drops[3] * 1e3:7.3f}   {' '.join(where)}")
            lines.append("  worst anywhere, mV" + "".join(f"; {g.name} {np.nanmax(g.drop) * 1e3:.3f} at "
                                                         f"{g.where(int(np.nanargmax(g.drop)))}" for g in graphs))
            pads = "  pad currents, mA (sign-off's / balanced): " + ", ".join(
                f"({signoff.x[a]:.0f}, {signoff.y[a]:.0f}) {signoff.pad_amps[a] * 1e3:.3f} / "
                f"{ours.pad_amps[ours.nearest('TopMetal1', signoff.x[a], signoff.y[a], ours.sources)] * 1e3:.3f}"
                for a in signoff.sources.tolist())
            lines.append(pads)
            boxes = balanced.source_boxes(args.ir / f"{net}.tcl")
            for layer, x0, y0, x1, y1 in boxes:
                box = [value / ours.dbu for value in (x0, y0, x1, y1)]
                held = [node for node in signoff.sources.tolist()
                        if box[0] <= signoff.x[node] <= box[2] and box[1] <= signoff.y[node] <= box[3]]
                code = signoff.layers.index(layer)
                inside = int(((signoff.layer == code) & (signoff.kind == em_cause.SHAPE) & (signoff.x >= box[0])
                              & (signoff.x <= box[2])
                              & (signoff.y >= box[1]) & (signoff.y <= box[3])).sum())
                lines.append(f"  pad box {layer} {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}: sign-off holds "
                             f"{len(held)} of the {inside} nodes inside at the pad's level ("
                             + ", ".join(f"{signoff.x[node]:.2f}, {signoff.y[node]:.2f}" for node in held)
                             + "), the balanced network every node of the box's metal")

            # Paths
            for title, _, _, _ in places:
                nodes = starts[title]
                lines.append("")
                traces = path_table(f"  path from the {title} place to a pad, sign-off's network and the balanced one",
                                    [signoff, ours], [nodes[0], nodes[3]], lines)
                if title == "sign-off's worst":
                    element_models(signoff, ours, traces[0][1], tech, lines)
                lines.append("")
                path_table(f"  path from the {title} place to a pad, sign-off's network with every terminal "
                           "unbridged and the balanced one", [spread, ours], [nodes[2], nodes[3]], lines)

            summary.append(f"{net} sign-off {signoff.drop[worst_signoff] * 1e3:.2f} mV, SRAMs unbridged "
                           f"{np.nanmax(sram.drop) * 1e3:.2f}, all unbridged {np.nanmax(spread.drop) * 1e3:.2f}, "
                           f"balanced {ours.drop[worst_ours] * 1e3:.2f}")
            print("\n".join(lines), flush=True)
            print(flush=True)
    except (OSError, KeyError, ValueError, IndexError, TraceError, check_em.ParseError, em_cause.CauseError,
            em_network.EvidenceError, balanced.CheckError) as error:
        print(f"DROP TRACE FAIL: {error}")
        return 1
    print(f"Run time {time.time() - started:.0f} s.")
    print("DROP TRACE DONE: " + "; ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
