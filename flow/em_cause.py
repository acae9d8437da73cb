#!/usr/bin/env python3
import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
FOOTER = {".OPTION NUMDGT=6", ".OP", ".SAVE TYPE=IC FILE=compare.ic", ".END"}
KINDS = {"Node": 0, "ITermNode": 1, "BPinNode": 2}
SHAPE, TERMINAL, BPIN = 0, 1, 2
DBU = 1000
VOLT_STEP = 1e-6                    # the voltage file prints six decimals
LENGTH_BINS_UM = [0.1, 0.3, 1.0, 3.0, 10.0]
BUCKET = 2000                       # pin rectangle index, database units
NEAR_UM = 2.0
ROW_UM = 3.78                       # row height
FLOOR_A = 1e-12                     # rounding noise of a solve for voltages near the supply


class CauseError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CauseError(f"missing or empty input {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CauseError(f"{where}: unparsed number {text[:40]}") from None
    if not math.isfinite(value):
        raise CauseError(f"{where}: {text} is not finite")
    return value


def plain(name):
    return name.replace("\\", "")


# NETWORK
class Network:
    def __init__(self):
        self.index = {}
        self.kind, self.layer, self.x, self.y = [], [], [], []
        self.layers = {}

    def node(self, name, where):
        found = self.index.get(name)
        if found is not None:
            return found
        parts = name.split("_")
        if len(parts) != 4 or parts[0] not in KINDS:
            raise CauseError(f"{where}: unparsed node name {name}")
        try:
            x, y = int(parts[2]), int(parts[3])
        except ValueError:
            raise CauseError(f"{where}: unparsed node name {name}") from None
        found = len(self.kind)
        self.index[name] = found
        self.kind.append(KINDS[parts[0]])
        self.layer.append(self.layers.setdefault(parts[1], len(self.layers)))
        self.x.append(x)
        self.y.append(y)
        return found

    def freeze(self):
        self.kind, self.layer = np.array(self.kind), np.array(self.layer)
        self.x, self.y = np.array(self.x, dtype=np.int64), np.array(self.y, dtype=np.int64)
        self.layer_names = {code: name for name, code in self.layers.items()}
        self.count = len(self.kind)


def read_deck(path):
    network = Network()
    node0, node1, ohms = [], [], []
    sinks = []
    sources = {}
    section = None
    owner = None
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"
            if not line.strip() or line in FOOTER:
                continue
            if line.startswith("* Sink for "):
                owner = line[len("* Sink for "):].rsplit("/", 1)
                if len(owner) != 2:
                    raise CauseError(f"{where}: unparsed sink owner {line[:80]}")
                continue
            if line.startswith("*"):
                section = {"* Resistive network": "R", "* Sinks": "I", "* Sources": "V", "* Footer": "F"}.get(line, section)
                if line.startswith("* Netlist for "):
                    section = "H"
                continue
            words = line.split()
            if section == "R" and len(words) == 4 and words[0][0] == "R" and words[3].startswith("R="):
                node0.append(network.node(words[1], where))
                node1.append(network.node(words[2], where))
                ohms.append(number(words[3][2:], where))
            elif section == "I" and len(words) == 5 and words[0][0] == "I" and words[2:4] == ["0", "DC"] and owner:
                sinks.append((plain(owner[0]), owner[1], network.node(words[1], where), number(words[4], where)))
                owner = None
            elif section == "V" and len(words) == 5 and words[0][0] == "V" and words[2:4] == ["0", "DC"]:
                sources[network.node(words[1], where)] = number(words[4], where)
            else:
                raise CauseError(f"{where}: unparsed line {line[:80]}")
    if not ohms or not sources:
        raise CauseError(f"{path}: no {'resistors' if not ohms else 'sources'}, so the deck is cut short")
    if section != "F":
        raise CauseError(f"{path}: no footer, so the deck is cut short")
    network.freeze()
    ohms = np.array(ohms)
    if (ohms <= 0).any():
        raise CauseError(f"{path}: a resistance that is not positive")
    return network, np.array(node0), np.array(node1), ohms, sinks, sources


def read_currents(path):
    rows = []
    with open(need(path)) as stream:
        if stream.readline().rstrip("\n") != CURRENT_HEADER:
            raise CauseError(f"{path}: unexpected header")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            where = f"{path}:{line_number}"
            if len(fields) != 7:
                raise CauseError(f"{where}: unparsed line {line.strip()[:80]}")
            ends = [(fields[0], round(number(fields[1], where) * DBU), round(number(fields[2], where) * DBU)),
                    (fields[3], round(number(fields[4], where) * DBU), round(number(fields[5], where) * DBU))]
            rows.append((ends, number(fields[6], where)))
    if not rows:
        raise CauseError(f"{path}: no resistors")
    return rows


def read_voltages(path):
    rows = []
    with open(need(path)) as stream:
        if stream.readline().rstrip("\n") != VOLTAGE_HEADER:
            raise CauseError(f"{path}: unexpected header")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").rsplit(",", 5)
            where = f"{path}:{line_number}"
            if len(fields) != 6 or not fields[5] or len(fields[5].split(".")[-1]) != 6:
                raise CauseError(f"{where}: unparsed line {line.strip()[:80]}")
            rows.append((plain(fields[0]), fields[1], fields[2], round(number(fields[3], where) * DBU),
                         round(number(fields[4], where) * DBU), number(fields[5], where)))
    if not rows:
        raise CauseError(f"{path}: no terminals")
    return rows


def read_power(path):
    supply = None
    watts = {}
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) == 2 and fields[0] == "supply_volts":
                supply = number(fields[1], where)
            elif len(fields) == 2 and fields[0]:
                watts[plain(fields[0])] = number(fields[1], where)
            else:
                raise CauseError(f"{where}: unparsed line {line.strip()[:80]}")
    if supply is None or supply <= 0:
        raise CauseError(f"{path}: no supply_volts")
    return supply, watts


