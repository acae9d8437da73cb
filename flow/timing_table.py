#!/usr/bin/env python3
"""Compare the worst slacks of the written constraints with the original ones and with sign-off's."""

import argparse
import json
import sys
from pathlib import Path

# Sign-off prints six decimals, and so do the sessions here.
READ_BACK_NS = 0.002


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in ("setup", "hold"):
            raise ValueError(f"{path}: cannot read '{line}'")
        slacks[words[0]] = float(words[1])
    if set(slacks) != {"setup", "hold"}:
        raise ValueError(f"{path}: setup or hold is missing")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, type=Path, help="folder of the sessions' slack files")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    problems = []
    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        for mode in args.modes:
            for corner in args.corners:
                sessions = {kind: read_slacks(args.work / f"{mode}_{corner}.{kind}.slacks")
                            for kind in ("original", "written", "readback")}
                for check in ("setup", "hold"):
                    signed = figures[f"{check}_slack_{mode}_{corner}_ns"]
                    original, written, readback = (sessions[kind][check] for kind in ("original", "written", "readback"))
                    rows.append((mode, corner, check, signed, original, written, readback))
                    where = f"{mode} {corner} {check}"
                    if written != original:
                        problems.append(f"{where}: the written constraints give {written:.6f} ns on the layout, "
                                        f"the original ones {original:.6f} ns")
                    for label, value in (("the layout", original), ("the read-back", readback)):
                        if abs(value - signed) > READ_BACK_NS:
                            problems.append(f"{where}: {label} gives {value:.6f} ns, sign-off {signed:.6f} ns")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"timing_table: {error}")

    lines = [f"{'mode':6} {'corner':16} {'check':5} {'sign-off':>10} {'layout':>10} {'written':>10} {'read-back':>10}"]
    for mode, corner, check, *values in rows:
        lines.append(f"{mode:6} {corner:16} {check:5} " + " ".join(f"{value:10.6f}" for value in values))
    lines.append("")
    lines.append("Worst slack in ns. layout: the mode's own constraints on the routed database; written: the "
                 "written SDC on it; read-back: the written SDC with the netlist, Liberty and SPEF alone.")
    print("\n".join(lines))
    if problems:
        print("\n".join(f"error: {problem}" for problem in problems))
        print(f"TIMING FAIL: {len(problems)} differences")
        return 1
    args.output.write_text("\n".join(lines) + "\n")
    print(f"TIMING PASS: {len(rows)} slacks, written equal to original, read-back within {READ_BACK_NS * 1e3:g} ps "
          "of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
