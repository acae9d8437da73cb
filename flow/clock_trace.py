#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import region_density  # noqa: E402

FREE = "free clock"
MACROS = "macro branch"
RING = "ring_clk"
SCALE = (1.85, 2.40)                # ns, colour scale of the picture, both builds alike


def fail(message):
    sys.exit(f"clock trace: {message}")


# TRACE FILES
def read_table(path):
    if not path.is_file():
        fail(f"no {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        fail(f"{path} is empty")
    return rows


class Trace:
    def __init__(self, folder, name):
        self.name = name
        folder = Path(folder)
        self.sinks = read_table(folder / "sinks.csv")
        self.nodes = {row["instance"]: row for row in read_table(folder / "nodes.csv")}
        self.shapes = read_table(folder / "shapes.csv")
        for sink in self.sinks:
            sink["path"] = self.path(sink)
            sink["group"] = self.group(sink)
        self.groups = {}
        for sink in self.sinks:
            self.groups.setdefault(sink["group"], []).append(sink)
        if FREE not in self.groups or MACROS not in self.groups:
            fail(f"{folder}: no free-clock registers or no macro branch")
        for name, members in self.groups.items():
            if not members:
                fail(f"{folder}: group {name} is empty")

    # Tree cells from the clock port down to the sink
    def path(self, sink):
        chain = []
        parent = sink["parent"]
        while parent in self.nodes:
            if len(chain) > 100:
                fail(f"{sink['pin']}: the tree loops")
            chain.append(self.nodes[parent])
            parent = self.nodes[parent]["parent"]
        sink["root"] = parent
        return chain[::-1]

    def group(self, sink):
        if sink["clock"] != "clk":
            return sink["clock"]
        if sink["kind"] == "macro":
            return MACROS
        for node in reversed(sink["path"]):
            if re.search(r"lgcp", node["cell"]):
                return node["instance"]
        return FREE

    def gate(self, name):
        return self.nodes.get(name)


def late(sink):
    return float(sink["late_ns"])


def summary(members):
    times = [late(s) for s in members]
    return len(times), min(times), sum(times) / len(times), max(times)


def registers(trace):
    return [s for s in trace.sinks if s["clock"] == "clk" and s["kind"] == "register"]


# PATH STAGES
# Arrival at each stage's input, on the edge that reaches the sink as a rise.
def stages(sink):
    edge = "rise"
    rows = []
    for node in reversed(sink["path"]):
        output = float(node[f"output_{edge}_ns"] or "nan")
        if re.search(r"_inv_", node["cell"]):
            edge = "fall" if edge == "rise" else "rise"
        rows.append({"node": node, "input": float(node[f"input_{edge}_ns"] or "nan"), "output": output})
    rows.reverse()
    for index, row in enumerate(rows):
        following = rows[index + 1]["input"] if index + 1 < len(rows) else late(sink)
        row["cell_ns"] = row["output"] - row["input"]
        row["wire_ns"] = following - row["output"]
    return rows


def route_length(sink):
    return sum(float(n["route_um"]) for n in sink["path"]) + float(sink["route_um"])


def net_length(sink):
    return sum(float(n["net_um"]) for n in sink["path"]) + float(sink["net_um"])


def distance(a, b):
    return abs(float(a["x"]) - float(b["x"])) + abs(float(a["y"]) - float(b["y"]))


# FLOORPLAN
class Floorplan:
    def __init__(self, def_path, lefs):
        masters, sites = region_density.read_lef(lefs)
        die, rows, components, blockages, def_regions = region_density.read_def(def_path, masters, sites)
        if not blockages:
            fail(f"{def_path} has no keep-out")
        self.keepout = max(blockages, key=region_density.area)
        macros = region_density.find_macros(components, masters)
        self.origin = die[:2]
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        regions = region_density.plan_regions(die, self.keepout, macros, def_regions, core)
        plan = [r for r in regions if r[0] != "core" and r not in def_regions]
        self.regions = def_regions + plan
        self.free = region_density.Rows(rows, list(macros.values()) + [self.keepout])
        self.cells = [c["box"] for c in components if c["box"] and masters[c["master"]]["class"] != "BLOCK"
                      and not re.search(region_density.LEFT_OUT, c["master"], re.I)]
        self.tiles = {}
        for box in self.cells:
            for key in self.keys(box):
                self.tiles.setdefault(key, []).append(box)
        self.region_density = {}

    def keys(self, box):
        tile = region_density.TILE
        for i in range(int((box[0] - self.origin[0]) // tile), int((box[2] - self.origin[0] - 1e-9) // tile) + 1):
            for j in range(int((box[1] - self.origin[1]) // tile), int((box[3] - self.origin[1] - 1e-9) // tile) + 1):
                yield (i, j)

    def region(self, x, y):
        for name, box in self.regions:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return name, box
        return "other", None

    def density(self, box):
        cells = [c for key in set(self.keys(box)) for c in self.tiles.get(key, [])]
        used = sum(region_density.area(region_density.clip(c, box)) for c in set(cells))
        free = self.free.area(box)
        return used / free if free > 0 else float("nan")

    def where(self, x, y):
        name, box = self.region(x, y)
        if box and name not in self.region_density:
            self.region_density[name] = self.density(box)
        tile = region_density.TILE
        i, j = int((x - self.origin[0]) // tile), int((y - self.origin[1]) // tile)
        corner = (self.origin[0] + i * tile, self.origin[1] + j * tile)
        local = self.density(corner + (corner[0] + tile, corner[1] + tile))
        return name, self.region_density.get(name, float("nan")), local


# TABLES
def group_label(trace, name):
    gate = trace.gate(name)
    if gate is None:
        return name
    return f"{name} ({gate['cell']})"


def group_table(trace, floorplan):
    print(f"Arrival by sink group, {trace.name}, clk and ring_clk, late, slow corner (ns)")
    print(f"{'group':40s} {'sinks':>5s} {'earliest':>8s} {'mean':>7s} {'latest':>7s} {'spread':>7s} "
          f"{'levels':>6s} {'route um':>8s} {'gate at':>17s} {'gate out':>8s} {'to regs':>7s}  gate region")
    order = sorted(trace.groups, key=lambda g: (g in (MACROS, RING), -summary(trace.groups[g])[3]))
    for name in order:
        members = trace.groups[name]
        count, first, mean, last = summary(members)
        levels = sum(len(s["path"]) for s in members) / count
        route = sum(route_length(s) for s in members) / count
        gate = trace.gate(name)
        place = output = reach = region = ""
        if gate is not None:
            place = f"{float(gate['x']):7.1f},{float(gate['y']):7.1f}"
            output = f"{float(gate['output_rise_ns']):8.3f}"
            reach = f"{sum(distance(gate, s) for s in members) / count:7.0f}"
            region = floorplan.where(float(gate["x"]), float(gate["y"]))[0] if floorplan else ""
        print(f"{group_label(trace, name)[:40]:40s} {count:5d} {first:8.3f} {mean:7.3f} {last:7.3f} {last - first:7.3f} "
              f"{levels:6.1f} {route:8.0f} {place:>17s} {output:>8s} {reach:>7s}  {region}")
    count, first, mean, last = summary(registers(trace))
    print(f"{'clk registers':40s} {count:5d} {first:8.3f} {mean:7.3f} {last:7.3f} {last - first:7.3f}")
    print()


def path_report(trace, floorplan, title, sink):
    x, y = float(sink["x"]), float(sink["y"])
    region, region_fill, tile_fill = floorplan.where(x, y)
    print(f"{title}: {sink['pin']} ({sink['cell']}), late {late(sink):.3f} ns, early {float(sink['early_ns']):.3f} ns, "
          f"slew {1000 * float(sink['slew_ns']):.1f} ps, group {sink['group']}")
    print(f"  at {x:.1f}, {y:.1f} in {region} (region {100 * region_fill:.1f}%, 50 um tile {100 * tile_fill:.1f}%); "
          f"{len(sink['path'])} levels, route from {sink['root']} {route_length(sink):.0f} um "
          f"(nets on the path {net_length(sink):.0f} um)")
    print(f"  {'level':>5s} {'instance':36s} {'cell':16s} {'x':>7s} {'y':>7s} {'in ns':>6s} {'cell':>6s} {'wire':>6s} "
          f"{'fanout':>6s} {'net um':>7s} {'reach':>6s}  region, 50 um tile")
    rows = stages(sink)
    loads = [r["node"] for r in rows[1:]] + [sink]
    first = rows[0]["node"]
    print(f"  {0:5d} {sink['root']:36s} {'port':16s} {'':7s} {'':7s} {0:6.3f} {'':6s} {rows[0]['input']:6.3f} "
          f"{int(first['net_fanout']) - 1:6d} {float(first['net_um']):7.0f} {float(first['route_um']):6.0f}")
    for level, (row, load) in enumerate(zip(rows, loads), 1):
        node = row["node"]
        where = floorplan.where(float(node["x"]), float(node["y"]))
        print(f"  {level:5d} {node['instance'][:36]:36s} {node['cell']:16s} {float(node['x']):7.1f} {float(node['y']):7.1f} "
              f"{row['input']:6.3f} {row['cell_ns']:6.3f} {row['wire_ns']:6.3f} {int(load['net_fanout']) - 1:6d} "
              f"{float(load['net_um']):7.0f} {float(load['route_um']):6.0f}  {where[0]}, {100 * where[2]:.0f}%")
    print(f"  {'sink':>5s} {sink['pin'][:36]:36s} {sink['cell']:16s} {x:7.1f} {y:7.1f} {late(sink):6.3f}")
    print()


def comparison(trace, beside):
    print(f"Groups side by side, late arrival at the slow corner (ns): {beside.name} against {trace.name}")
    print(f"{'group':34s} {'sinks':>11s} {'earliest':>15s} {'mean':>15s} {'latest':>15s} {'spread':>15s} {'levels':>11s}")
    for name in sorted(set(trace.groups) | set(beside.groups)):
        cells = []
        for column in range(4):
            values = []
            for side in (beside, trace):
                members = side.groups.get(name)
                values.append(summary(members)[column] if members else None)
            cells.append(values)
        spreads = [summary(side.groups[name])[3] - summary(side.groups[name])[1] if name in side.groups else None
                   for side in (beside, trace)]
        levels = [sum(len(s["path"]) for s in side.groups[name]) / len(side.groups[name]) if name in side.groups
                  else None for side in (beside, trace)]

        def pair(values, form):
            return " ".join(format(v, form) if v is not None else "--".rjust(len(format(0.0, form))) for v in values)
        counts = " ".join(f"{v:5d}" if v is not None else "   --" for v in cells[0])
        print(f"{name[:34]:34s} {counts:>11s} {pair(cells[1], '7.3f'):>15s} {pair(cells[2], '7.3f'):>15s} "
              f"{pair(cells[3], '7.3f'):>15s} {pair(spreads, '7.3f'):>15s} {pair(levels, '5.1f'):>11s}")
    for side in (beside, trace):
        count, first, mean, last = summary(registers(side))
        print(f"{side.name}: clk registers {count}, {first:.3f} to {last:.3f} ns, skew {last - first:.3f} ns")
    print()


# PICTURE
def quoted(text):
    return text.replace("\\", "\\\\").replace("'", "\\'")


def colour(value):
    stops = [(0.0, (49, 54, 149)), (0.35, (116, 173, 209)), (0.55, (254, 224, 144)), (0.75, (244, 109, 67)),
             (1.0, (165, 0, 38))]
    share = min(1.0, max(0.0, (value - SCALE[0]) / (SCALE[1] - SCALE[0])))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return "#%02x%02x%02x" % tuple(round(a + t * (b - a)) for a, b in zip(first, second))
    return "#a50026"


def panel(trace, left, top, size):
    die = next(s for s in trace.shapes if s["kind"] == "die")
    width, height = float(die["x1"]), float(die["y1"])
    scale = size / width

    def point(x, y):
        return left + float(x) * scale, top + (height - float(y)) * scale

    lines = [f"fill none stroke black stroke-width 1 rectangle {left:.1f},{top:.1f} {left + width * scale:.1f},"
             f"{top + height * scale:.1f}"]
    for shape in trace.shapes:
        if shape["kind"] == "die":
            continue
        x0, y1 = point(shape["x0"], shape["y0"])
        x1, y0 = point(shape["x1"], shape["y1"])
        fill = "#d0d0d0" if shape["kind"] == "macro" else "#505050"
        lines.append(f"fill {fill} stroke none rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    for sink in sorted(trace.sinks, key=late):
        if sink["clock"] != "clk" or sink["kind"] != "register":
            continue
        x, y = point(sink["x"], sink["y"])
        lines.append(f"fill {colour(late(sink))} stroke none rectangle {x - 1.2:.1f},{y - 1.2:.1f} {x + 1.2:.1f},{y + 1.2:.1f}")

    # Tree paths to the earliest and latest register
    ordered = sorted(registers(trace), key=late)
    for sink, stroke in ((ordered[0], "#1030c0"), (ordered[-1], "#c00000")):
        points = [point(n["x"], n["y"]) for n in sink["path"]] + [point(sink["x"], sink["y"])]
        lines.append(f"fill none stroke {stroke} stroke-width 2 polyline " +
                     " ".join(f"{x:.1f},{y:.1f}" for x, y in points))
        x, y = points[-1]
        lines.append(f"fill {stroke} stroke white stroke-width 1 circle {x:.1f},{y:.1f} {x + 5:.1f},{y:.1f}")
    for name in trace.groups:
        gate = trace.gate(name)
        if gate is not None:
            x, y = point(gate["x"], gate["y"])
            lines.append(f"fill black stroke white stroke-width 0.5 rectangle {x - 2.5:.1f},{y - 2.5:.1f} "
                         f"{x + 2.5:.1f},{y + 2.5:.1f}")
    count, first, mean, last = summary(ordered)
    lines.append(f"fill black stroke none font-size 15 text {left:.1f},{top - 8:.1f} "
                 f"'{trace.name}: clk registers {first:.3f} to {last:.3f} ns, skew {last - first:.3f} ns'")
    return lines, height * scale


def picture(traces, path, run_note, work):
    size = 620
    gap = 40
    lines = ["font DejaVu-Sans"]
    tallest = 0.0
    for index, trace in enumerate(traces):
        drawn, height = panel(trace, 20 + index * (size + gap), 40, size)
        lines += drawn
        tallest = max(tallest, height)
    bottom = 40 + tallest + 20
    for step in range(56):
        value = SCALE[0] + (SCALE[1] - SCALE[0]) * step / 55
        x = 20 + step * 6
        lines.append(f"fill {colour(value)} stroke none rectangle {x},{bottom:.0f} {x + 6},{bottom + 12:.0f}")
    lines.append(f"fill black stroke none font-size 13 text 20,{bottom + 28:.0f} '{SCALE[0]:.2f} ns'")
    lines.append(f"fill black stroke none font-size 13 text 300,{bottom + 28:.0f} '{SCALE[1]:.2f} ns'")
    lines.append(f"fill black stroke none font-size 13 text 380,{bottom + 12:.0f} "
                 f"'Late clock arrival at the registers, slow corner. Black squares: clock gates.'")
    lines.append(f"fill black stroke none font-size 13 text 380,{bottom + 30:.0f} "
                 f"'Lines: tree path to the earliest (blue) and latest (red) register. {quoted(run_note)}'")
    width = 20 + len(traces) * (size + gap)
    height = bottom + 45
    script = Path(work) / "sinks.mvg"
    script.write_text(f"viewbox 0 0 {width} {height:.0f}\nfill white rectangle 0,0 {width},{height:.0f}\n" +
                      "\n".join(lines) + "\n")
    subprocess.run(["convert", f"mvg:{script}", "-colors", "64", f"PNG8:{path}"], check=True)


def main():
    parser = argparse.ArgumentParser(description="Clock arrival by sink group and the tree paths of the extreme sinks.")
    parser.add_argument("--trace", required=True, help="folder of the trace session's tables")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--beside", help="another build's trace folder, compared group by group")
    parser.add_argument("--beside-name", default="other")
    parser.add_argument("--image", help="PNG of the sinks on the layout")
    parser.add_argument("--note", default="", help="line under the picture")
    args = parser.parse_args()

    trace = Trace(args.trace, args.name)
    floorplan = Floorplan(args.layout, args.lef)
    group_table(trace, floorplan)

    ordered = sorted(registers(trace), key=late)
    path_report(trace, floorplan, "earliest register", ordered[0])
    path_report(trace, floorplan, "latest register", ordered[-1])
    for name, members in sorted(trace.groups.items(), key=lambda g: -summary(g[1])[3]):
        path_report(trace, floorplan, f"latest of {name}", max(members, key=late))

    traces = [trace]
    if args.beside:
        beside = Trace(args.beside, args.beside_name)
        comparison(trace, beside)
        traces = [beside, trace]
    if args.image:
        picture(traces, args.image, args.note, args.trace)
        print(f"picture: {args.image}, {Path(args.image).stat().st_size // 1024} kB")


if __name__ == "__main__":
    main()
