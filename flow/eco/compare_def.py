#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA = re.compile(r"\b((?:Top)?Via\d)\w*")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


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


def raw_sections(path, names):
    """Text of the named sections of a DEF file, such as PINS or SPECIALNETS."""
    texts = {name: [] for name in names}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if section is None:
                if words and words[0] in texts:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            texts[section].append(line)
    return {name: "".join(lines) for name, lines in texts.items()}


def layer_use(routing):
    """Wire length (database units) on each routing layer, and vias on each cut layer, of one net."""
    use = defaultdict(int)
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        length = wire_length(segment)
        if length:
            use[words[0]] += length
        for cut in VIA.findall(" ".join(words[1:])):
            use[cut] += 1
    return use


def via_table(path):
    """Layers of each via that the DEF defines in its VIAS section."""
    table = {}
    for statement in raw_sections(path, ("VIAS",))["VIAS"].split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and "LAYERS" in words:
            index = words.index("LAYERS")
            table[words[1]] = words[index + 1:index + 4]
    return table


def via_layers(name, table=None):
    """The cut layer of a via and the two metals that it joins."""
    if table and name in table:
        return table[name]
    match = VIA.match(name)
    if not match:
        return []
    cut = match.group(1)
    number = int(cut[-1])
    if cut.startswith("Top"):
        below, above = ("Metal5", "TopMetal1") if number == 1 else ("TopMetal1", "TopMetal2")
    else:
        below, above = f"Metal{number}", f"Metal{number + 1}"
    return [below, cut, above]


def mask_changes(start_routing, final_routing, table=None):
    """Layers on which the wiring of one net differs, with the count of shapes that came or went."""
    start = set(" ".join(segment.split()).rstrip(" ;") for segment in re.split(r"\bNEW\b", start_routing))
    final = set(" ".join(segment.split()).rstrip(" ;") for segment in re.split(r"\bNEW\b", final_routing))
    changes = defaultdict(int)
    for segment in (start ^ final) - {""}:
        words = segment.split()
        layers = {words[0]}
        for word in words[1:]:
            layers.update(via_layers(word, table))
        for layer in layers:
            changes[layer] += 1
    return changes


def connections(nets):
    """(instance, pin) -> net, from the pins of each net."""
    joined = {}
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            joined[(instance, pin)] = name
    return joined


