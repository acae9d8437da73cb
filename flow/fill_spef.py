#!/usr/bin/env python3
"""Write one SPEF per corner from the extraction with fill, and compare its capacitance with sign-off's."""
import argparse
import json
import re
import sys

UNIT = re.compile(r"^\*C_UNIT (\S+) (PF|FF)\s*$")
SCALE = {"PF": 1.0, "FF": 1e-3}
FILL_PREFIX = "FILL_"


def fail(message):
    print(f"fill spef: {message}", file=sys.stderr)
    sys.exit(1)


def unit_line(path):
    with open(path) as spef:
        for number, line in enumerate(spef):
            if UNIT.match(line):
                return line
            if number > 50:
                break
    fail(f"{path} has no *C_UNIT line in its header")


# Wire and coupling capacitance of the signal nets, in pF. Fill nets are left out.
def capacitance(path):
    unit = None
    fill = set()
    nets = 0
    total = 0.0
    coupling = 0.0
    section = None
    net_is_fill = False
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                unit = float(UNIT.match(line).group(1)) * SCALE[UNIT.match(line).group(2)]
            elif section == "*NAME_MAP" and words[0].startswith("*") and words[0][1:].isdigit():
                if words[1].startswith(FILL_PREFIX):
                    fill.add(words[0])
            elif words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"cannot read {path}: {line.strip()}")
                net_is_fill = words[1] in fill or words[1].startswith(FILL_PREFIX)
                if not net_is_fill:
                    nets += 1
                    total += float(words[2])
                section = "*D_NET"
            elif words[0] in ("*NAME_MAP", "*CONN", "*CAP", "*RES", "*END", "*PORTS"):
                section = words[0]
            elif section == "*CAP" and not net_is_fill and len(words) == 4:
                coupling += float(words[3])
    if unit is None or not nets:
        fail(f"{path} holds no nets or no capacitance unit")
    return nets, total * unit, coupling * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="SPEF of the extraction with fill, in sign-off's raw units")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the corner SPEFs")
    args = parser.parse_args()

    # Sign-off's corner SPEFs differ from its raw one by the capacitance unit alone.
    raw_unit = unit_line(args.raw)
    if raw_unit.split()[1:] != ["1", "PF"]:
        fail(f"{args.raw} is in {raw_unit.strip()}, not 1 PF")
    for corner in args.corners:
        corner_unit = unit_line(f"{args.signoff}/parasitics/{corner}.spef")
        with open(args.raw) as raw, open(f"{args.out}/{corner}.spef", "w") as out:
            for line in raw:
                out.write(corner_unit if line == raw_unit else line)

    try:
        figures = json.load(open(f"{args.signoff}/report.json"))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read sign-off's figures: {error}")
    print(f"{'corner':<17} {'nets':>6} {'sign-off pF':>12} {'with fill pF':>12} {'added pF':>9} {'added':>7}"
          f" {'coupling pF':>12} {'with fill':>10}")
    added_everywhere = True
    for corner in args.corners:
        nets, total, coupling = capacitance(f"{args.signoff}/parasitics/{corner}.spef")
        fill_nets, fill_total, fill_coupling = capacitance(f"{args.out}/{corner}.spef")
        figure = figures.get(f"wire_capacitance_{corner}_pf")
        if figure is None or abs(figure - total) > 1e-6 * figure:
            fail(f"sign-off's SPEF of {corner} sums to {total:.4f} pF, and its report gives {figure}")
        if fill_nets != nets:
            fail(f"the extraction with fill has {fill_nets} signal nets at {corner}, sign-off's {nets}")
        added = fill_total - total
        print(f"{corner:<17} {nets:6d} {total:12.2f} {fill_total:12.2f} {added:+9.2f} {100 * added / total:+6.2f}%"
              f" {coupling:12.2f} {fill_coupling:10.2f}")
        added_everywhere &= added > 1e-4 * total
    if not added_everywhere:
        fail("the fill adds no capacitance to the signal nets")


if __name__ == "__main__":
    main()
