#!/usr/bin/env python3
import argparse
import csv
import difflib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import region_density as density_of  # noqa: E402

NUMBERS = ["fanout", "load_ff", "pin_ff", "wire_ff", "span_um", "input_slew_ns", "output_slew_ns",
           "cell_ns", "wire_ns", "x_um", "y_um", "arrival_ns"]


def fail(message):
    sys.exit(f"path_compare: {message}")


def read_path(path):
    if not Path(path).is_file():
        fail(f"no path table {path}")
    stages, totals = [], {}
    with open(path) as table:
        lines = table.read().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        if line.startswith("# "):
            key, value = line[2:].split("\t")
            totals[key] = value
            continue
        row = dict(zip(header, line.split("\t")))
        if len(row) != len(header):
            fail(f"unparsed line in {path}: {line}")
        for key in NUMBERS:
            row[key] = float(row[key])
        stages.append(row)
    for key in ("slack_ns", "launch_ns", "data_path_ns"):
        if key not in totals:
            fail(f"{path} has no {key}")
        totals[key] = float(totals[key])
    if not stages:
        fail(f"{path} holds no stage")
    return stages, totals


def function_of(cell):
    # sg13g2_a21o_2 is an a21o of size 2
    found = re.match(r"sg13g2_(\w+?)_(\d+)$", cell)
    return (found.group(1), found.group(2)) if found else (cell, "")


def key_of(stage):
    return f"{function_of(stage['cell'])[0]}:{stage['input']}>{stage['output']}"


