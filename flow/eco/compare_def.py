#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def sections(path):
    """Components and nets of a DEF file: name -> (master, x, y, orient) and name -> (pins, routing)."""
    components = {}
    nets = {}
    units = 1000
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                fields = text.split()
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
                location = placed.groups() if placed else (None, None, None)
                components[fields[1]] = (fields[2],) + location
            else:
                head, _, routing = text.partition("+ ROUTED")
                name = head.split()[1]
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                nets[name] = (pins, routing)
    return components, nets, units


def wire_length(routing):
    """Manhattan length of the routed segments of one net, in database units."""
    total = 0
    for segment in re.split(r"\bNEW\b", routing):
        previous = None
        for x, y in POINT.findall(segment):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def is_filler(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")


def main():
    parser = argparse.ArgumentParser(description="Layout changes between the start and the final DEF of an ECO")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--summary", help="the stage's own summary, printed ahead of the figures")
    parser.add_argument("--except-out", help="file for the names that the frozen check must pass over")
    args = parser.parse_args()

    start_cells, start_nets, units = sections(args.start)
    final_cells, final_nets, _ = sections(args.final)

    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    kept = [name for name in start_cells if name in final_cells]
    moved = [name for name in kept if start_cells[name][1:] != final_cells[name][1:]]
    resized = [name for name in kept if start_cells[name][0] != final_cells[name][0]]
    fillers_added = [name for name in added if is_filler(final_cells[name][0])]
    fillers_removed = [name for name in removed if is_filler(start_cells[name][0])]

    new_nets = [name for name in final_nets if name not in start_nets]
    gone_nets = [name for name in start_nets if name not in final_nets]
    both = [name for name in start_nets if name in final_nets]
    repinned = [name for name in both if start_nets[name][0] != final_nets[name][0]]
    rerouted = [name for name in both if start_nets[name][0] == final_nets[name][0]
                and start_nets[name][1] != final_nets[name][1]]

    start_length = sum(wire_length(routing) for _, routing in start_nets.values()) / units
    final_length = sum(wire_length(routing) for _, routing in final_nets.values()) / units

    if args.summary:
        print(Path(args.summary).read_text().rstrip())
    print(f"cells added {len(added) - len(fillers_added)} and fillers added {len(fillers_added)}")
    print(f"cells removed {len(removed) - len(fillers_removed)} and fillers removed {len(fillers_removed)}")
    print(f"cells moved {len(moved)}, resized {len(resized)}")
    print(f"nets added {len(new_nets)}, removed {len(gone_nets)}, with changed pins {len(repinned)}")
    print(f"nets rerouted with the same pins {len(rerouted)}")
    for name in sorted(rerouted)[:20]:
        print(f"  rerouted {name}")
    for name in sorted(moved)[:20]:
        print(f"  moved {name}")
    print(f"wire length {start_length:.0f} um before, {final_length:.0f} um after ({final_length - start_length:+.0f} um)")

    # The frozen check's exceptions as a TOML entry, with names as the check prints them: removed cells
    # and nets, the nets of the start layout whose pins changed, and new objects outside the patterns
    # eco_* and spare_*. Fillers are left to the check's own rules.
    if args.except_out:
        swept = [name for name in removed if name not in fillers_removed] + gone_nets
        unnamed = [name for name in new_nets + added
                   if not name.startswith(("eco_", "spare_")) and name not in fillers_added]
        groups = [("new cells and nets of the patch and of its repair, and the spare cells", ["eco_*", "spare_*"]),
                  (f"{len(swept)} gates and nets that the patch left without a load", swept),
                  (f"{len(repinned)} nets of the start layout whose pins the patch changed", repinned),
                  ("new nets that carry the names of new registers", unnamed)]
        lines = [f"# Written by flow/eco/compare_def.py from {args.start} and {args.final}", "except = ["]
        for comment, names in groups:
            if not names:
                continue
            lines.append(f"    # {comment}")
            quoted = [f'"{name}"' for name in sorted({name.replace(chr(92), "") for name in names})]
            row = "   "
            for item in quoted:
                if len(row) + len(item) + 2 > 110:
                    lines.append(row)
                    row = "   "
                row += f" {item},"
            lines.append(row)
        lines.append("]")
        with open(args.except_out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
