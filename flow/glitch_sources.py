#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (MACRO_OUTPUT, OUTPUT_PINS, group_power, is_gate, is_macro, is_physical,  # noqa: E402
                             is_register, read_instances, read_netlist, unit_of)

# Cones that are split by the operands reaching each gate. A gate that both operands reach belongs to
# the adder or multiplier, one that a single operand reaches to that operand's select logic, and one
# that an aside group reaches without the second operand to a side path of its own (the DC level).
SPLITS = [
    {"pattern": re.compile(r"\.sum_q$"),
     "first": lambda own, group: group == own,
     "second": lambda own, group: re.search(r"\.product\d+_q$", group),
     "aside": None,
     "parts": {"both": "adder", "first": "sum side (start select)", "second": "product side (term select, negation)",
               "neither": "index decode"},
     "sides": {"first": "sum", "second": "product"}},
    {"pattern": re.compile(r"\.u_quant\.product_4$"),
     "first": lambda own, group: group.endswith(".magnitude_3"),
     "second": lambda own, group: group.endswith(".u_rc.a_q"),
     "aside": lambda own, group: group.endswith(".dc_precision_3"),
     "parts": {"both": "multiplier", "first": "magnitude side", "second": "weight side (rc_q select by lane_3)",
               "aside": "DC level", "neither": "lane and DC control"},
     "sides": {"first": "magnitude", "second": "weight", "aside": "dc"}},
]
UNLOADED = "ports, ties and spare cells"

KINDS = [
    (r"\.u_(row|col)\.sum_q$", "transform accumulators (sum_q)"),
    (r"\.u_(row|col)\.product\d+_q$", "transform product banks (product*_q)"),
    (r"\.u_(row|col)\.", "transform input and output registers"),
    (r"\.u_quant\.product_4$", "quantizer weight product (product_4)"),
    (r"\.u_quant\.", "quantizer, other stages"),
    (r"\.u_count\.", "bit counters"),
]


def part_of_net(split, structure, groups):
    has_first = any(split["first"](structure, g) for g in groups)
    has_second = any(split["second"](structure, g) for g in groups)
    if has_first and has_second:
        return "both"
    if split["aside"] and any(split["aside"](structure, g) for g in groups) and not has_second:
        return "aside"
    return "first" if has_first else "second" if has_second else "neither"