def read_pins(path):
    pins = defaultdict(list)
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CauseError(f"{path}:{line_number}: unparsed line {line.strip()[:80]}")
            try:
                box = tuple(int(value) for value in fields[3:])
            except ValueError:
                raise CauseError(f"{path}:{line_number}: unparsed line {line.strip()[:80]}") from None
            pins[fields[2]].append(((plain(fields[0]), fields[1]), box))
    return pins


# EXACT SOLVE
def laplacian(count, node0, node1, ohms):
    conductance = 1.0 / ohms
    return sparse.coo_matrix((np.concatenate([conductance, conductance, -conductance, -conductance]),
                              (np.concatenate([node0, node1, node0, node1]), np.concatenate([node0, node1, node1, node0]))),
                             shape=(count, count)).tocsr()


def solve(count, node0, node1, ohms, injection, sources):
    """Each node's voltage less the pads', by sparse LU in double with two steps of refinement. Every
    pad is at the same voltage, so the drops are solved for rather than the voltages near the supply,
    which would lose their last digits."""
    matrix = laplacian(count, node0, node1, ohms)
    fixed = np.zeros(count, dtype=bool)
    fixed[list(sources)] = True
    free = np.flatnonzero(~fixed)
    reduced = matrix[free][:, free].tocsc()
    factor = linalg.splu(reduced, permc_spec="MMD_AT_PLUS_A")
    drop = np.zeros(count)
    drop[free] = factor.solve(injection[free])
    for _ in range(2):
        drop[free] += factor.solve(injection[free] - reduced @ drop[free])
    residual = matrix @ drop - injection
    return drop, residual, fixed


def length_bin(um):
    for limit in LENGTH_BINS_UM:
        if um < limit:
            return f"under {limit:g} um"
    return f"{LENGTH_BINS_UM[-1]:g} um and over"


def half_unit(value):
    """Half a unit in the fourth digit of a value printed as %.3e."""
    return 0.5 * 10.0 ** (np.floor(np.log10(np.maximum(np.abs(value), 1e-30))) - 3)


