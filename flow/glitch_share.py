#!/usr/bin/env python3
"""Glitch share of the workload's power: a delay-annotated run against a zero-delay one, by group and unit."""
import argparse
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import fail, group_power, read_instances, read_netlist, unit_of  # noqa: E402

ORDER = {"SRAM": 0, "clock tree": 1, "clock gate": 2, "flops": 3, "logic": 4, "physical": 5}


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


def share(zero, delay):
    return f"{100.0 * (delay - zero) / zero:+.1f}%" if zero > 0 else "--"


def compare(title, zero, delay, label):
    keys = sorted(set(zero) | set(delay), key=lambda k: (label(k), -zero.get(k, 0.0)))
    body = []
    for key in keys:
        before = zero.get(key, 0.0) * 1e3
        after = delay.get(key, 0.0) * 1e3
        if abs(before) < 0.0005 and abs(after) < 0.0005:
            continue
        body.append([*key, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}", share(before, after)])
    print(title)
    print("-" * len(title))
    print()
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--zero", required=True, help="per-instance power of the zero-delay run (TSV)")
    parser.add_argument("--delay", required=True, help="per-instance power of the delay-annotated run (TSV)")
    parser.add_argument("--signoff", help="sign-off's per-instance power at the workload (TSV), for the figure in mW")
    parser.add_argument("--title", default="Glitch power")
    parser.add_argument("--csv", help="write the group and unit table as CSV too")
    parser.add_argument("--before", help="group and unit table (CSV of --csv) of an earlier run, to compare with")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    zero_power = read_instances(args.zero)
    delay_power = read_instances(args.delay)
    if set(zero_power) != set(delay_power):
        fail(f"{args.zero} and {args.delay} hold different instances")
    zero_groups = group_power(cells, zero_power)[0]
    delay_groups = group_power(cells, delay_power)[0]

    print(args.title)
    print("=" * len(args.title))
    print()

    # BY GROUP AND UNIT
    zero = {key: g[3] for key, g in zero_groups.items()}
    delay = {key: g[3] for key, g in delay_groups.items()}
    header = ["group", "unit or instance", "zero-delay", "with delays", "difference", "share"]
    body = compare("By group and unit (mW)", zero, delay, lambda k: ORDER[k[0]])
    table(header, body)
    group_rows = body
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "unit", "zero_delay_mw", "delay_mw", "difference_mw", "share"])
            writer.writerows(body)

    # BY GROUP
    by_kind = [collections.defaultdict(float), collections.defaultdict(float)]
    for side, groups in enumerate((zero_groups, delay_groups)):
        for (kind, _), g in groups.items():
            by_kind[side][(kind,)] += g[3]
    body = compare("By group (mW)", *by_kind, lambda k: ORDER[k[0]])
    table(["group", "zero-delay", "with delays", "difference", "share"], body)

    # BY UNIT
    # Units are the top level's instances. The clock tree has no unit.
    by_unit = [collections.defaultdict(float), collections.defaultdict(float)]
    for side, groups in enumerate((zero_groups, delay_groups)):
        for (kind, unit), g in groups.items():
            if kind in ("clock tree", "physical"):
                unit = kind
            elif kind == "SRAM":
                unit = unit_of(unit).split(".")[0]
            else:
                unit = unit.split(".")[0]
            by_unit[side][(unit,)] += g[3]
    body = compare("By unit (mW)", *by_unit, lambda k: 0)
    table(["unit", "zero-delay", "with delays", "difference", "share"], body)

    # TOTAL
    zero_total = sum(zero.values()) * 1e3
    delay_total = sum(delay.values()) * 1e3
    if zero_total <= 0:
        fail("the zero-delay run has no power")
    fraction = (delay_total - zero_total) / zero_total
    print(f"Total: zero-delay {zero_total:.3f} mW, with delays {delay_total:.3f} mW, "
          f"glitch share {100.0 * fraction:+.2f}%.")
    if args.signoff:
        signoff_total = sum(values[3] for _, values in read_instances(args.signoff).values()) * 1e3
        print(f"Against sign-off's {signoff_total:.2f} mW at the workload, the same share is {fraction * signoff_total:+.2f} mW "
              f"({signoff_total * (1 + fraction):.2f} mW).")
    print()

    # AGAINST AN EARLIER RUN
    if args.before:
        before = {}
        for row in csv.DictReader(open(args.before)):
            before[(row["group"], row["unit"])] = (float(row["zero_delay_mw"]), float(row["delay_mw"]))
        if not before:
            fail(f"no group read from {args.before}")
        after = {tuple(row[:2]): (float(row[2]), float(row[3])) for row in group_rows}
        keys = sorted(set(before) | set(after), key=lambda k: (ORDER[k[0]], -after.get(k, before.get(k))[1]))
        rows = []
        for key in keys:
            old_zero, old_delay = before.get(key, (0.0, 0.0))
            new_zero, new_delay = after.get(key, (0.0, 0.0))
            rows.append([*key, f"{old_zero:.3f}", f"{new_zero:.3f}", f"{old_delay:.3f}", f"{new_delay:.3f}",
                         f"{new_delay - old_delay:+.3f}", share(old_zero, old_delay), share(new_zero, new_delay)])
        old_zero = sum(v[0] for v in before.values())
        old_delay = sum(v[1] for v in before.values())
        rows.append(["total", "", f"{old_zero:.3f}", f"{zero_total:.3f}", f"{old_delay:.3f}", f"{delay_total:.3f}",
                     f"{delay_total - old_delay:+.3f}", share(old_zero, old_delay), share(zero_total, delay_total)])
        title = f"Against {args.before} (mW)"
        print(title)
        print("-" * len(title))
        print()
        table(["group", "unit or instance", "zero-delay before", "zero-delay now", "with delays before",
               "with delays now", "change with delays", "share before", "share now"], rows)


if __name__ == "__main__":
    main()