def fail(message):
    print(f"glitch sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_nets(path, window):
    toggles = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            fail(f"{path}: unreadable line {line.strip()!r}")
        toggles[fields[0]] = float(fields[1]) * window
    if not toggles:
        fail(f"{path} is empty")
    return toggles


def register_vector(name):
    # sum_q[3][5]$_DFF_P_ is bit 5 of lane vector sum_q[3]
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def structure_of(vector):
    return re.sub(r"\[\d+\]", "", vector)


def table(header, body):
    widths = [max(len(str(x)) for x in col) for col in zip(header, *body)]
    line = "  ".join("=" * w for w in widths)
    print(line)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    print(line)
    for row in body:
        print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    print(line)
    print()


def heading(title):
    print(title)
    print("-" * len(title))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--zero-nets", required=True, help="net, transitions per second and duty of the zero-delay run")
    parser.add_argument("--delay-nets", required=True, help="the same for the delay-annotated run")
    parser.add_argument("--zero-power", required=True, help="per-instance power of the zero-delay run")
    parser.add_argument("--delay-power", required=True, help="per-instance power of the delay-annotated run")
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--title", default="Glitch sources")
    parser.add_argument("--top", type=int, default=30, help="structures listed")
    parser.add_argument("--nets-out", help="TSV of the extra toggles of every net")
    parser.add_argument("--csv", help="structure table as CSV")
    parser.add_argument("--operands-out", help="TSV of the operand pins of every split cone, for timing")
    args = parser.parse_args()
    window = args.cycles * args.period_ps * 1e-12

    cells = read_netlist(args.netlist)
    zero_power = read_instances(args.zero_power)
    delay_power = read_instances(args.delay_power)
    if set(zero_power) != set(delay_power):
        fail(f"{args.zero_power} and {args.delay_power} hold different instances")
    zero_toggles = read_nets(args.zero_nets, window)
    delay_toggles = read_nets(args.delay_nets, window)
    _, loads, clock_cells = group_power(cells, zero_power)

    # DRIVERS
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = name

    def is_source(name):
        master = cells[name][0]
        return is_register(master) or is_macro(master) or is_gate(master)

    def source_group(name):
        return name if is_macro(cells[name][0]) else structure_of(register_vector(name))

    # REGISTER VECTOR OF EVERY GATE
    # A gate belongs to the register vector that it feeds, by majority over its loads, as the power
    # breakdown assigns gates to units.
    vector_cache = {}

    def vector_of(name, depth=0):
        if name in vector_cache:
            return vector_cache[name]
        master, pins = cells[name]
        if is_source(name) or depth > 400:
            vector_cache[name] = name if is_macro(master) or is_gate(master) else register_vector(name)
            return vector_cache[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                for load, _ in loads.get(net, []):
                    votes[vector_of(load, depth + 1)] += 1
        vector_cache[name] = votes.most_common(1)[0][0] if votes else UNLOADED
        return vector_cache[name]

    # SOURCES AND DEPTH OF EVERY NET
    # The register groups and ports that reach a net through logic, and its logic depth in cells.
    reach_cache = {}

    def reach(net):
        if net in reach_cache:
            return reach_cache[net]
        driver = drivers.get(net)
        if driver is None:
            reach_cache[net] = (frozenset(["port " + net.split("[")[0]]), 0)
        elif is_source(driver):
            reach_cache[net] = (frozenset([source_group(driver)]), 0)
        else:
            groups = set()
            depth = 0
            for pin, input_net in cells[driver][1].items():
                if pin in OUTPUT_PINS:
                    continue
                input_groups, input_depth = reach(input_net)
                groups |= input_groups
                depth = max(depth, input_depth)
            reach_cache[net] = (frozenset(groups), depth + 1)
        return reach_cache[net]

    sys.setrecursionlimit(50000)

    # POWER AND TOGGLES BY CELL
    missing = set()

    def toggles_of(net):
        if net not in zero_toggles or net not in delay_toggles:
            missing.add(net)
            return 0.0, 0.0
        return zero_toggles[net], delay_toggles[net]

    rows = []
    for name, (master, values) in zero_power.items():
        if is_physical(master) or is_macro(master) or name in clock_cells or is_gate(master):
            continue
        if name not in cells:
            fail(f"instance {name} of the power table is not in the netlist")
        pins = cells[name][1]
        extra_w = delay_power[name][1][3] - values[3]
        if is_register(master):
            vector = register_vector(name)
            kind = "flops"
            net = pins.get("D")
        else:
            vector = vector_of(name)
            kind = "logic"
            outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
            net = outputs[0] if outputs else None
        before, after = toggles_of(net) if net else (0.0, 0.0)
        rows.append((name, kind, vector, structure_of(vector), net, before, after, values[3], delay_power[name][1][3],
                     extra_w))
    if missing:
        fail(f"{len(missing)} nets have no toggles in one of the runs, such as {sorted(missing)[0]}")
    total_extra = sum(r[9] for r in rows)
    zero_total = sum(values[3] for _, values in zero_power.values())

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"The delay-annotated run draws {total_extra * 1e3:+.3f} mW more in logic and flops than the zero-delay run "
          f"({zero_total * 1e3:.3f} mW in all), over {args.cycles} cycles of {args.period_ps:g} ps.")
    print("Toggles are counts over the window, of a gate's output net and of a flop's D net.")
    print("A gate goes with the register that it feeds, by majority over its loads.")
    print()

    # BY UNIT
    # A unit's toggles are those of its gates' outputs, so that a flop's D net is counted once.
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        unit = units[structure if structure == UNLOADED else unit_of(structure)]
        unit[0] += 1
        if kind == "logic":
            unit[1] += before
            unit[2] += after
            unit[3] += extra_w
        else:
            unit[4] += extra_w
    heading("By unit")
    body = []
    ranked_units = sorted(units.items(), key=lambda item: -(item[1][3] + item[1][4]))
    for unit, (count, before, after, logic_w, flop_w) in ranked_units:
        if abs(logic_w + flop_w) < 5e-6:
            continue
        body.append([unit, count, f"{before:,.0f}", f"{after:,.0f}", f"{after - before:+,.0f}", f"{logic_w * 1e3:+.3f}",
                     f"{flop_w * 1e3:+.3f}", f"{(logic_w + flop_w) * 1e3:+.3f}"])
    table(["unit", "cells", "toggles zero-delay", "with delays", "extra toggles", "logic mW", "flops mW", "extra mW"],
          body)

    # BY KIND OF STRUCTURE
    kinds = collections.defaultdict(lambda: [0.0, 0.0])
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        label = next((label for pattern, label in KINDS if re.search(pattern, structure)), "others")
        kinds[label][0 if kind == "logic" else 1] += extra_w
    heading("By kind of structure, both paths")
    body = [[label, f"{logic_w * 1e3:+.3f}", f"{flop_w * 1e3:+.3f}", f"{(logic_w + flop_w) * 1e3:+.3f}",
             f"{100.0 * (logic_w + flop_w) / total_extra:.1f}%"]
            for label, (logic_w, flop_w) in sorted(kinds.items(), key=lambda item: -sum(item[1]))]
    table(["kind", "logic mW", "flops mW", "extra mW", "share"], body)

    # BY STRUCTURE
    structures = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        entry = structures[structure]
        if kind == "logic":
            entry[0] += 1
            entry[2] += before
            entry[3] += after
            entry[6] += extra_w
        else:
            entry[1] += 1
            entry[4] += before
            entry[5] += after
            entry[7] += extra_w
    ranked = sorted(structures.items(), key=lambda item: -(item[1][6] + item[1][7]))
    heading(f"By structure, the {args.top} largest")
    body = []
    csv_rows = []
    running = 0.0
    for structure, (gates, flops, before, after, d_before, d_after, logic_w, flop_w) in ranked:
        extra = logic_w + flop_w
        running += extra
        csv_rows.append([structure, gates, flops, f"{before:.0f}", f"{after:.0f}", f"{d_before:.0f}", f"{d_after:.0f}",
                         f"{logic_w * 1e3:.4f}", f"{flop_w * 1e3:.4f}", f"{extra * 1e3:.4f}"])
        if len(body) < args.top:
            ratio = f"{d_after / d_before:.2f}" if d_before else "--"
            body.append([structure, gates, flops, f"{before:,.0f}", f"{after - before:+,.0f}", ratio,
                         f"{logic_w * 1e3:+.3f}", f"{flop_w * 1e3:+.3f}", f"{extra * 1e3:+.3f}",
                         f"{100.0 * running / total_extra:.1f}%"])
    table(["structure", "gates", "flops", "gate toggles", "extra", "D ratio", "logic mW", "flops mW", "extra mW",
           "cumulative"], body)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["structure", "gates", "flops", "gate_toggles_zero", "gate_toggles_delay", "d_toggles_zero",
                             "d_toggles_delay", "logic_extra_mw", "flops_extra_mw", "extra_mw"])
            writer.writerows(csv_rows)

    # CONE PARTS
    # Every gate of a split cone is placed by the operand registers that reach it: both (the adder or
    # multiplier), one of them alone (that operand's select logic) or neither (decode and control).
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, []])
    part_of = {}
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        if kind != "logic":
            continue
        for split in SPLITS:
            if not split["pattern"].search(structure):
                continue
            groups, depth = reach(net)
            part = part_of_net(split, structure, groups)
            part_of[name] = (part, split)
            entry = parts[(structure, split["parts"][part])]
            entry[0] += 1
            entry[1] += before
            entry[2] += after
            entry[3] += extra_w
            entry[4].append(depth)
    heading("Parts of the lane and weight multiplier cones")
    body = []
    ranked_parts = sorted(parts.items(), key=lambda item: (item[0][0], -item[1][3]))
    for (structure, label), (count, before, after, extra_w, depths) in ranked_parts:
        body.append([structure, label, count, f"{before:,.0f}", f"{after:,.0f}", f"{after / max(before, 1):.2f}",
                     f"{statistics.mean(depths):.1f}", max(depths), f"{extra_w * 1e3:+.3f}"])
    table(["cone", "part", "gates", "toggles zero-delay", "with delays", "ratio", "mean depth", "max depth",
           "extra mW"], body)

    # LANES
    lanes = collections.defaultdict(float)
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        match = re.search(r"\[(\d+)\]$", vector)
        if structure.endswith(".sum_q") and match:
            lanes[(structure, int(match.group(1)))] += extra_w
    accumulators = sorted({s for s, _ in lanes})
    if accumulators:
        heading("Accumulator lanes, extra mW of gates and flops")
        body = [[lane] + [f"{lanes.get((s, lane), 0.0) * 1e3:+.3f}" for s in accumulators]
                for lane in sorted({lane for _, lane in lanes})]
        table(["lane"] + accumulators, body)

    # D TOGGLES BY BIT
    # Toggles per cycle on the D nets of the accumulators, averaged over the eight lanes.
    by_bit = collections.defaultdict(lambda: [[], []])
    for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in rows:
        match = re.search(r"\[(\d+)\]\$", name)
        if kind == "flops" and structure.endswith(".sum_q") and match:
            by_bit[(structure, int(match.group(1)))][0].append(before / args.cycles)
            by_bit[(structure, int(match.group(1)))][1].append(after / args.cycles)
    accumulators = sorted({s for s, _ in by_bit})
    if accumulators:
        heading("Accumulator D toggles per cycle by bit, mean of the lanes")
        bits = max(b for _, b in by_bit) + 1
        body = []
        for bit in range(bits):
            row = [bit]
            for structure in accumulators:
                zero, delay = by_bit.get((structure, bit), [[], []])
                row.append(f"{statistics.mean(zero):.2f} / {statistics.mean(delay):.2f}" if zero else "--")
            body.append(row)
        table(["bit"] + [f"{s} (zero / delays)" for s in accumulators], body)

    # OPERAND PINS
    # Inputs of the adder or multiplier gates driven from outside that part, marked with the operand
    # that reaches them, for the timing script.
    if args.operands_out:
        count = 0
        with open(args.operands_out, "w") as handle:
            handle.write("structure\tvector\tside\tpin\tdriver\n")
            for name, (part, split) in sorted(part_of.items()):
                if part != "both":
                    continue
                vector = vector_of(name)
                structure = structure_of(vector)
                for pin, net in cells[name][1].items():
                    if pin in OUTPUT_PINS:
                        continue
                    driver = drivers.get(net)
                    if driver is not None and part_of.get(driver, ("",))[0] == "both":
                        continue
                    side = split["sides"].get(part_of_net(split, structure, reach(net)[0]), "control")
                    handle.write(f"{structure}\t{vector}\t{side}\t{name}/{pin}\t{driver or net}\n")
                    count += 1
        if count == 0:
            fail("no operand pin found in the split cones")

    # NETS
    if args.nets_out:
        with open(args.nets_out, "w") as handle:
            handle.write("net\tdriver\tcell\tstructure\ttoggles_zero\ttoggles_delay\textra\n")
            for name, kind, vector, structure, net, before, after, zero_w, delay_w, extra_w in sorted(
                    rows, key=lambda r: -(r[6] - r[5])):
                if net and kind == "logic":
                    handle.write(f"{net}\t{name}\t{cells[name][0]}\t{structure}\t"
                                 f"{before:.0f}\t{after:.0f}\t{after - before:+.0f}\n")


if __name__ == "__main__":
    main()