def write_except(path, title, groups):
    lines = [f"# Written by flow/eco/compare_def.py from {title}", "except = ["]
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
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def metal_only(args, start_cells, final_cells, start_nets, final_nets, units):
    """A metal-only change: every cell, filler, port and supply shape as at the start. Lists the nets
    whose wiring changed and the layers of their new wiring."""
    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    kept = [name for name in start_cells if name in final_cells]
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    both = [name for name in start_nets if name in final_nets]
    repinned = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in both if start_nets[name][0] == final_nets[name][0]
                      and start_nets[name][1] != final_nets[name][1])
    start_joined = connections(start_nets)
    final_joined = connections(final_nets)
    rejoined = sorted({instance for key in set(start_joined) | set(final_joined)
                       if start_joined.get(key) != final_joined.get(key) for instance in key[:1]})

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)} (re-oriented included)")
    print(f"nets_rerouted {len(repinned) + len(rerouted)} of the start, {len(repinned)} of them with changed pins")
    print(f"nets_added {len(new_nets)}, nets_removed {len(gone_nets)}")
    print(f"cells with changed connections {len(rejoined)}: {' '.join(rejoined)}")

    totals = defaultdict(int)
    print("nets whose wiring changed:")
    for name in sorted(new_nets + repinned + rerouted + gone_nets):
        kind = "new" if name in new_nets else "removed" if name in gone_nets else "pins" if name in repinned else "route"
        start_length = wire_length(start_nets[name][1]) / units if name in start_nets else 0.0
        final_length = wire_length(final_nets[name][1]) / units if name in final_nets else 0.0
        start_use = layer_use(start_nets[name][1]) if name in start_nets else {}
        use = layer_use(final_nets[name][1]) if name in final_nets else {}
        for layer, amount in use.items():
            totals[layer] += amount
        print(f"  {name:40s} {kind:7s} {start_length:7.1f} um {' '.join(sorted(start_use)) or '-':34s}"
              f" -> {final_length:7.1f} um {' '.join(sorted(use)) or '-'}")
    print("layers of their new wiring: " + ", ".join(
        f"{layer} {amount} vias" if VIA.fullmatch(layer) else f"{layer} {amount / units:.1f} um"
        for layer, amount in sorted(totals.items())))

    # A mask changes wherever a shape of a changed net came or went, old wiring above the new top layer
    # included.
    masks = defaultdict(int)
    for name in new_nets + repinned + rerouted + gone_nets:
        start_routing = start_nets[name][1] if name in start_nets else ""
        final_routing = final_nets[name][1] if name in final_nets else ""
        for layer, count in mask_changes(start_routing, final_routing).items():
            masks[layer] += count
    print("layers whose masks changed (shapes that came or went): " + ", ".join(
        f"{layer} {count}" for layer, count in sorted(masks.items())))

    faults = []
    for label, names in (("added", added), ("removed", removed), ("moved or re-oriented", moved),
                         ("resized", resized)):
        if names:
            faults.append(f"{len(names)} cells {label}, first {names[0]}")
    start_raw = raw_sections(args.start, ("PINS", "SPECIALNETS", "BLOCKAGES"))
    final_raw = raw_sections(args.final, ("PINS", "SPECIALNETS", "BLOCKAGES"))
    for name in start_raw:
        if start_raw[name] != final_raw[name]:
            faults.append(f"the {name} section differs")

    if args.except_out:
        write_except(args.except_out, f"{args.start} and {args.final}", [
            (f"{len(new_nets) + len(repinned) + len(rerouted)} nets whose wiring the patch changed",
             new_nets + repinned + rerouted),
            (f"{len(rejoined)} cells whose connections the patch changed, spare flops among them",
             rejoined)])

    if faults:
        print(f"METAL ONLY FAIL: {'; '.join(faults)}")
        return 1
    print("METAL ONLY PASS: every cell, filler, port, blockage and supply shape is as at the start")
    return 0


# The kit's wiring layers, from the bottom.
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def special_routing(path):
    """Routing of each special net, as the text after + ROUTED."""
    nets = {}
    for statement in raw_sections(path, ("SPECIALNETS",))["SPECIALNETS"].split(";"):
        text = " ".join(statement.split())
        if not text.startswith("- "):
            continue
        head, _, routing = text.partition("+ ROUTED")
        nets[head.split()[1]] = routing
    return nets


def uncommented(path):
    with open(path) as handle:
        return [line for line in handle if not line.startswith("#")]


