#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cone_patch import (CONST_NETS, PORT, Instance, Netlist, PatchError, load_library,  # noqa: E402
                        register_name, write_verilog)

WORDS = 4096                            # 262,144 patterns
BATCH = 64                              # words that share one bias
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
MAX_SUPPORT = 5
MAX_GATES = 3
POOL_LIMIT = 40

# Spare cell types and what each computes, over truth tables held as integers.
SPARE_TYPES = {
    "sg13g2_inv_1": (("A",), "Y", lambda a, m: ~a & m),
    "sg13g2_nand2_1": (("A", "B"), "Y", lambda a, b, m: ~(a & b) & m),
    "sg13g2_nor2_1": (("A", "B"), "Y", lambda a, b, m: ~(a | b) & m),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), "Y", lambda a1, a2, b1, m: ~((a1 & a2) | b1) & m),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), "Y", lambda a1, a2, b1, m: ~((a1 | a2) & b1) & m),
    "sg13g2_a22oi_1": (("A1", "A2", "B1", "B2"), "Y", lambda a1, a2, b1, b2, m: ~((a1 & a2) | (b1 & b2)) & m),
    "sg13g2_mux2_1": (("A0", "A1", "S"), "X", lambda a0, a1, s, m: ((a1 & s) | (a0 & ~s)) & m),
}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")


