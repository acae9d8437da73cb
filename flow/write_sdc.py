#!/usr/bin/env python3
"""Write a mode's constraints as one SDC file that sources nothing, with the port references of one corner."""

import argparse
import re
import sys
from pathlib import Path

LOCAL_SOURCE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SIGNOFF_SOURCE = re.compile(r"^source (/\S+/sdc\.tcl)\s*$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
VARIABLE = re.compile(r"^set (\w+) (.+?)\s*$")
TREE_BUILT = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*$")


class SdcError(Exception):
    pass


def expand(path, seen=()):
    if path in seen:
        raise SdcError(f"{path} sources itself")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.rstrip().endswith("\\"):
            raise SdcError(f"{path}:{number}: continued lines are not handled")
        match = LOCAL_SOURCE.match(line)
        if match:
            lines.extend(expand(path.parent / match.group(1), seen + (path,)))
        else:
            lines.append((path, number, line))
    return lines


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SdcError(f"{path}: cannot read '{line}'")
        references[words[0]] = words[1]
    return references


def substitute(text, values, where):
    def value(match):
        name = match.group(2)
        if name not in values:
            raise SdcError(f"{where}: ${name} is not set")
        return values[name]
    return re.sub(r"(\{\*\})?\$(\w+)", value, text)


def convert(lines, references, corner):
    values = {}
    output = []
    in_tree_block = False
    for path, number, line in lines:
        where = f"{path}:{number}"
        stripped = line.strip()

        # Port references
        if SIGNOFF_SOURCE.match(line):
            output.append(f"# Port delays count from the clock's arrival at the register nearest its mean "
                          f"arrival at {corner}.")
            continue
        match = REFERENCE.match(line)
        if match:
            name, clock = match.groups()
            if clock not in references:
                raise SdcError(f"{where}: no reference register for {clock}")
            values[name] = f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]"
            continue

        # Propagated clocks
        if TREE_BUILT.match(line):
            in_tree_block = True
            continue
        if in_tree_block:
            if stripped == "}":
                in_tree_block = False
            elif stripped:
                output.append(substitute(stripped, values, where))
            continue

        # Variables
        match = VARIABLE.match(line)
        if match:
            values[match.group(1)] = substitute(match.group(2), values, where)
            continue

        output.append(substitute(line, values, where))

    if in_tree_block:
        raise SdcError("the propagated clock block has no end")
    commands = "\n".join(line for line in output if not line.lstrip().startswith("#"))
    leftovers = ["source", "info", "at_mean_arrival", "clock_tree_built", "{*}"] + [f"${name}" for name in values]
    for word in leftovers:
        if re.search(re.escape(word) + r"\b" if word[-1].isalnum() else re.escape(word), commands):
            raise SdcError(f"'{word}' is left in the written constraints")
    return re.sub(r"\n{3,}", "\n\n", "\n".join(output) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="the mode's constraints")
    parser.add_argument("--references", required=True, help="'CLOCK PIN' lines from a session on the layout")
    parser.add_argument("--corner", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        body = convert(expand(args.sdc), read_references(args.references), args.corner)
    except (OSError, SdcError) as error:
        sys.exit(f"write_sdc: {error}")
    header = (f"# Written by flow/write_sdc.py from {args.sdc} for the routed layout at {args.corner}.\n"
              f"# Clocks are propagated, and every port delay names its reference register.\n\n")
    args.output.write_text(header + body)


if __name__ == "__main__":
    main()
