#!/usr/bin/env python3
"""Poppy's SDF annotation summary against the SDF, with the known shortfalls counted from the SDF itself."""
import argparse
import re
import sys

NUMBER = r"(\d+)"
FIELDS = {
    "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
    "iopath": r"IOPATH (\d+) \((\d+) applied\)",
    "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "empty": r"empty selected delval components (\d+)",
    "clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "errors": r"parse errors (\d+)",
    "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, (\d+) path rows at default\)",
    "shells": r"macro shells: (\d+)/(\d+) matched \(IOPATH (\d+) applied, TIMINGCHECK (\d+), INTERCONNECT loads (\d+)\)",
}
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ")
PORT_WIRE = re.compile(r"^\s*\(INTERCONNECT \S+ ([^\s.]+) ((?:\([^()]*\)\s*)+)\)")
VALUE = re.compile(r"-?\d+\.\d+")
PORT_WIRE_LIMIT_NS = 0.01


def read_sdf(path):
    macros = 0
    macro_checks = 0
    empty = 0
    port_wires = []
    in_macro = False
    for line in open(path):
        if "(CELLTYPE " in line:
            in_macro = '"RM_' in line
            macros += in_macro
        elif CHECK.match(line):
            macro_checks += in_macro
        elif "INTERCONNECT" in line:
            match = PORT_WIRE.match(line)
            if match:
                port_wires.append(max(abs(float(v)) for v in VALUE.findall(match.group(2)) or ["0"]))
        empty += line.count("()")
    return macros, macro_checks, empty, port_wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of the delay-annotated run")
    parser.add_argument("--sdf", required=True)
    args = parser.parse_args()

    text = open(args.log).read()
    lines = [line for line in text.splitlines() if line.startswith("[sdf] ")]
    if len(lines) != 1:
        print(f"sdf annotation: {len(lines)} summary lines in {args.log}, expected one")
        return 1
    summary = lines[0]
    found = {}
    for name, pattern in FIELDS.items():
        match = re.search(pattern, summary)
        if not match:
            print(f"sdf annotation: the summary has no '{name}' field")
            return 1
        found[name] = [int(x) for x in match.groups()]
    macros, macro_checks, empty, port_wires = read_sdf(args.sdf)

    cells, cell_total, not_found, mismatched = found["cells"]
    iopaths, iopaths_applied = found["iopath"]
    wires, wires_applied, unresolved = found["interconnect"]
    checks, checks_applied = found["checks"]
    full, annotatable, partial, unannotated, at_default = found["coverage"]
    shells, shell_total, shell_iopaths, shell_checks, shell_loads = found["shells"]
    print(f"sdf annotation: cells {cells} of {cell_total}, IOPATH {iopaths_applied} of {iopaths}, "
          f"INTERCONNECT {wires_applied} of {wires}, TIMINGCHECK {checks_applied} of {checks}")
    print(f"sdf annotation: {full} of {annotatable} instances fully annotated, {partial} partly "
          f"(SRAM shells {shells} of {shell_total}, {shell_iopaths} IOPATH, {shell_checks} checks, {shell_loads} loads)")

    # KNOWN SHORTFALLS
    # The SRAM models keep only the checks that the shells take, the flops' reset arc has no rising
    # delay, and the simulator may leave the wires onto output ports. Such a wire delays only the port
    # itself, which no cell of the block reads, so it may be left up to 10 ps, under any cell's delay.
    problems = []
    expected = {
        "cells not found": (not_found, 0),
        "CELLTYPE mismatches": (mismatched, 0),
        "cells matched": (cells, cell_total),
        "IOPATH applied": (iopaths_applied, iopaths),
        "unresolved INTERCONNECT": (unresolved, 0),
        "negative delays clamped": (found["clamped"][0], 0),
        "skipped constructs": (found["skipped"][0], 0),
        "parse errors": (found["errors"][0], 0),
        "instances not annotated": (unannotated, 0),
        "path rows at default": (at_default, 0),
        "SRAM shells matched": (shells, macros),
        "SRAM shells in all": (shell_total, macros),
        "partly annotated instances": (partial, macros),
        "timing checks not applied": (checks - checks_applied, macro_checks - shell_checks),
        "empty selected values": (found["empty"][0], empty),
    }
    for name, (value, limit) in expected.items():
        if value != limit:
            problems.append(f"{name}: {value}, expected {limit}")
    left = wires - wires_applied
    if left > len(port_wires) or (left and max(port_wires) > PORT_WIRE_LIMIT_NS):
        problems.append(f"INTERCONNECT not applied: {left}, of which at most {len(port_wires)} may be output port "
                        f"wires of {PORT_WIRE_LIMIT_NS} ns or less (largest {max(port_wires, default=0):.4f} ns)")
    print(f"sdf annotation: known shortfalls: {checks - checks_applied} SRAM timing checks, {found['empty'][0]} "
          f"empty reset rise values, {left} output port wires (largest {max(port_wires, default=0) * 1000:.1f} ps)")

    warnings = re.findall(r"poppy: warning: \S+: (\d+) entries were not applied", text)
    if [int(w) for w in warnings] not in ([], [checks - checks_applied]):
        problems.append(f"warnings of entries not applied: {warnings}")
    for problem in problems:
        print(f"sdf annotation: {problem}")
    if problems:
        print("SDF ANNOTATION FAIL")
        return 1
    print("SDF ANNOTATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