# DENSITY AT EACH CELL
class Layout:
    def __init__(self, def_path, lefs):
        masters, sites = density_of.read_lef(lefs)
        die, rows, components, blockages, def_regions = density_of.read_def(def_path, masters, sites)
        if not blockages:
            fail(f"{def_path} has no keep-out")
        keepout = max(blockages, key=density_of.area)
        macros = density_of.find_macros(components, masters)
        self.cells = [c["box"] for c in components if c["box"] and masters[c["master"]]["class"] != "BLOCK"
                      and not re.search(density_of.LEFT_OUT, c["master"], re.I)]
        self.rows = density_of.Rows(rows, list(macros.values()) + [keepout])
        self.origin = die[:2]
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        self.regions = [(name, box) for name, box in density_of.plan_regions(die, keepout, macros, def_regions, core)
                        if box[2] > box[0] and box[3] > box[1]]
        self.cache = {}

    def fill(self, box):
        if box not in self.cache:
            inside = [c for c in self.cells if c[0] < box[2] and box[0] < c[2] and c[1] < box[3] and box[1] < c[3]]
            used = sum(density_of.area(density_of.clip(c, box)) for c in inside)
            free = self.rows.area(box)
            self.cache[box] = used / free if free > 0 else float("nan")
        return self.cache[box]

    def at(self, x, y):
        # The smallest region that holds the point, so a quantizer region wins over its band.
        holding = [(density_of.area(box), name, box) for name, box in self.regions
                   if box[0] <= x < box[2] and box[1] <= y < box[3] and name != "core"]
        name, region = ("core", self.regions[-1][1]) if not holding else min(holding)[1:]
        size = density_of.TILE
        i, j = int((x - self.origin[0]) // size), int((y - self.origin[1]) // size)
        tile = (self.origin[0] + i * size, self.origin[1] + j * size,
                self.origin[0] + (i + 1) * size, self.origin[1] + (j + 1) * size)
        return name, self.fill(region), self.fill(tile)


# ALIGNMENT
def align(base, new):
    matcher = difflib.SequenceMatcher(None, [key_of(s) for s in base], [key_of(s) for s in new], autojunk=False)
    pairs = []
    for tag, b0, b1, n0, n1 in matcher.get_opcodes():
        if tag == "equal":
            pairs += list(zip(base[b0:b1], new[n0:n1]))
            continue
        for offset in range(max(b1 - b0, n1 - n0)):
            pairs.append((base[b0 + offset] if b0 + offset < b1 else None,
                          new[n0 + offset] if n0 + offset < n1 else None))
    return pairs


def figure(stage, key, form):
    return format(stage[key], form) if stage else "--"


def main():
    parser = argparse.ArgumentParser(description="One endpoint's worst path in two layouts, stage by stage.")
    parser.add_argument("--base", required=True, help="path table of the first layout")
    parser.add_argument("--new", required=True, help="path table of the second layout")
    parser.add_argument("--base-def", required=True, help="DEF of the first layout")
    parser.add_argument("--new-def", required=True, help="DEF of the second layout")
    parser.add_argument("--base-name", default="base")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    base, base_totals = read_path(args.base)
    new, new_totals = read_path(args.new)
    layouts = {"base": Layout(args.base_def, args.lef), "new": Layout(args.new_def, args.lef)}
    for side, stages in (("base", base), ("new", new)):
        for stage in stages:
            stage["region"], stage["region_density"], stage["tile_density"] = \
                layouts[side].at(stage["x_um"], stage["y_um"])
    pairs = align(base, new)

    # SUMMARY
    print(f"base: {args.base_name}, {args.base}")
    print(f"new:  {args.new_name}, {args.new}")
    print(f"{'':22s} {'base':>10s} {'new':>10s} {'new-base':>10s}")
    for key in ("slack_ns", "launch_ns", "data_path_ns"):
        print(f"{key:22s} {base_totals[key]:10.4f} {new_totals[key]:10.4f} {new_totals[key] - base_totals[key]:+10.4f}")
    for key, label in (("cell_ns", "cell delay ns"), ("wire_ns", "wire delay ns"), ("load_ff", "load fF"),
                       ("wire_ff", "wire cap fF"), ("span_um", "pin span um")):
        one, two = sum(s[key] for s in base), sum(s[key] for s in new)
        print(f"{label:22s} {one:10.3f} {two:10.3f} {two - one:+10.3f}")
    print(f"{'stages':22s} {len(base):10d} {len(new):10d}")
    print()

    # STAGES
    print("Stage figures, base / new. Delay is the stage's cell and wire delay, d the change of their sum.")
    head = (f"{'#':>3s} {'stage':18s} {'size':>5s} {'fo':>5s} {'load fF':>11s} {'wire fF':>11s} "
            f"{'span um':>11s} {'in slew ns':>11s} {'cell ns':>11s} {'wire ns':>11s} {'d ns':>7s}")
    print(head)
    print("-" * len(head))
    groups = {"same size": [0, 0.0, 0.0], "resized": [0, 0.0, 0.0], "one side only": [0, 0.0, 0.0]}
    for number, (one, two) in enumerate(pairs):
        stage = key_of(one or two)
        size = f"{function_of(one['cell'])[1] if one else '-'}/{function_of(two['cell'])[1] if two else '-'}"
        change = ((two["cell_ns"] + two["wire_ns"]) if two else 0.0) - ((one["cell_ns"] + one["wire_ns"]) if one else 0.0)
        group = "one side only" if not (one and two) else ("same size" if one["cell"] == two["cell"] else "resized")
        groups[group][0] += 1
        groups[group][1] += change
        if one and two:
            groups[group][2] += two["cell_ns"] - one["cell_ns"]

        def both(key, form):
            return f"{figure(one, key, form)}/{figure(two, key, form)}"
        print(f"{number:3d} {stage:18s} {size:>5s} {both('fanout', '.0f'):>5s} {both('load_ff', '.1f'):>11s} "
              f"{both('wire_ff', '.1f'):>11s} {both('span_um', '.0f'):>11s} "
              f"{both('input_slew_ns', '.3f'):>11s} {both('cell_ns', '.3f'):>11s} {both('wire_ns', '.3f'):>11s} "
              f"{change:+7.3f}")
    print()
    print(f"{'group':14s} {'stages':>6s} {'delay change ns':>16s} {'of it cell ns':>14s}")
    for name, (count, change, cell) in groups.items():
        print(f"{name:14s} {count:6d} {change:+16.3f} {cell:+14.3f}")
    print()

    # PLACES
    print("Cell places, with the region and its cell density (run R55's regions) and the density of the cell's "
          f"{density_of.TILE:.0f} um tile.")
    head = f"{'#':>3s} {'side':4s} {'instance':42s} {'cell':18s} {'x um':>9s} {'y um':>9s} {'region':22s} {'region':>7s} {'tile':>7s}"
    print(head)
    print("-" * len(head))
    for number, (one, two) in enumerate(pairs):
        for side, stage in (("base", one), ("new", two)):
            if stage:
                print(f"{number:3d} {side:4s} {stage['instance'][:42]:42s} {stage['cell']:18s} {stage['x_um']:9.2f} "
                      f"{stage['y_um']:9.2f} {stage['region']:22s} {100 * stage['region_density']:6.1f}% "
                      f"{100 * stage['tile_density']:6.1f}%")


if __name__ == "__main__":
    main()
