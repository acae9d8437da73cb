#!/usr/bin/env python3
"""Copy of an SDF file with a pulse limit on the paths of every cell, as a percentage of each path's delay."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*\(CELL\s*$")
ABSOLUTE = re.compile(r"^(\s*)\(ABSOLUTE\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--percent", type=float, required=True,
                        help="pulses shorter than this share of a path's delay are rejected (0 passes all)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not 0.0 <= args.percent <= 100.0:
        print(f"sdf pulse limit: {args.percent} is not a percentage", file=sys.stderr)
        return 1

    # The limit must follow the delays, since annotating a path's delay sets its limits anew.
    limit = f"(PATHPULSEPERCENT ({args.percent:g}) ({args.percent:g}))"
    cells = 0
    limited = 0
    depth = None
    indent = ""
    with open(args.sdf) as source, open(args.out, "w") as out:
        for line in source:
            out.write(line)
            if CELL.match(line):
                cells += 1
                continue
            match = ABSOLUTE.match(line)
            if match:
                depth = 0
                indent = match.group(1)
                has_paths = False
            if depth is None:
                continue
            has_paths = has_paths or "(IOPATH" in line
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                if has_paths:
                    out.write(f"{indent}{limit}\n")
                    limited += 1
                depth = None
    if limited == 0:
        print(f"sdf pulse limit: no cell paths found in {args.sdf}", file=sys.stderr)
        return 1
    print(f"sdf pulse limit: {limited} of {cells} cells limited to {args.percent:g}% of each path's delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
