#!/usr/bin/env python3
"""Toggle rate and duty of every net that a SAIF file gives for one instance."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?")
TIMESCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"saif nets: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path, such as mauke_dct_tb/dut")
    parser.add_argument("--out", required=True, help="TSV of net, transitions per second and duty")
    args = parser.parse_args()
    scope = args.scope.split("/")

    unit = None
    duration = None
    path = []
    block = None
    nets = {}
    unknown = 0
    for line in open(args.saif):
        line = line.strip()
        match = re.match(r"^\(TIMESCALE (\d+) ?(\w+)\)", line)
        if match:
            unit = int(match.group(1)) * TIMESCALE[match.group(2)]
            continue
        match = re.match(r"^\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
            continue
        if line.startswith("(INSTANCE "):
            path.append(line.split()[1])
            block = None
            continue
        if line in ("(NET", "(PORT"):
            block = line[1:]
            continue
        if line == ")":
            if block:
                block = None
            elif path:
                path.pop()
            continue
        if block and path == scope:
            match = ENTRY.match(line)
            if not match:
                fail(f"unreadable entry: {line}")
            name, high, unknown_time, toggles = match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)
            unknown += unknown_time > 0
            nets[name.replace("\\", "")] = (int(toggles or 0), high)

    if unit is None or not duration:
        fail(f"{args.saif} gives no timescale or duration")
    if not nets:
        fail(f"{args.saif} has no net under {args.scope}")
    seconds = duration * unit
    with open(args.out, "w") as table:
        for name, (toggles, high) in sorted(nets.items()):
            table.write(f"{name}\t{toggles / seconds:.6g}\t{high / duration:.6g}\n")
    print(f"saif nets: {len(nets)} nets over {seconds * 1e9:.3f} ns, {unknown} of them unknown for a while")


if __name__ == "__main__":
    main()