def table(lines, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("    " + "  ".join(str(cell).rjust(width) if position else str(cell).ljust(width)
                                          for position, (cell, width) in enumerate(zip(row, widths))))


def ua(value):
    return f"{value * 1e6:.3f}"


# ANALYSIS
def compare_runs(label, ours, theirs):
    """Our rerun's voltage and current files against sign-off's, row by row."""
    lines = []
    mine = {(row[0], row[1], row[2], row[3], row[4]): row[5] for row in read_voltages(ours[0])}
    other = {(row[0], row[1], row[2], row[3], row[4]): row[5] for row in read_voltages(theirs[0])}
    if mine.keys() != other.keys():
        raise CauseError(f"{label}: the rerun's terminals differ from sign-off's ({len(mine)} against {len(other)})")
    worst = max(abs(mine[key] - other[key]) for key in mine)
    lines.append(f"rerun against sign-off's files: {len(mine)} terminal voltages, largest difference {worst * 1e6:.3f} uV")
    mine, other = defaultdict(list), defaultdict(list)
    for rows, store in ((read_currents(ours[1]), mine), (read_currents(theirs[1]), other)):
        for ends, value in rows:
            store[tuple(sorted(ends))].append(value)
    if mine.keys() != other.keys():
        raise CauseError(f"{label}: the rerun's resistors differ from sign-off's")
    differ = sum(1 for key in mine if sorted(mine[key]) != sorted(other[key]))
    lines.append(f"rerun against sign-off's files: {sum(len(v) for v in mine.values())} listed currents, "
                 f"{differ} differ in any printed digit")
    return lines


def analyse(label, folder, ir_folder, net_name, places):
    stem, ir_stem = Path(folder) / net_name, Path(ir_folder) / net_name
    deck_path, current_path, voltage_path = f"{stem}.sp", f"{ir_stem}.current.csv", f"{ir_stem}.voltage.csv"
    rerun = compare_runs(label, (f"{stem}.voltage.csv", f"{stem}.current.csv"), (voltage_path, current_path))
    power_path, pin_path = f"{stem}.power.tsv", f"{stem}.pins.tsv"
    network, node0, node1, ohms, sinks, sources = read_deck(deck_path)
    listed = read_currents(current_path)
    terminals = read_voltages(voltage_path)
    supply, watts = read_power(power_path)
    pins = read_pins(pin_path)
    count = network.count
    kind, layer_of = network.kind, network.layer
    lines = []

    # Terminals and cell currents
    # Two terminals of one macro on the same net can share a node, so a node keeps the first and the
    # mapping from terminal to node keeps them all.
    terminal_of = {}
    node_of_terminal = {}
    for instance, terminal, layer, x, y, value in terminals:
        node = network.index.get(f"ITermNode_{layer}_{x}_{y}")
        if node is None:
            raise CauseError(f"{voltage_path}: terminal {instance}/{terminal} at ({x / DBU}, {y / DBU}) is not in the deck")
        if node in terminal_of and terminal_of[node][2] != value:
            raise CauseError(f"{voltage_path}: two voltages for the terminal node of {instance}/{terminal}")
        terminal_of.setdefault(node, (instance, terminal, value))
        node_of_terminal[(instance, terminal)] = node
    if len(terminal_of) != int((kind == TERMINAL).sum()):
        raise CauseError(f"{label}: {int((kind == TERMINAL).sum())} terminal nodes in the deck, "
                         f"{len(terminal_of)} in the voltage file")
    pad_volts = set(sources.values())
    if len(pad_volts) != 1:
        raise CauseError(f"{deck_path}: sources at {sorted(pad_volts)} V")
    ground = pad_volts == {0.0}
    sign = 1.0 if ground else -1.0

    shares = defaultdict(dict)
    for instance, terminal, node, value in sinks:
        shares[instance][node] = value
    injection = np.zeros(count)
    cell_total = 0.0
    for instance, power in watts.items():
        current = float(np.float32(power)) / supply
        cell_total += current
        printed = shares.get(instance, {})
        if not printed:
            if current > 1e-15:
                raise CauseError(f"{deck_path}: {instance} draws {current:.3e} A and has no sink")
            continue
        total = sum(printed.values())
        if abs(total - current) > len(printed) * float(half_unit(current / len(printed))) * 1.001 + 1e-18:
            raise CauseError(f"{deck_path}: sinks of {instance} sum to {total:.4e} A against {current:.4e} A from its power")
        for node, value in printed.items():
            injection[node] += sign * current * value / total
    unknown = set(shares) - set(watts)
    if unknown:
        raise CauseError(f"{deck_path}: sinks of instances with no power, such as {sorted(unknown)[0]}")

    # Exact solve of the solver's own network
    drop, residual, fixed = solve(count, node0, node1, ohms, injection, sources)
    voltage = next(iter(pad_volts)) + drop
    current = (drop[node0] - drop[node1]) / ohms
    free_residual = np.abs(residual[~fixed]).max()
    pad_exact = -sign * residual[fixed].sum()
    kinds = np.stack([kind[node0], kind[node1]])
    terminal_link = (kinds == TERMINAL).any(axis=0)
    bpin_link = (kinds == BPIN).any(axis=0)
    plain_link = ~terminal_link & ~bpin_link

    # Listed resistors matched to the deck
    by_ends = defaultdict(list)
    for position in np.flatnonzero(plain_link):
        a, b = int(node0[position]), int(node1[position])
        by_ends[(a, b) if a < b else (b, a)].append(int(position))
    groups = defaultdict(list)
    for row, (ends, value) in enumerate(listed):
        found = [network.index.get(f"Node_{layer}_{x}_{y}") for layer, x, y in ends]
        if None in found:
            raise CauseError(f"{current_path}:{row + 2}: an end node is not in the deck")
        a, b = found
        groups[(a, b) if a < b else (b, a)].append(row)
    matched = np.full(len(listed), -1, dtype=np.int64)
    parallel = 0
    for key, rows in groups.items():
        positions = by_ends.get(key, [])
        if len(positions) != len(rows):
            raise CauseError(f"{current_path}: {len(rows)} rows but {len(positions)} deck resistors between "
                             f"{network.layer_names[layer_of[key[0]]]} ({network.x[key[0]] / DBU}, {network.y[key[0]] / DBU}) "
                             f"and ({network.x[key[1]] / DBU}, {network.y[key[1]] / DBU})")
        if len(rows) > 1:
            parallel += len(rows)
            rows = sorted(rows, key=lambda row: listed[row][1])
            positions = sorted(positions, key=lambda position: abs(current[position]))
        for row, position in zip(rows, positions):
            matched[row] = position
    if len(listed) != int(plain_link.sum()):
        raise CauseError(f"{label}: {len(listed)} listed resistors against {int(plain_link.sum())} in the deck "
                         "without a terminal or pin node")
    printed = np.array([value for _, value in listed])
    exact = np.abs(current[matched])
    off = np.abs(printed - exact)
    beyond = off > half_unit(np.maximum(printed, exact)) * 1.001 + FLOOR_A
    signed = np.sign(current[matched]) * printed

    # Balance of the listed currents at each node
    ends0, ends1 = node0[matched], node1[matched]
    listed_in = np.zeros(count)
    np.add.at(listed_in, ends0, -signed)
    np.add.at(listed_in, ends1, signed)
    term_positions = np.flatnonzero(terminal_link)
    term_terminal = np.where(kind[node0[term_positions]] == TERMINAL, node0[term_positions], node1[term_positions])
    term_shape = np.where(kind[node0[term_positions]] == TERMINAL, node1[term_positions], node0[term_positions])
    if (kind[term_shape] != SHAPE).any():
        raise CauseError(f"{deck_path}: a terminal connection that does not end on a shape node")
    joined_count = np.bincount(term_terminal, minlength=count)

    # Shape nodes inside each terminal's own pin rectangles
    own = defaultdict(set)
    rect_count = defaultdict(int)
    for layer_name, boxes in pins.items():
        code = network.layers.get(layer_name)
        boxes = [(key, box) for key, box in boxes if key in node_of_terminal]
        for key, _ in boxes:
            rect_count[node_of_terminal[key]] += 1
        if code is None or not boxes:
            continue
        buckets = defaultdict(list)
        for position, (_, (x0, y0, x1, y1)) in enumerate(boxes):
            for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
                for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                    buckets[(bx, by)].append(position)
        for node in np.flatnonzero((layer_of == code) & (kind == SHAPE)).tolist():
            x, y = int(network.x[node]), int(network.y[node])
            found = set()
            for position in buckets.get((x // BUCKET, y // BUCKET), ()):
                key, (x0, y0, x1, y1) = boxes[position]
                if x0 <= x <= x1 and y0 <= y <= y1:
                    found.add(node_of_terminal[key])
            for terminal in found:
                own[terminal].add(node)
    missing = [node for node in terminal_of if rect_count[node] == 0]
    if missing:
        instance, terminal, _ = terminal_of[missing[0]]
        raise CauseError(f"{label}: {len(missing)} terminals with no pin rectangle, such as {instance}/{terminal}")
    in_pin = np.zeros(count, dtype=bool)
    for nodes in own.values():
        in_pin[list(nodes)] = True
    joined = defaultdict(set)
    for terminal, shape in zip(term_terminal.tolist(), term_shape.tolist()):
        joined[terminal].add(shape)
    joined_node = np.zeros(count, dtype=bool)
    joined_node[term_shape] = True
    no_own = [node for node in terminal_of if not own.get(node)]
    every = sum(1 for node in terminal_of if joined[node] == own.get(node, set()))
    outside = sum(len(joined[node] - own.get(node, set())) for node in terminal_of)
    unjoined = sum(len(own.get(node, set()) - joined[node]) for node in terminal_of)
    per_rect = sum(1 for node in terminal_of if len(joined[node]) <= rect_count[node])
    span = np.array([(network.x[list(joined[node])].max() - network.x[list(joined[node])].min()) / DBU
                     for node in terminal_of if joined[node]])

    # Cell currents placed on their own shape nodes, or on the joined ones where none lies inside
    placed = np.zeros(count)
    for node in terminal_of:
        targets = sorted(own.get(node) or joined[node])
        np.add.at(placed, targets, injection[node] / len(targets))
    imbalance = listed_in + placed
    shape_node = (kind == SHAPE) & ~fixed

    # Report: network and solve
    net = "ground" if ground else f"supply at {next(iter(pad_volts)):g} V"
    lines.append(f"{label} ({net})")
    lines.append(f"  deck: {count} nodes, {len(ohms)} resistors, {len(sources)} source nodes, "
                 f"{int((kind == TERMINAL).sum())} terminal nodes, {len(sinks)} sinks")
    lines.append(f"  listed in the current file: {len(listed)} resistors, every deck resistor without a terminal or "
                 f"pin node ({parallel} in parallel pairs)")
    term_ohms = sorted(set(np.round(ohms[terminal_link], 12).tolist()))
    bpin_ohms = sorted(set(np.round(ohms[bpin_link], 12).tolist()))
    lines.append(f"  terminal connections: {len(term_positions)}, at {', '.join(f'{v:g}' for v in term_ohms)} ohm, "
                 f"{joined_count[kind == TERMINAL].min()} to {joined_count[kind == TERMINAL].max()} shape nodes per "
                 f"terminal ({len(term_positions) / max(1, int((kind == TERMINAL).sum())):.2f} on average)")
    lines.append(f"  pin connections: {int(bpin_link.sum())}"
                 + (f", at {', '.join(f'{v:g}' for v in bpin_ohms)} ohm" if bpin_ohms else ""))
    lines.append(f"  terminals joined to every shape node inside their pin rectangles and no other: {every} of "
                 f"{len(terminal_of)}; joined to no more nodes than they have pin rectangles: {per_rect}; shape nodes inside a "
                 f"terminal's rectangles but not joined to it: {unjoined}; joined but outside them: {outside}; "
                 f"terminals with no shape node inside: {len(no_own)}")
    lines.append(f"  span of a terminal's joined nodes along x: median {np.median(span):.2f} um, largest {span.max():.2f} um")
    lines.append(f"  exact solve (sparse LU, double): largest residual at a free node {free_residual:.2e} A")
    volts_off = np.array([abs(voltage[node] - value) for node, (_, _, value) in terminal_of.items()])
    lines.append(f"  terminal voltages against the voltage file (printed to {VOLT_STEP * 1e6:g} uV): largest difference "
                 f"{volts_off.max() * 1e6:.3f} uV, {int((volts_off > 0.5e-6 * 1.001 + 1e-12).sum())} beyond half a step")
    relative = off / np.maximum(exact, 1e-30)
    lines.append(f"  listed currents against the exact currents (printed to 4 digits): largest difference "
                 f"{off.max():.2e} A, largest relative difference {relative[exact > 1e-9].max():.1e} over 1 nA and "
                 f"{relative[exact > 1e-5].max():.1e} over 10 uA, "
                 f"{int(beyond.sum())} rows beyond half a unit in the 4th digit")
    excess = np.maximum(off - half_unit(np.maximum(printed, exact)), 0.0) * ohms[matched]
    spacing = float(np.spacing(np.float32(np.abs(voltage).max())))
    single = voltage.astype(np.float32).astype(float)
    single_off = np.abs(np.abs((single[node0[matched]] - single[node1[matched]]) / ohms[matched]) - printed)
    single_beyond = int((single_off > half_unit(np.maximum(printed, exact)) * 1.001 + FLOOR_A).sum())
    lines.append(f"  voltage error that the rows beyond imply: up to {excess.max():.1e} V, against the single precision "
                 f"spacing of {spacing:.1e} V at the largest node voltage; with the exact voltages rounded to single "
                 f"precision, {single_beyond} rows would be beyond")
    lines.extend(f"  {line}" for line in rerun)

    # Report: balance
    lines.append("  balance of the listed currents at each shape node, with each cell's current shared over the shape "
                 "nodes inside its pin rectangles (A)")
    rows = []
    layer_order = sorted(network.layers, key=lambda name: (name.startswith("Top"), name.startswith("Via"), name))
    selections = [("joined to a terminal", shape_node & joined_node),
                  ("inside a pin rectangle", shape_node & in_pin),
                  ("outside every pin rectangle", shape_node & ~in_pin)]
    selections += [(f"on {name}", shape_node & (layer_of == network.layers[name])) for name in layer_order]
    selections += [(f"on {name}, outside pins", shape_node & ~in_pin & (layer_of == network.layers[name]))
                   for name in layer_order if (shape_node & in_pin & (layer_of == network.layers[name])).any()]
    for title, mask in selections:
        values = np.abs(imbalance[mask])
        if not values.size:
            continue
        rows.append([title, int(mask.sum()), int((values > 1e-6).sum()), int((values > 1e-5).sum()),
                     int((values > 1e-4).sum()), f"{values.max():.3e}"])
    table(lines, ["nodes", "count", "over 1 uA", "over 10 uA", "over 0.1 mA", "largest"], rows)
    closure = listed_in.copy()
    np.add.at(closure, node0[term_positions], -current[term_positions])
    np.add.at(closure, node1[term_positions], current[term_positions])
    lines.append(f"  the same, adding the unlisted terminal connections' exact currents: largest "
                 f"{np.abs(closure[shape_node]).max():.2e} A")

    # Report: by resistor length
    length = np.hypot(network.x[node0] - network.x[node1], network.y[node0] - network.y[node1]) / DBU
    same_layer = layer_of[node0] == layer_of[node1]
    end_imbalance = np.maximum(np.abs(imbalance[ends0]), np.abs(imbalance[ends1]))
    lines.append("  listed resistors by length: the voltage file's step as a current (1 uV over the least "
                 "resistance), and the balance at their end nodes")
    categories = defaultdict(list)
    for row, position in enumerate(matched.tolist()):
        name = network.layer_names[layer_of[node0[position]]]
        if same_layer[position]:
            categories[(name, length_bin(length[position]))].append(row)
        else:
            categories[("vias", "")].append(row)
    rows = []
    bins = [length_bin(limit - 1e-9) for limit in LENGTH_BINS_UM] + [length_bin(1e9)]
    for name in layer_order + ["vias"]:
        for span in (bins if name != "vias" else [""]):
            members = np.array(categories.get((name, span), []), dtype=np.int64)
            if not members.size:
                continue
            least = ohms[matched[members]].min()
            rows.append([f"{name} {span}".strip(), members.size, f"{least:.4g}", ua(VOLT_STEP / least),
                         ua(printed[members].max()), ua(off[members].max()), ua(end_imbalance[members].max()),
                         int((end_imbalance[members] > 1e-5).sum())])
    table(lines, ["resistors", "count", "least ohm", "1 uV/R uA", "largest uA", "off exact uA", "end imbalance uA",
                  "ends over 10 uA"], rows)
    lines.append(f"    terminal connections: {len(term_positions)} at {term_ohms[0]:g} ohm, 1 uV/R = "
                 f"{VOLT_STEP / term_ohms[0] * 1e3:.3g} mA, largest exact current {ua(np.abs(current[term_positions]).max())} uA")

    # Report: totals
    pad_listed = sign * listed_in[fixed].sum()
    lines.append(f"  totals: cells {cell_total * 1e3:.4f} mA from the power by instance, sinks in the deck "
                 f"{sum(value for *_, value in sinks) * 1e3:.4f} mA; pads {abs(pad_listed) * 1e3:.4f} mA from the "
                 f"listed currents, {pad_exact * 1e3:.4f} mA exact")

    # Spread: the terminal connections taken out, each terminal's current shared over its own shape nodes
    spread_injection = placed
    kept = np.flatnonzero(~terminal_link)
    graph = laplacian(count, node0[kept], node1[kept], ohms[kept])
    _, component = csgraph.connected_components(graph, directed=False)
    fed = np.isin(component, np.unique(component[list(sources)]))
    usable = fed & (kind != TERMINAL)
    stranded = spread_injection[~usable].sum()
    renumber = np.full(count, -1, dtype=np.int64)
    renumber[usable] = np.arange(int(usable.sum()))
    kept = kept[usable[node0[kept]] & usable[node1[kept]]]
    spread_voltage, spread_residual, spread_fixed = solve(
        int(usable.sum()), renumber[node0[kept]], renumber[node1[kept]], ohms[kept], spread_injection[usable],
        [int(renumber[node]) for node in sources])
    spread = np.zeros(len(ohms))
    spread[kept] = (spread_voltage[renumber[node0[kept]]] - spread_voltage[renumber[node1[kept]]]) / ohms[kept]
    lines.append(f"  spread network (terminal connections out, each terminal's current shared over the shape nodes "
                 f"inside its pin rectangles): largest residual {np.abs(spread_residual[~spread_fixed]).max():.2e} A, "
                 f"{int((~usable & (kind != TERMINAL)).sum())} shape nodes left without a path to a source, "
                 f"carrying {abs(stranded) * 1e6:.3f} uA")
    rows = []
    for name in layer_order:
        mask = (layer_of[ends0] == network.layers[name]) & same_layer[matched]
        if not mask.any():
            continue
        rows.append([name, ua(printed[mask].max()), ua(np.abs(spread[matched[mask]]).max()),
                     int((printed[mask] > 5e-5).sum()), int((np.abs(spread[matched[mask]]) > 5e-5).sum())])
    vias = ~same_layer[matched]
    if vias.any():
        rows.append(["vias", ua(printed[vias].max()), ua(np.abs(spread[matched[vias]]).max()),
                     int((printed[vias] > 5e-5).sum()), int((np.abs(spread[matched[vias]]) > 5e-5).sum())])
    lines.append("  largest current in a listed resistor, as listed and on the spread network")
    table(lines, ["layer", "listed uA", "spread uA", "listed over 50 uA", "spread over 50 uA"], rows)

    # Report: places
    for title, layer_name, x, y in places:
        code = network.layers.get(layer_name)
        if code is None:
            raise CauseError(f"{label}: no {layer_name} in the deck")
        px, py = round(x * DBU), round(y * DBU)
        middle_x = (network.x[ends0] + network.x[ends1]) / 2
        middle_y = (network.y[ends0] + network.y[ends1]) / 2
        near = np.flatnonzero((layer_of[ends0] == code) & same_layer[matched]
                              & (np.abs(middle_x - px) <= NEAR_UM * DBU) & (np.abs(middle_y - py) <= NEAR_UM * DBU))
        if not near.size:
            raise CauseError(f"{label}: no listed {layer_name} resistor within {NEAR_UM} um of ({x}, {y})")
        closest = near[np.argmin(np.hypot(middle_x[near] - px, middle_y[near] - py))]
        lines.append(f"  {title}: listed {layer_name} resistors within {NEAR_UM:g} um of ({x:.2f}, {y:.2f}) (uA; "
                     "balance as above)")
        rows = []
        busy = []
        for row in sorted(near.tolist(), key=lambda r: (min(network.x[ends0[r]], network.x[ends1[r]]), middle_y[r])):
            position = matched[row]
            a, b = sorted((int(node0[position]), int(node1[position])), key=lambda n: (network.x[n], network.y[n]))
            busy += [node for node in (a, b) if abs(imbalance[node]) > 1e-5 and node not in busy]
            rows.append([f"{network.x[a] / DBU:.3f}", f"{network.y[a] / DBU:.3f}", f"{network.x[b] / DBU:.3f}",
                         f"{network.y[b] / DBU:.3f}", f"{ohms[position]:.4f}", ua(printed[row]),
                         ua(abs(current[position])), ua(abs(spread[position])), ua(imbalance[a]), ua(imbalance[b]),
                         "<" if row == closest else ""])
        table(lines, ["x0", "y0", "x1", "y1", "ohm", "listed", "exact", "spread", "balance x0", "balance x1", ""], rows)
        position = matched[closest]
        lines.append(f"  {title}, the resistor at the place: {printed[closest] * 1e3:.4f} mA listed, "
                     f"{abs(current[position]) * 1e3:.4f} mA exact on the solver's network, "
                     f"{abs(spread[position]) * 1e3:.4f} mA with the cells' currents spread on their shape nodes")

        # Current across the rail at the place, every connection counted
        band = (np.abs(network.y[node0] - py) <= ROW_UM / 2 * DBU) & (np.abs(network.y[node1] - py) <= ROW_UM / 2 * DBU)
        on_layer = ((layer_of[node0] == code) | (kind[node0] == TERMINAL)) & ((layer_of[node1] == code) | (kind[node1] == TERMINAL))
        west0, west1 = network.x[node0] < px, network.x[node1] < px
        crossing = np.flatnonzero(band & on_layer & (west0 != west1))
        eastward = np.where(west0[crossing], 1.0, -1.0)
        through_terminals = terminal_link[crossing]
        kept_crossing = crossing[~terminal_link[crossing]]
        lines.append(f"  {title}, net current eastward across x = {x:.2f} within half a row of the rail: "
                     f"{(eastward * current[crossing])[~through_terminals].sum() * 1e6:.3f} uA in listed resistors and "
                     f"{(eastward * current[crossing])[through_terminals].sum() * 1e6:.3f} uA in "
                     f"{int(through_terminals.sum())} terminal connections on the solver's network; "
                     f"{(np.where(west0[kept_crossing], 1.0, -1.0) * spread[kept_crossing]).sum() * 1e6:.3f} uA on the spread network")

        lines.append("  terminal connections at the nodes above that are out of balance by over 10 uA (exact, uA, + into the node)")
        rows = []
        for end in busy:
            for link in np.flatnonzero(terminal_link & ((node0 == end) | (node1 == end))).tolist():
                other = int(node1[link]) if node0[link] == end else int(node0[link])
                into = current[link] if node1[link] == end else -current[link]
                reach = network.x[sorted(joined[other])]
                rows.append([f"({network.x[end] / DBU:.3f}, {network.y[end] / DBU:.3f})", terminal_of[other][0],
                             len(joined[other]), f"{reach.min() / DBU:.3f} to {reach.max() / DBU:.3f}",
                             ua(abs(injection[other])), ua(into)])
        table(lines, ["node", "instance", "nodes joined", "their x, um", "cell uA", "into node"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--network", required=True, nargs=4, action="append", metavar=("LABEL", "FOLDER", "IR", "NET"),
                        help="a net's rebuilt network in FOLDER (NET.sp, NET.power.tsv, NET.pins.tsv and the rerun's "
                             "NET.voltage.csv and NET.current.csv), judged against the grid analysis's files in IR")
    parser.add_argument("--place", nargs=5, action="append", default=[], metavar=("LABEL", "TITLE", "LAYER", "X", "Y"))
    args = parser.parse_args()

    try:
        for label, folder, ir_folder, net in args.network:
            for path in [Path(folder) / f"{net}.{end}" for end in ("sp", "power.tsv", "pins.tsv", "voltage.csv", "current.csv")] \
                    + [Path(ir_folder) / f"{net}.{end}" for end in ("voltage.csv", "current.csv")]:
                need(path)
        for label, folder, ir_folder, net in args.network:
            places = [(title, layer, number(x, "--place"), number(y, "--place"))
                      for place_label, title, layer, x, y in args.place if place_label == label]
            print("\n".join(analyse(label, folder, ir_folder, net, places)))
            print()
            sys.stdout.flush()
    except CauseError as error:
        print(f"EM CAUSE FAIL: {error}")
        return 1
    except Exception as error:
        print(f"EM CAUSE FAIL: {type(error).__name__}: {error}")
        return 1
    print("EM CAUSE DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
