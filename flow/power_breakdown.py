#!/usr/bin/env python3
"""Power breakdown of a sign-off run, by group and unit, from its per-instance power and activity."""
import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
CLOCK_LINE = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)")
MACROBLOCKS = re.compile(r"case workload: (\d+) macroblocks")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    start = text.index(");") + 2
    cells = {}
    for match in INSTANCE.finditer(text, start):
        master, name, body = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"no instance read from {path}")
    return cells


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_instances(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        fail(f"{path} is empty")
    return {plain(r["instance"]): (r["cell"], [float(r[k]) for k in ("internal_w", "switching_w", "leakage_w", "total_w")])
            for r in rows}


def is_register(master):
    return re.match(r"sg13g2_(s?dfr|dll|dlh|sdf)", master) is not None


def is_gate(master):
    return master in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def is_macro(master):
    return master.startswith("RM_")


def is_physical(master):
    return re.match(r"sg13g2_(fill|decap|antenna)", master) is not None or "tap" in master


def unit_of(name):
    parts = name.split(".")
    if name.startswith("spare_"):
        return "spare cells"
    if len(parts) == 1:
        return "top"
    if parts[0] in ("u_frame", "u_field") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def group_power(cells, power):
    # NETS
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # CLOCK NETWORK
    # Buffers, inverters and gates reached from the clock ports through clock pins and buffer inputs.
    clock_cells = set()
    frontier = ["clk", "ring_clk"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if name in clock_cells or is_register(master) or is_macro(master):
                continue
            if pin in ("A", "CLK") and re.match(r"sg13g2_(buf|inv|slgcp|lgcp|mux2)", master):
                if master.startswith("sg13g2_mux2") and pin != "A":
                    continue
                clock_cells.add(name)
                for out_pin, out_net in cells[name][1].items():
                    if out_pin in OUTPUT_PINS:
                        frontier.append(out_net)

    # UNITS OF LOGIC
    # A gate belongs to the unit of the registers and macros that it feeds, by majority.
    unit_cache = {}

    def logic_unit(name, depth=0):
        if name in unit_cache:
            return unit_cache[name]
        master, pins = cells[name]
        if is_register(master) or is_macro(master) or is_gate(master) or depth > 400:
            unit_cache[name] = unit_of(name)
            return unit_cache[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                for load, _ in loads.get(net, []):
                    votes[logic_unit(load, depth + 1)] += 1
        unit_cache[name] = votes.most_common(1)[0][0] if votes else unit_of(name)
        return unit_cache[name]

    sys.setrecursionlimit(20000)
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for name, (master, values) in power.items():
        if name not in cells and not is_physical(master):
            fail(f"instance {name} of the power table is not in the netlist")
        if is_physical(master):
            key = ("physical", "fill, tap, antenna")
        elif is_macro(master):
            key = ("SRAM", name)
        elif name in clock_cells:
            key = ("clock gate", unit_of(name)) if is_gate(master) else ("clock tree", "buffers and inverters")
        elif is_register(master):
            key = ("flops", unit_of(name))
        else:
            key = ("logic", logic_unit(name))
        group = groups[key]
        for i in range(4):
            group[i] += values[i]
        group[4] += 1
    return groups, loads, clock_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="the sign-off run's output folder")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--csv", help="write the group table as CSV too")
    parser.add_argument("--before", help="group table of an earlier run (CSV of --csv), shown side by side")
    args = parser.parse_args()
    root = args.signoff_out.rstrip("/")

    power = read_instances(f"{root}/power/instances.tsv")
    cells = read_netlist(f"{root}/layout/final.v")
    activity = read_activity(f"{root}/activity/activity.tcl")
    clocks = {}
    macroblocks = None
    for line in open(f"{root}/activity/run.log"):
        match = CLOCK_LINE.match(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = MACROBLOCKS.search(line)
        if match:
            macroblocks = int(match.group(1))
    if "clk" not in clocks or macroblocks is None:
        fail("activity/run.log gives no clock count or macroblock count")
    period_ns, cycles = clocks["clk"]
    clock_rate = 2.0 / (period_ns * 1e-9)

    groups, loads, clock_cells = group_power(cells, power)
    total = sum(g[3] for g in groups.values())

    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"Written by flow/power_breakdown.py from sign-off run {root}: {len(power)} instances, {cycles} cycles of clk at {period_ns} ns, {macroblocks} macroblocks.")
    print()

    def table(header, body):
        widths = [max(len(str(x)) for x in col) for col in zip(header, *body)]
        line = "  ".join("=" * w for w in widths)
        print(line)
        print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
        print(line)
        for row in body:
            print("  ".join(str(x).ljust(w) for x, w in zip(row, widths)))
        print(line)
        print()

    order = {"SRAM": 0, "clock tree": 1, "clock gate": 2, "flops": 3, "logic": 4, "physical": 5}
    body = []
    for (kind, unit), g in sorted(groups.items(), key=lambda item: (order[item[0][0]], -item[1][3])):
        body.append([kind, unit, g[4], f"{g[0] * 1e3:.3f}", f"{g[1] * 1e3:.3f}", f"{g[2] * 1e3:.4f}", f"{g[3] * 1e3:.3f}"])
    body.append(["total", "", len(power), f"{sum(g[0] for g in groups.values()) * 1e3:.3f}",
                 f"{sum(g[1] for g in groups.values()) * 1e3:.3f}", f"{sum(g[2] for g in groups.values()) * 1e3:.4f}",
                 f"{total * 1e3:.3f}"])
    print("Groups (mW)")
    print("-----------")
    print()
    table(["group", "unit or instance", "cells", "internal", "switching", "leakage", "total"], body)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            writer.writerows(body)

    if args.before:
        before = {}
        for row in csv.DictReader(open(args.before)):
            if row["group"] != "total":
                before[(row["group"], row["unit"])] = float(row["total_mw"])
        if not before:
            fail(f"no group read from {args.before}")
        after = {key: g[3] * 1e3 for key, g in groups.items()}
        body = []
        for key in sorted(set(before) | set(after), key=lambda k: (order[k[0]], -max(before.get(k, 0.0), after.get(k, 0.0)))):
            old = before.get(key, 0.0)
            new = after.get(key, 0.0)
            if abs(old) < 0.0005 and abs(new) < 0.0005:
                continue
            body.append([key[0], key[1], f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
        old_total = sum(before.values())
        body.append(["total", "", f"{old_total:.3f}", f"{total * 1e3:.3f}", f"{total * 1e3 - old_total:+.3f}"])
        print(f"Side by side with {args.before} (mW)")
        print("-" * len(f"Side by side with {args.before} (mW)"))
        print()
        table(["group", "unit or instance", "before", "after", "change"], body)

    summary = collections.defaultdict(float)
    for (kind, _), g in groups.items():
        summary[kind] += g[3]
    print("Summary (mW): " + ", ".join(f"{kind} {summary[kind] * 1e3:.2f}" for kind in order if kind in summary)
          + f", of which leakage {sum(g[2] for g in groups.values()) * 1e3:.3f}")
    print()

    # SRAM ACCESSES
    # An access is counted in a cycle where the port's enable and its read or write enable are both high;
    # the activity gives each pin's share of high time, so the smaller share of the two is taken.
    print("SRAM accesses per macroblock")
    print("----------------------------")
    print()
    body = []
    per_mb = cycles / macroblocks
    for name, (master, pins) in sorted(cells.items()):
        if not is_macro(master):
            continue
        for port in ("A", "B"):
            duty = {}
            for pin in ("MEN", "REN", "WEN"):
                key = f"{name}.{port}_{pin}"
                if key in activity:
                    duty[pin] = activity[key][1]
            if "MEN" not in duty:
                continue
            reads = min(duty["MEN"], duty.get("REN", 0.0)) * per_mb
            writes = min(duty["MEN"], duty.get("WEN", 0.0)) * per_mb
            if reads < 0.5 and writes < 0.5:
                continue
            body.append([name.replace(".u_macro", ""), port, master.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""),
                         f"{reads:.1f}", f"{writes:.1f}", f"{power[name][1][3] * 1e3:.3f}"])
    table(["instance", "port", "macro", "reads", "writes", "macro mW"], body)

    # CLOCK GATES
    print("Clock gates and the flops behind them")
    print("-------------------------------------")
    print()
    behind = {}
    for name in clock_cells:
        master, pins = cells[name]
        if not is_gate(master):
            continue
        count = 0
        flop_power = 0.0
        seen = set()
        stack = [pins["GCLK"]]
        while stack:
            net = stack.pop()
            for load, pin in loads.get(net, []):
                if load in seen:
                    continue
                seen.add(load)
                load_master = cells[load][0]
                if is_register(load_master):
                    count += 1
                    flop_power += power[load][1][3]
                elif load in clock_cells and not is_gate(load_master):
                    stack.extend(n for p, n in cells[load][1].items() if p in OUTPUT_PINS)
        gclk = activity.get(f"{name}.GCLK", activity.get(pins["GCLK"]))
        clk = activity.get(f"{name}.CLK", activity.get(pins["CLK"]))
        if gclk is None or clk is None or clk[0] == 0:
            fail(f"no clock activity for gate {name}")
        behind[name] = (count, flop_power, gclk[0] / clk[0])
    flops = [(n, m) for n, (m, _) in cells.items() if is_register(m)]
    gated = sum(c for c, _, _ in behind.values())
    body = [[name, count, f"{share:.3f}", f"{flop_power * 1e3:.3f}"]
            for name, (count, flop_power, share) in sorted(behind.items(), key=lambda item: -item[1][0])]
    table(["gate", "flops", "open share", "flop mW"], body)
    print(f"Flops behind a clock gate: {gated} of {len(flops)} ({100.0 * gated / len(flops):.1f}%).")
    print()


if __name__ == "__main__":
    main()