def grid_change(args, start_cells, final_cells, start_nets, final_nets, units):
    """A rebuilt power grid on a routed layout: every cell, filler, port and pin as at the start, and no
    net with other pins. Lists the signal nets that were routed again, and the layers that changed."""
    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    kept = [name for name in start_cells if name in final_cells]
    moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    new_nets = sorted(name for name in final_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in final_nets)
    both = [name for name in start_nets if name in final_nets]
    repinned = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in both if start_nets[name][0] == final_nets[name][0]
                      and start_nets[name][1] != final_nets[name][1])
    start_vias = via_table(args.start)
    final_vias = via_table(args.final)
    table = {**start_vias, **final_vias}

    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)} (re-oriented included)")
    print(f"nets_rerouted {len(rerouted)}")
    print(f"nets with changed pins {len(repinned)}, nets added {len(new_nets)}, nets removed {len(gone_nets)}")

    # SUPPLY
    masks = defaultdict(int)
    start_special = special_routing(args.start)
    final_special = special_routing(args.final)
    for name in sorted(set(start_special) | set(final_special)):
        start = set(re.split(r"\s*\bNEW\b\s*", start_special.get(name, "").strip())) - {""}
        final = set(re.split(r"\s*\bNEW\b\s*", final_special.get(name, "").strip())) - {""}
        counts = defaultdict(lambda: [0, 0])
        for index, shapes in enumerate((final - start, start - final)):
            for shape in shapes:
                words = shape.split()
                layers = {words[0]}
                for word in words[1:]:
                    layers.update(via_layers(word, table))
                for layer in layers & set(STACK):
                    counts[layer][index] += 1
                    masks[layer] += 1
        print(f"supply net {name}: {len(final)} shapes, {len(final - start)} new, {len(start - final)} gone"
              + "".join(f"; {layer} +{counts[layer][0]} -{counts[layer][1]}"
                        for layer in STACK if layer in counts))

    # SIGNAL NETS
    totals = defaultdict(int)
    print("nets routed again:" + ("" if rerouted else " none"))
    for name in rerouted:
        start_length = wire_length(start_nets[name][1]) / units
        final_length = wire_length(final_nets[name][1]) / units
        start_use = layer_use(start_nets[name][1])
        use = layer_use(final_nets[name][1])
        for layer, amount in use.items():
            totals[layer] += amount
        for layer, count in mask_changes(start_nets[name][1], final_nets[name][1], table).items():
            masks[layer] += count
        print(f"  {name:40s} {start_length:7.1f} um {' '.join(sorted(start_use)) or '-':34s}"
              f" -> {final_length:7.1f} um {' '.join(sorted(use)) or '-'}")
    if rerouted:
        print("layers of their new wiring: " + ", ".join(
            f"{layer} {amount} vias" if VIA.fullmatch(layer) else f"{layer} {amount / units:.1f} um"
            for layer, amount in sorted(totals.items())))
    print("layers whose DEF shapes changed (shapes that came or went): " + (", ".join(
        f"{layer} {masks[layer]}" for layer in STACK if masks[layer]) or "none"))
    print("layers unchanged: " + ", ".join(f'"{layer}"' for layer in STACK if not masks[layer]))

    faults = []
    for label, names in (("added", added), ("removed", removed), ("moved or re-oriented", moved),
                         ("resized", resized), ("with changed pins", repinned), ("new", new_nets),
                         ("gone", gone_nets)):
        if names:
            faults.append(f"{len(names)} {'nets' if label in ('with changed pins', 'new', 'gone') else 'cells'}"
                          f" {label}, first {names[0]}")
    start_raw = raw_sections(args.start, ("PINS", "BLOCKAGES", "REGIONS", "GROUPS"))
    final_raw = raw_sections(args.final, ("PINS", "BLOCKAGES", "REGIONS", "GROUPS"))
    for name in start_raw:
        if start_raw[name] != final_raw[name]:
            faults.append(f"the {name} section differs")

    same = uncommented(args.start) == uncommented(args.final)
    print("DEF " + ("SAME: the files are equal but for comments" if same else "DIFFERS"))
    if args.expect_same and not same:
        faults.append("the DEF files differ")

    if args.except_out:
        write_except(args.except_out, f"{args.start} and {args.final}",
                     [(f"{len(rerouted)} nets that the new grid made the router lay again", rerouted)])

    if faults:
        print(f"GRID ECO FAIL: {'; '.join(faults)}")
        return 1
    print("GRID ECO PASS: every cell, filler, pin, blockage and connection is as at the start")
    return 0


def is_filler(master):
    return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")


def main():
    parser = argparse.ArgumentParser(description="Layout changes between the start and the final DEF of an ECO")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--summary", help="the stage's own summary, printed ahead of the figures")
    parser.add_argument("--except-out", help="file for the names that the frozen check must pass over")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail unless the change is in the wiring alone, and list the nets that it rewired")
    parser.add_argument("--grid", action="store_true",
                        help="fail unless only the supply wiring and the routes of signal nets changed, and list them")
    parser.add_argument("--expect-same", action="store_true",
                        help="with --grid, fail unless the files are equal but for comments")
    args = parser.parse_args()

    start_cells, start_nets, units = sections(args.start)
    final_cells, final_nets, _ = sections(args.final)
    if args.summary:
        print(Path(args.summary).read_text().rstrip())
    if args.metal_only:
        return metal_only(args, start_cells, final_cells, start_nets, final_nets, units)
    if args.grid:
        return grid_change(args, start_cells, final_cells, start_nets, final_nets, units)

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
        write_except(args.except_out, f"{args.start} and {args.final}", groups)
    return 0


if __name__ == "__main__":
    sys.exit(main())
