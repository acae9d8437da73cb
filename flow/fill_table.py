#!/usr/bin/env python3
"""Worst slack, clock tree and power of the layout without and with its metal fill."""
import argparse
import re
import sys

SLACK = re.compile(r"^worst (setup|hold)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) ns, sign-off")
TREE = re.compile(r"^(\S+)\s+(registers|macros)\s+(\S+)\s+(\d+) sinks, late arrival (-?[0-9.]+) to (-?[0-9.]+) ns, "
                  r"mean (-?[0-9.]+), skew ([0-9.]+); midway mean (-?[0-9.]+), skew ([0-9.]+) ns$")
SLEW = re.compile(r"^  worst slew ([0-9.]+) ps at (\S+)$")
POWER = re.compile(r"^power \S+ total ([0-9.]+) mW, internal ([0-9.]+) mW, switching ([0-9.]+) mW, "
                   r"leakage ([0-9.]+) mW$")
SIDES = ("without", "with")


def fail(message):
    print(f"fill table: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def slacks(path):
    found = {}
    for line in read_lines(path):
        match = SLACK.match(line)
        if not match:
            fail(f"cannot read the line '{line}' of {path}")
        check, mode, corner, slack = match.groups()
        found[mode, corner, check] = float(slack)
    return found


# Skew and mean of the late arrivals, midway skew and worst slew of each clock's sink group.
def clock_tree(path):
    found = {}
    key = None
    for line in read_lines(path):
        if match := TREE.match(line):
            clock, group, corner = match.group(1, 2, 3)
            key = clock, group, corner
            found[key] = {"mean": float(match.group(7)), "skew": float(match.group(8)),
                          "midway": float(match.group(10))}
        elif match := SLEW.match(line):
            if key is None or "slew" in found[key]:
                fail(f"a slew without its group in {path}: '{line}'")
            found[key]["slew"] = float(match.group(1))
    for key, figures in found.items():
        if "slew" not in figures:
            fail(f"no slew for {' '.join(key)} in {path}")
    return found


def power(path):
    lines = [match for line in read_lines(path) if (match := POWER.match(line))]
    if len(lines) != 1:
        fail(f"{path} gives {len(lines)} power totals")
    return [float(value) for value in lines[0].groups()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="folder with the records without and with fill")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    slack = {side: slacks(f"{args.record}/{side}/slacks.txt") for side in SIDES}
    print("Worst slack (ns)")
    print(f"{'mode':<6} {'corner':<16} {'setup':>8} {'with fill':>9} {'change':>7}"
          f" {'hold':>8} {'with fill':>9} {'change':>7}")
    for corner in args.corners:
        for mode in args.modes:
            row = f"{mode:<6} {corner:<16}"
            for check in ("setup", "hold"):
                key = mode, corner, check
                if any(key not in slack[side] for side in SIDES):
                    fail(f"no {check} slack of {mode} at {corner}")
                without, with_fill = (slack[side][key] for side in SIDES)
                row += f" {without:8.4f} {with_fill:9.4f} {with_fill - without:+7.4f}"
            print(row)

    tree = {side: clock_tree(f"{args.record}/{side}/clock_tree.txt") for side in SIDES}
    if not tree["without"] or set(tree["without"]) != set(tree["with"]):
        fail("the clock trees without and with fill have different groups")
    print()
    print("Clock sinks (func): late skew, midway skew and mean arrival in ns, worst slew in ps")
    print(f"{'clock':<8} {'sinks':<9} {'corner':<16} {'skew':>6} {'with fill':>9} {'midway':>6} {'with fill':>9}"
          f" {'mean':>6} {'with fill':>9} {'slew':>6} {'with fill':>9}")
    for corner in args.corners:
        for key in sorted(key for key in tree["without"] if key[2] == corner):
            without, with_fill = (tree[side][key] for side in SIDES)
            print(f"{key[0]:<8} {key[1]:<9} {corner:<16} {without['skew']:6.3f} {with_fill['skew']:9.3f}"
                  f" {without['midway']:6.3f} {with_fill['midway']:9.3f} {without['mean']:6.3f} {with_fill['mean']:9.3f}"
                  f" {without['slew']:6.1f} {with_fill['slew']:9.1f}")

    print()
    print("Power at the workload (mW)")
    print(f"{'':<12} {'total':>8} {'internal':>9} {'switching':>9} {'leakage':>8}")
    totals = {}
    for side in SIDES:
        values = totals[side] = power(f"{args.record}/power_{side}.log")
        print(f"{side + ' fill':<12} {values[0]:8.3f} {values[1]:9.3f} {values[2]:9.3f} {values[3]:8.4f}")
    change = totals["with"][0] - totals["without"][0]
    print(f"{'change':<12} {change:+8.3f} ({100 * change / totals['without'][0]:+.2f}%)")


if __name__ == "__main__":
    main()