# LEAF PATTERNS
# Random words in batches of different bias towards 0 or 1. In every other batch all leaves share the
# bias, so that rare conjunctions such as a full address compare with a request and a state still occur
# a few hundred times; in the rest each leaf draws its own.
SHARED_KINDS = [(batch // 2) % 5 for batch in range(WORDS // BATCH)]


def leaf_words(key):
    rng = np.random.default_rng(zlib.crc32(repr(key).encode()))
    raw = rng.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    kinds = rng.integers(0, 5, size=WORDS // BATCH)
    kinds[0::2] = SHARED_KINDS[0::2]
    words = np.empty(WORDS, dtype=np.uint64)
    for batch, kind in enumerate(kinds):
        part = slice(batch * BATCH, (batch + 1) * BATCH)
        a, b, c = raw[0, part], raw[1, part], raw[2, part]
        words[part] = (a, a & b, a & b & c, a | b, a | b | c)[kind]
    return words


ONES = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
ZEROS = np.zeros(WORDS, dtype=np.uint64)


# SIMULATION
class Simulation:
    def __init__(self, netlist, new_registers=()):
        self.netlist = netlist
        self.values = {}
        self.new_registers = set(new_registers)

    def leaf(self, net):
        """The words of a net that ends a cone, or None for a gate output."""
        netlist = self.netlist
        if net in CONST_NETS:
            return ONES if CONST_NETS[net] else ZEROS
        driver = netlist.drivers.get(net)
        if driver is None:
            return leaf_words(("open", net))
        owner, pin = driver
        if owner == PORT:
            if pin in HELD_PORTS:
                return ONES if HELD_PORTS[pin] else ZEROS
            return leaf_words(("port", pin))
        instance = netlist.instances[owner]
        if instance.kind == "tie":
            return ONES if instance.cell.functions[pin] == "1" else ZEROS
        if instance.kind == "sequential":
            words = leaf_words(("register", release_register(owner)))
            return ~words if pin in ("Q_N", "QN") else words
        if instance.kind == "macro":
            return leaf_words(("macro", owner, pin))
        if instance.kind == "logic" and pin in instance.cell.trees:
            return None
        raise PatchError(f"{netlist.path}: net {net} is driven by {owner} ({instance.master})")

    @staticmethod
    def evaluate(tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return ONES if tree[1] else ZEROS
        if kind == "not":
            return ~Simulation.evaluate(tree[1], inputs)
        terms = [Simulation.evaluate(term, inputs) for term in tree[1]]
        result = terms[0]
        for term in terms[1:]:
            result = result & term if kind == "and" else result | term if kind == "or" else result ^ term
        return result

    def value(self, start):
        values = self.values
        netlist = self.netlist
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            if not expanded:
                words = self.leaf(net)
                if words is not None:
                    values[net] = words
                    continue
                stack.append((net, True))
                instance = netlist.instances[netlist.drivers[net][0]]
                stack.extend((instance.pins[pin], False) for pin in instance.cell.inputs()
                             if instance.pins.get(pin) not in values)
                continue
            owner, pin = netlist.drivers[net]
            instance = netlist.instances[owner]
            inputs = {name: values[instance.pins[name]] for name in instance.cell.inputs()}
            values[net] = self.evaluate(instance.cell.trees[pin], inputs)
        return values[start]


def is_clock_net(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None or driver[0] == PORT:
        return False
    instance = netlist.instances[driver[0]]
    return instance.master.startswith("sg13g2_buf_") and any(
        netlist.instances[load].kind == "sequential" and pin in ("CLK", "GATE")
        for load, pin in netlist.loads.get(net, []) if load != PORT)


# REGISTERS AND TARGETS
def release_register(instance_name):
    """The register that a cell holds: release 1.1's patch named its new flops after the register."""
    name = register_name(instance_name)
    return name[4:] if name.startswith("eco_") else name


def registers_of(netlist):
    found = {}
    for instance in netlist.instances.values():
        if instance.name.startswith("spare_"):
            continue
        if instance.kind == "sequential" and "D" in instance.pins:
            found[release_register(instance.name)] = instance
    return found


def data_pin(instance):
    return "D" if "D" in instance.pins else None


def find_targets(new, old, new_sim, old_sim):
    new_registers = registers_of(new)
    old_registers = registers_of(old)
    targets = []
    problems = []
    for name, instance in sorted(new_registers.items()):
        if name not in old_registers:
            targets.append({"kind": "new", "register": name, "net": instance.pins["D"],
                            "instance": instance.name})
            continue
        before = old_registers[name]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin not in instance.pins:
                continue
            if pin not in before.pins:
                problems.append(f"{name}: pin {pin} is new")
                continue
            if not np.array_equal(new_sim.value(instance.pins[pin]), old_sim.value(before.pins[pin])):
                if pin != "D":
                    problems.append(f"{name}: {pin} changed")
                else:
                    targets.append({"kind": "changed", "register": name, "net": instance.pins["D"],
                                    "instance": before.name, "old_net": before.pins["D"]})
    removed = sorted(set(old_registers) - set(new_registers))
    for bit, direction in new.port_bits.items():
        if direction == "output" and bit in old.port_bits:
            new_net = bit
            if not np.array_equal(new_sim.value(new_net), old_sim.value(bit)):
                problems.append(f"output {bit} changed")
    return targets, problems, removed


# CUT POINTS
def signature_index(old, old_sim, upper=frozenset()):
    """Every net of the release netlist by its words and by their complement. Of nets with equal words,
    one without wire above Metal3 is preferred."""
    index = {}
    for net in sorted(old.drivers, key=lambda name: (name in upper, name)):
        if net in CONST_NETS or is_clock_net(old, net) or net.startswith("spare_"):
            continue
        words = old_sim.value(net)
        for polarity, key in ((0, words.tobytes()), (1, (~words).tobytes())):
            index.setdefault(key, (net, polarity))
    return index


def cone(new, net, new_registers):
    """Nets of the fan-in of a net, nearest first, with their depth, up to registers, macros and ports."""
    order = [(net, 0)]
    seen = {net}
    position = 0
    while position < len(order):
        current, depth = order[position]
        position += 1
        driver = new.drivers.get(current)
        if driver is None or driver[0] == PORT:
            continue
        instance = new.instances[driver[0]]
        if instance.kind != "logic":
            continue
        for pin in instance.cell.inputs():
            child = instance.pins[pin]
            if child not in seen and child not in CONST_NETS:
                seen.add(child)
                order.append((child, depth + 1))
    return order


def bits(words):
    return np.unpackbits(words.view(np.uint8))


def truth_table(target_bits, support_bits):
    """The target as a function of the support, or None where the patterns show it is not one."""
    key = np.zeros(target_bits.shape, dtype=np.int64)
    for position, column in enumerate(support_bits):
        key |= column.astype(np.int64) << position
    size = 1 << len(support_bits)
    count = np.bincount(key, minlength=size)
    ones = np.bincount(key, weights=target_bits, minlength=size)
    if np.any((ones > 0) & (ones < count)):
        return None
    care = sum(1 << minterm for minterm in range(size) if count[minterm])
    value = sum(1 << minterm for minterm in range(size) if ones[minterm])
    return care, value


# MAPPING ONTO SPARE TYPES
def input_tables(count):
    size = 1 << count
    return [sum(1 << minterm for minterm in range(size) if minterm >> index & 1) for index in range(count)]


def gate_choices(count):
    """(type, input indices) for every way to wire one gate to `count` signals, symmetric twins left out."""
    choices = []
    signals = range(count)
    for master, (pins, _, _) in SPARE_TYPES.items():
        if master == "sg13g2_inv_1":
            choices += [(master, (a,)) for a in signals]
        elif master in ("sg13g2_nand2_1", "sg13g2_nor2_1"):
            choices += [(master, pair) for pair in itertools.combinations(signals, 2)]
        elif master in ("sg13g2_a21oi_1", "sg13g2_o21ai_1"):
            choices += [(master, (a, b, c)) for a, b in itertools.combinations(signals, 2) for c in signals
                        if c not in (a, b)]
        elif master == "sg13g2_a22oi_1":
            pairs = list(itertools.combinations(signals, 2))
            choices += [(master, first + second) for first, second in itertools.combinations(pairs, 2)
                        if not set(first) & set(second)]
        elif master == "sg13g2_mux2_1":
            choices += [(master, triple) for triple in itertools.permutations(signals, 3)]
    return choices


def map_function(care, value, count, limit=MAX_GATES):
    """The fewest spare gates (up to limit) that give value wherever care is set, as (type, inputs) steps."""
    mask = (1 << (1 << count)) - 1
    tables = input_tables(count)
    for table_index, table in enumerate(tables):
        if (table ^ value) & care == 0:
            return [("wire", (table_index,))]
    choice_cache = {}

    def search(signals, steps, left):
        if len(signals) not in choice_cache:
            choice_cache[len(signals)] = gate_choices(len(signals))
        for master, inputs in choice_cache[len(signals)]:
            table = SPARE_TYPES[master][2](*(signals[index] for index in inputs), mask)
            if table in signals:
                continue
            if (table ^ value) & care == 0:
                return steps + [(master, inputs)]
            if left > 1:
                found = search(signals + [table], steps + [(master, inputs)], left - 1)
                if found:
                    return found
        return None

    for gates in range(1, limit + 1):
        found = search(list(tables), [], gates)
        if found:
            return found
    return None


# PATCH LOGIC
def patch_target(target, new, old, new_sim, old_sim, index, new_registers, log, avoid=frozenset()):
    """Cut a target's new function at release nets of equal function and map the rest onto spare types."""
    target_bits = bits(new_sim.value(target["net"]))

    # Candidate cut signals: release nets of equal words in the new cone, nearest first, the new registers'
    # outputs, and the old data input of a changed register.
    candidates = []
    seen = set()
    for net, depth in cone(new, target["net"], new_registers):
        if net == target["net"]:
            continue
        driver = new.drivers.get(net)
        if driver and driver[0] != PORT and register_name(driver[0]) in new_registers:
            signal = ("new", register_name(driver[0]))
        else:
            match = index.get(new_sim.value(net).tobytes())
            if match is None:
                continue
            signal = ("net", match[0], 0)
            if match[0] in avoid:
                continue
        if signal[:2] in seen:
            continue
        seen.add(signal[:2])
        candidates.append((signal, depth, net))
    if target["kind"] == "changed" and target["old_net"] not in avoid:
        candidates.insert(0, (("net", target["old_net"], 0), 0, None))
    candidates = candidates[:POOL_LIMIT]

    def signal_bits(signal):
        if signal[0] == "new":
            return bits(new_sim.value(new.instances[new_registers[signal[1]]].pins["Q"]))
        return bits(old_sim.value(signal[1]))

    columns = [signal_bits(signal) for signal, _, _ in candidates]

    # A support is tried first on a sample of the patterns (those on which a changed register's new function
    # differs from its old one, and about 16,000 others), which rejects most supports at a sixteenth of the
    # cost. A support that passes is tried on every pattern.
    rng = np.random.default_rng(1)
    telling = rng.random(target_bits.shape) < 16384 / target_bits.size
    if target["kind"] == "changed":
        telling |= columns[0] != target_bits
    sample = np.flatnonzero(telling)
    sample_target = target_bits[sample]
    sample_columns = [column[sample] for column in columns]
    best = None
    for size in range(1, MAX_SUPPORT + 1):
        positions = range(len(candidates) if size < 5 else min(len(candidates), 24))
        for chosen in itertools.combinations(positions, size):
            if truth_table(sample_target, [sample_columns[position] for position in chosen]) is None:
                continue
            table = truth_table(target_bits, [columns[position] for position in chosen])
            if table is None:
                continue
            steps = map_function(*table, size, MAX_GATES if best is None else len(best[1]) - 1)
            if steps is None:
                continue
            gates = sum(1 for master, _ in steps if master != "wire")
            if best is None or gates < best[2]:
                best = ([candidates[position][0] for position in chosen], steps, gates, table)
                log.append(f"  support {size}: {gates} gates over "
                           + ", ".join(describe(candidates[position][0]) for position in chosen))
            if best and best[2] <= size - 1:
                break
        if best and best[2] <= 1:
            break
        if best and size >= best[2] + 2:
            break
    if best is None:
        raise PatchError(f"{target['register']}: no support of {MAX_SUPPORT} cut nets gives a mapping of "
                         f"{MAX_GATES} spare gates or fewer")
    return best


def describe(signal):
    if signal[0] == "new":
        return f"new register {signal[1]}"
    return ("~" if signal[2] else "") + signal[1]


# DEF PLACES
def read_def_places(path):
    text = Path(path).read_text()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = int(match.group(1)) if match else 1000
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise PatchError(f"{path}: no COMPONENTS section")
    component = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    places = {}
    for found in component.finditer(section.group(1)):
        places[found.group(1).replace("\\", "")] = (int(found.group(3)) / units, int(found.group(4)) / units,
                                                     found.group(2))
    if not places:
        raise PatchError(f"{path}: no placed component")
    return places


def read_upper_nets(path):
    """Nets of a routed DEF with wire or vias above Metal3. Such a net, once its pins change, is routed
    again whole, and the masks of those layers change with it."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise PatchError(f"{path}: no NETS section")
    upper = set()
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(?:Metal4|Metal5|TopMetal)|\b(?:Via3|Via4|TopVia)\w*")
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", item)
        if match and pattern.search(item):
            upper.add(match.group(1).replace("\\", ""))
    return upper


def read_slack(path):
    arrival, required = {}, {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, name, value = line.split(",", 2)
        if value.strip() in ("", "INF", "-INF"):
            continue
        (arrival if kind == "arrival" else required)[name] = float(value)
    return arrival, required


# SPARE ASSIGNMENT
def assign_spares(gates, flops, places, old, slack, log, upper=frozenset(), candidates_per_cell=10):
    """Each patch cell to a free spare of its type, nearest its connections, each connection weighed by the
    estimated slack of the path through it (less slack, more weight)."""
    arrival, required = slack
    spares = {}
    # A spare whose input ties have wire above Metal3 is used only if no other of its type is left.
    for name, (x, y, master) in places.items():
        found = SPARE_NAME.match(name)
        if found and (master in SPARE_TYPES or master == SPARE_FLOP):
            ties = {net for pin, net in old.instances[name].pins.items() if old.instances[name].direction(pin) == "input"}
            spares.setdefault(master, []).append((name, x, y, int(found.group(1)), bool(ties & upper)))
    for master, found in spares.items():
        if any(not spare[4] for spare in found):
            spares[master] = [spare for spare in found if not spare[4]]

    def pins_at(net):
        points = []
        driver = old.drivers.get(net)
        for owner, _ in ([driver] if driver else []) + old.loads.get(net, []):
            if owner != PORT and owner in places:
                points.append(places[owner][:2])
        return points

    def weight(path_slack):
        if path_slack is None:
            return 1.0
        return 1.0 + 4.0 * min(1.0, max(0.0, (2.0 - path_slack) / 2.0))

    cells = [gate["id"] for gate in gates] + [flop["id"] for flop in flops]
    masters = {gate["id"]: gate["master"] for gate in gates}
    masters.update({flop["id"]: SPARE_FLOP for flop in flops})
    fixed_terms = {cell: [] for cell in cells}     # (points, weight) to release cells
    links = []                                      # (cell, cell, weight)
    for item in gates + flops:
        end = item.get("required")
        for signal in item["inputs"]:
            if signal[0] == "net":
                start = arrival.get(signal[1])
                path = None if start is None or end is None else end - start
                fixed_terms[item["id"]].append((pins_at(signal[1]), weight(path)))
            elif signal[0] in ("gate", "new"):
                links.append((item["id"], signal[1], weight(None)))
        for point in item.get("drives", []):
            fixed_terms[item["id"]].append(([point], weight(end - item.get("arrival_hint", 0.0)
                                                       if end is not None else None)))

    def fixed_cost(cell, x, y):
        cost = 0.0
        for points, factor in fixed_terms[cell]:
            if points:
                cost += factor * min(abs(x - px) + abs(y - py) for px, py in points)
        return cost

    # Candidates are ranked by the wires to release cells. A cell with none (a flop between patch gates)
    # is ranked by those of the cells it links to, as if it stood beside them.
    neighbours = {cell: set() for cell in cells}
    for first, second, _ in links:
        if first in neighbours and second in neighbours:
            neighbours[first].add(second)
            neighbours[second].add(first)

    def rank_cost(cell, x, y):
        if fixed_terms[cell]:
            return fixed_cost(cell, x, y)
        return sum(fixed_cost(other, x, y) for other in neighbours[cell])

    options = {}
    for cell in cells:
        ranked = sorted(spares.get(masters[cell], []), key=lambda spare: rank_cost(cell, spare[1], spare[2]))
        if not ranked:
            raise PatchError(f"no spare cell of type {masters[cell]}")
        options[cell] = ranked[:candidates_per_cell]
    best = None
    for choice in itertools.product(*(options[cell] for cell in cells)):
        names = [spare[0] for spare in choice]
        if len(set(names)) < len(names):
            continue
        where = {cell: spare for cell, spare in zip(cells, choice)}
        cost = sum(fixed_cost(cell, spare[1], spare[2]) for cell, spare in where.items())
        for first, second, factor in links:
            if first in where and second in where:
                cost += factor * (abs(where[first][1] - where[second][1]) + abs(where[first][2] - where[second][2]))
        if best is None or cost < best[0]:
            best = (cost, where)
    log.append(f"  weighted wire estimate {best[0]:.1f} um")
    return best[1], spares


# MAIN
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description="Metal-only patch on spare cells, from two netlists.")
    parser.add_argument("new_synthesis", help="synthesis netlist of the changed RTL")
    parser.add_argument("release", help="routed netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--out", required=True, help="folder for the patch")
    parser.add_argument("--slack", help="arrival and required times of the release (kind,name,ns)")
    parser.add_argument("--cut-only", action="store_true",
                        help="stop after the cut, writing cut_nets.txt and plan.json")
    parser.add_argument("--plan", help="plan.json of an earlier cut, in place of the search")
    arguments = parser.parse_args()
    command = " ".join([Path(sys.argv[0]).name] + sys.argv[1:])
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("patch.tcl", "patch.txt", "patched.v") + (() if arguments.plan else ("cut_nets.txt", "plan.json")):
        (out / stale).unlink(missing_ok=True)
    log = []

    try:
        library = load_library()
        new = Netlist(arguments.new_synthesis, library)
        old = Netlist(arguments.release, library)
        new_sim = Simulation(new)
        old_sim = Simulation(old)
        targets, problems, removed = find_targets(new, old, new_sim, old_sim)
        for name in removed:
            log.append(f"Release register {name} is not in the new netlist; it stays and keeps its loads")
        if problems:
            raise PatchError("not a change that spares can make:\n  " + "\n  ".join(problems))
        if not targets:
            raise PatchError("the new netlist computes what the release does")
        new_registers = {target["register"]: target["instance"] for target in targets if target["kind"] == "new"}
        log.append(f"Targets: {len(targets)}")
        for target in targets:
            log.append(f"  {target['kind']:<8} {target['register']}")
        upper = read_upper_nets(arguments.def_file)
        index = signature_index(old, old_sim, upper)
        log.append(f"Release nets with words: {len(index) // 2}; {len(upper)} nets have wire above Metal3")

        # Cut and map each target
        plans = []
        if arguments.plan:
            saved = json.loads(Path(arguments.plan).read_text())
            if saved["targets"] != targets:
                raise PatchError(f"{arguments.plan} was cut for other targets")
            log += saved["log"]
            plans = [(target, [tuple(signal) for signal in support], [(master, tuple(inputs)) for master, inputs in steps],
                      tuple(table)) for target, support, steps, table in saved["plans"]]
        else:
            first_line = len(log)
            # Cut nets with wire above Metal3 are taken only where no other cut serves.
            for target in targets:
                log.append(f"Target {target['register']}")
                try:
                    support, steps, gates, table = patch_target(target, new, old, new_sim, old_sim, index,
                                                                new_registers, log, avoid=upper)
                except PatchError:
                    log.append("  no cut without wire above Metal3; such nets allowed")
                    support, steps, gates, table = patch_target(target, new, old, new_sim, old_sim, index,
                                                                new_registers, log)
                plans.append((target, support, steps, table))
            (out / "plan.json").write_text(json.dumps({"targets": targets, "log": log[first_line:],
                                                       "plans": plans}, indent=1) + "\n")

        cut_nets = sorted({signal[1] for _, support, _, _ in plans for signal in support if signal[0] == "net"})
        target_pins = [f"{target['instance']}/D" for target, _, _, _ in plans if target["kind"] == "changed"]
        (out / "cut_nets.txt").write_text("".join(f"net {net}\n" for net in cut_nets)
                                          + "".join(f"pin {pin}\n" for pin in target_pins))
        if arguments.cut_only:
            print("\n".join(log))
            return 0

        # Patch cells with their connections
        gates, flops, new_nets = [], [], []
        slack = read_slack(arguments.slack) if arguments.slack else ({}, {})
        places = read_def_places(arguments.def_file)
        required_by_target = {}
        for target, _, _, _ in plans:
            if target["kind"] == "changed":
                required_by_target[target["register"]] = slack[1].get(f"{target['instance']}/D")
        default_required = min([value for value in required_by_target.values() if value is not None], default=None)
        for register in new_registers:
            reference = reference_register(new, old, new_registers[register])
            flops.append({"id": f"flop:{register}", "register": register, "reference": reference,
                          "inputs": [], "required": default_required, "drives": []})
        counter = itertools.count(1)
        for target, support, steps, table in plans:
            signals = [signal for signal in support]
            required = required_by_target.get(target["register"], default_required)
            if steps[-1][0] == "wire":
                signals.append(signals[steps[-1][1][0]])
            else:
                for master, inputs in steps:
                    number = next(counter)
                    gate = {"id": f"gate:{number}", "master": master, "net": f"eco_n{number}",
                            "pins": dict(zip(SPARE_TYPES[master][0], (signals[i] for i in inputs))),
                            "inputs": [signals[i] for i in inputs], "required": required, "drives": []}
                    gates.append(gate)
                    new_nets.append(gate["net"])
                    signals.append(("gate", gate["id"]))
            result = signals[-1]
            if target["kind"] == "changed":
                target["result"] = result
                if result[0] == "gate":
                    gate = next(gate for gate in gates if gate["id"] == result[1])
                    gate["drives"].append(places[target["instance"]][:2])
            else:
                flop = next(flop for flop in flops if flop["register"] == target["register"])
                flop["inputs"].append(result)
                flop["d"] = result
        # Flop outputs feed gates: links run both ways for the placement cost
        for gate in gates:
            gate["inputs"] = [("new", f"flop:{signal[1]}") if signal[0] == "new" else signal
                              for signal in gate["inputs"]]

        # Latest arrival at each gate's inputs, for the weight of the wire it drives.
        hints = {}
        for gate in gates:
            arrivals = [slack[0].get(signal[1], 0.0) if signal[0] == "net" else hints.get(signal[1], 0.0)
                        for signal in gate["inputs"]]
            hints[gate["id"]] = max(arrivals, default=0.0)
            gate["arrival_hint"] = hints[gate["id"]]

        where, spares = assign_spares(gates, flops, places, old, slack, log, upper)

        # Spare names and nets
        spare_of = {cell: spare[0] for cell, spare in where.items()}
        net_of = {gate["id"]: gate["net"] for gate in gates}
        # A spare flop's output net takes the register's name in the stage, which checks that it is free.
        for number, flop in enumerate(flops, 1):
            net_of[flop["id"]] = f"eco_q{number}"
            new_nets.append(f"eco_q{number}")

        def net_name(signal):
            if signal[0] == "net":
                if signal[2]:
                    raise PatchError(f"an inverted cut {signal[1]} was left in the mapping")
                return signal[1]
            if signal[0] == "gate":
                return net_of[signal[1]]
            if signal[0] == "new":
                return net_of[signal[1] if signal[1].startswith("flop:") else f"flop:{signal[1]}"]
            raise PatchError(f"signal {signal}")

        pins, rewire = [], []
        for gate in gates:
            for pin, signal in gate["pins"].items():
                pins.append((spare_of[gate["id"]], pin, net_name(signal)))
            pins.append((spare_of[gate["id"]], SPARE_TYPES[gate["master"]][1], gate["net"]))
        for flop in flops:
            pins.append((spare_of[flop["id"]], "D", net_name(flop["d"])))
            pins.append((spare_of[flop["id"]], "Q", net_of[flop["id"]]))
        for target, _, _, _ in plans:
            if target["kind"] == "changed":
                rewire.append((target["instance"], "D", net_name(target["result"])))

        write_patch(out / "patch.tcl", command, new_nets, pins, rewire, flops, spare_of)
        report = write_report(out / "patch.txt", log, plans, gates, flops, where, places, spares, pins, rewire, slack)
        renamed = {net_of[flop["id"]]: flop["register"] for flop in flops}
        patched = apply(Netlist(arguments.release, library), [(cell, pin, renamed.get(net, net)) for cell, pin, net in pins],
                        [(cell, pin, renamed.get(net, net)) for cell, pin, net in rewire], flops, spare_of)
        write_verilog(patched, out / "patched.v", command)
        print("\n".join(report))
    except PatchError as error:
        print("\n".join(log))
        print(f"spare_patch: {error}", file=sys.stderr)
        return 1
    return 0


def reference_register(new, old, instance_name):
    """A release register on the new register's clock and reset nets, in the same unit if there is one."""
    instance = new.instances[instance_name]
    unit = register_name(instance_name).split(".")[0]
    old_registers = registers_of(old)
    best = None
    for other in new.instances.values():
        if other is instance or other.kind != "sequential":
            continue
        if other.pins.get("CLK") != instance.pins.get("CLK") or other.pins.get("RESET_B") != instance.pins.get("RESET_B"):
            continue
        name = register_name(other.name)
        if name not in old_registers:
            continue
        rank = (name.split(".")[0] != unit, name)
        if best is None or rank < best[0]:
            best = (rank, old_registers[name].name)
    if best is None:
        raise PatchError(f"{instance_name}: no release register shares its clock and reset")
    return best[1]


def write_patch(path, command, new_nets, pins, rewire, flops, spare_of):
    lines = [f"# Generated by flow/eco/spare_patch.py: {command}"]
    lines.append("set patch_nets {" + " ".join(tcl_word(net) for net in new_nets) + "}")
    lines.append("set patch_pins {")
    lines += [f"  {{{tcl_word(cell)} {pin} {tcl_word(net)}}}" for cell, pin, net in pins]
    lines.append("}")
    lines.append("set patch_rewire {")
    lines += [f"  {{{tcl_word(cell)} {pin} {tcl_word(net)}}}" for cell, pin, net in rewire]
    lines.append("}")
    lines.append("set patch_flops {")
    lines += [f"  {{{tcl_word(spare_of[flop['id']])} {tcl_word(flop['register'])} {tcl_word(flop['reference'])}}}"
              for flop in flops]
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, log, plans, gates, flops, where, places, spares, pins, rewire, slack):
    lines = ["Spare patch", ""] + log + [""]
    for target, support, steps, table in plans:
        lines.append(f"{target['register']} ({target['kind']}): support " + ", ".join(describe(s) for s in support))
        care, value = table
        minterms = 1 << len(support)
        lines.append("  truth table, support bit 0 first, '-' where no pattern reached: "
                     + "".join("-" if not care >> m & 1 else str(value >> m & 1) for m in range(minterms)))
        for number, (master, inputs) in enumerate(steps):
            lines.append(f"  step {number + 1}: {master}(" + ", ".join(f"s{i}" for i in inputs) + ")"
                         + f" -> s{len(support) + number}")
    lines += ["", "Spares used", ""]
    lines.append(f"  {'cell':<26} {'type':<18} {'group':>5} {'x um':>9} {'y um':>9}")
    used = set()
    for cell, spare in sorted(where.items(), key=lambda item: item[1][0]):
        master = places[spare[0]][2]
        used.add(spare[0])
        lines.append(f"  {spare[0]:<26} {master:<18} {spare[3]:>5} {spare[1]:>9.1f} {spare[2]:>9.1f}")
    lines += ["", "Connections", ""]
    lines += [f"  {cell}/{pin} -> {net}" for cell, pin, net in pins]
    lines += [f"  {cell}/{pin} -> {net} (rewired)" for cell, pin, net in rewire]
    lines += [f"  {flop['register']}: clock and reset as {flop['reference']}" for flop in flops]
    if not slack[0] and not slack[1]:
        lines.append("  no arrival or required times were given, so every connection weighed the same")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


def apply(netlist, pins, rewire, flops, spare_of):
    """The patch on the release netlist, for the equivalence check: spare inputs leave their ties."""
    for cell, pin, net in pins:
        instance = netlist.instances.get(cell)
        if instance is None:
            raise PatchError(f"no spare {cell} in the release netlist")
        instance.pins[pin] = net
    for cell, pin, net in rewire:
        netlist.instances[cell].pins[pin] = net
    for flop in flops:
        instance = netlist.instances[spare_of[flop["id"]]]
        reference = netlist.instances[flop["reference"]]
        for pin in ("CLK", "RESET_B", "SCE"):
            instance.pins[pin] = reference.pins[pin]
    netlist.connect()
    return netlist


if __name__ == "__main__":
    sys.exit(main())
