#!/usr/bin/env python3
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"


class TieError(Exception):
    pass


def instance_pattern(instance):
    if re.fullmatch(r"[A-Za-z_]\w*", instance):
        name = re.escape(instance) + r"\b"
    else:
        name = re.escape("\\" + instance) + r"\s"
    return re.compile(r"^\s*([A-Za-z_]\w*)\s+" + name + r"\s*\((.*?)\);", re.S | re.M)


def tie(text, instance, pin, value, cell):
    statements = list(instance_pattern(instance).finditer(text))
    if len(statements) != 1:
        raise TieError(f"{len(statements)} instances named {instance}")
    statement = statements[0]
    if cell and statement.group(1) != cell:
        raise TieError(f"{instance} is a {statement.group(1)}, not a {cell}")

    connections = list(re.finditer(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", statement.group(2)))
    if len(connections) != 1:
        raise TieError(f"{instance} has {len(connections)} connections of pin {pin}")
    net = connections[0].group(1).strip()
    start = statement.start(2) + connections[0].start(1)
    end = statement.start(2) + connections[0].end(1)
    return text[:start] + f"1'b{value}" + text[end:], statement.group(1), net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instance")
    parser.add_argument("--pin", default="GATE")
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--cell", default=GATE_CELL, help="master that the instance must have; empty for any")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        text, cell, net = tie(open(args.netlist).read(), args.instance, args.pin, args.value, args.cell)
    except (OSError, TieError) as error:
        print(f"tie_gate: {error}")
        return 1
    open(args.output, "w").write(text)
    print(f"{args.instance} ({cell}): {args.pin} moved from {net} to 1'b{args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
