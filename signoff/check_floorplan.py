#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = (53.0, 1.0)           # percent, tolerance, while the outline follows the netlist
FROZEN_DIE = (1970.40, 1515.78)     # um, fixed at the first RTL freeze with 53.05% utilization
FROZEN_UTILIZATION = 60.0           # percent at most in the frozen outline, the placement density
ASPECT = (1.3, 0.01)
KEEPOUT_SHARE = (8.0, 0.5)          # percent of the die
KEEPOUT_SIDE = math.sqrt(KEEPOUT_SHARE[0] / 100 * FROZEN_DIE[0] * FROZEN_DIE[1])
COMPACT_AREA = 2540000.0            # um2 at most, the compact derivative's die
# The compact outline is set by its area rather than by utilization, and the netlist fills it to
# about 66%, so only a ceiling is held.
COMPACT_UTILIZATION = 70.0
KEEPOUT_CENTRE = (1 / 3, 0.40)      # of the width from the west, of the height from the south
CENTRE_TOLERANCE = 1.0              # um
SQUARE_TOLERANCE = 0.5              # um
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CHIP_LAYERS = ("TopMetal2", "TopVia2")
SUPPLY_PADS = {"north": 3, "south": 2}
CHAINS = 8
CORE_CHAINS = 7
FACING_DEPTH = 20.0                 # um in front of a macro's pin edge that must stay clear
EDGE_TOLERANCE = 1.0                # um between a pin and its die edge
PAD_LENGTH = 10.0

EDGES = [
    (r"pp_", "west"),
    (r"lvl_", "east"),
    (r"ring_|scan_|test_mode$|bist_|clk$|rst_n$", "north"),
]

# Which way each macro's pins face.
FACING = [
    (r"u_frame\W+(.*\W)?u_mb0\W", "south"),
    (r"u_frame\W+(.*\W)?u_mb1\W", "north"),
    (r"u_field\W+(.*\W)?u_mb1\W", "south"),
    (r"u_field\W+(.*\W)?u_mb0\W", "north"),
    (r"u_frame\W+(.*\W)?u_tr\W", "south"),
    (r"u_field\W+(.*\W)?u_tr\W", "north"),
    (r"u_frame\W+(.*\W)?u_lv0\W", "south"),
    (r"u_frame\W+(.*\W)?u_lv1\W", "north"),
    (r"u_field\W+(.*\W)?u_lv1\W", "south"),
    (r"u_field\W+(.*\W)?u_lv0\W", "north"),
    (r"u_frame\W+(.*\W)?u_rc\W", "south"),
    (r"u_field\W+(.*\W)?u_rc\W", "north"),
]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(paths):
    masters = {}
    chip_vias = set()
    row_height = None
    for path in paths:
        text = Path(path).read_text()
        site = re.search(r"^SITE\s+CoreSite.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            row_height = float(site.group(1))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                boxes = [tuple(float(v) for v in r.split())
                         for r in re.findall(r"RECT\s+([-\d.\s]+);", pin_body)]
                pins[pin] = {"direction": direction.group(1) if direction else "INPUT",
                             "use": use.group(1) if use else "SIGNAL", "boxes": boxes}
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0, 0),
                             "class": kind.group(1) if kind else "CORE", "pins": pins}
        for via, body in re.findall(r"^VIA\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            if any(layer in body for layer in CHIP_LAYERS):
                chip_vias.add(via)
    return masters, chip_vias, row_height


def read_spacings(paths):
    # Spacing rows of each routing layer, as (least width, largest spacing at any run length), from its
    # SPACING statement or its table
    spacings = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            rows = re.findall(r"^\s*WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)\s*;?\s*$", body, re.M)
            if plain:
                spacings[name] = [(0.0, float(plain.group(1)))]
            elif rows:
                spacings[name] = [(float(width), max(float(v) for v in values.split())) for width, values in rows]
    return spacings


def spacing_for(rows, box):
    width = min(box[2] - box[0], box[3] - box[1])
    return max(spacing for least, spacing in rows if least <= width + 1e-9)


# DEF
def section(text, name):
    found = re.search(r"^" + name + r"\b.*?;(.*?)^END " + name, text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [s.strip() for s in re.split(r";\s*(?=-|\Z)", body) if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                                        text, re.M):
        rows.append((float(x) / dbu, float(y) / dbu, (float(x) + int(count) * float(step)) / dbu))

    components = {}
    for s in statements(section(text, "COMPONENTS")):
        found = re.match(r"-\s+(\S+)\s+(\S+)", s)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", s)
        components[unescape(found.group(1))] = {
            "master": found.group(2),
            "place": (float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)) if place else None}

    pins = {}
    directions = {}
    for s in statements(section(text, "PINS")):
        name = unescape(re.match(r"-\s+(\S+)", s).group(1))
        direction = re.search(r"DIRECTION\s+(\w+)", s)
        directions[name] = direction.group(1) if direction else "INPUT"
        ports = [(layer, float(x) / dbu, float(y) / dbu) for layer, x, y in re.findall(
            r"LAYER\s+(\S+)\s+\([^)]*\)\s*\([^)]*\).*?(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", s, re.S)]
        pins.setdefault(name, []).extend(ports)

    blockages = []
    for s in statements(section(text, "BLOCKAGES")):
        box = [float(v) / dbu for v in re.search(
            r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s).groups()]
        layer = re.search(r"LAYER\s+(\S+)", s)
        blockages.append({"layer": layer.group(1) if layer else None, "soft": "SOFT" in s,
                          "placement": s.split()[1] == "PLACEMENT", "box": box})

    special_shapes = []
    for s in statements(section(text, "SPECIALNETS")):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*\s]+\)\s*)+)", s):
            coords = re.findall(r"\(\s*(-?[\d*]+)\s+(-?[\d*]+)(?:\s+-?\d+)?\s*\)", points)
            half = float(width) / dbu / 2
            previous = None
            for x, y in coords:
                point = (float(x) / dbu if x != "*" else previous[0], float(y) / dbu if y != "*" else previous[1])
                # Special wires end flush with their end points, as OpenROAD writes them.
                if previous is not None and previous[1] == point[1]:
                    special_shapes.append((layer, (min(previous[0], point[0]), point[1] - half,
                                                   max(previous[0], point[0]), point[1] + half)))
                elif previous is not None:
                    special_shapes.append((layer, (point[0] - half, min(previous[1], point[1]),
                                                   point[0] + half, max(previous[1], point[1]))))
                previous = point

    nets = {}
    for s in statements(section(text, "NETS")):
        name = unescape(re.match(r"-\s+(\S+)", s).group(1))
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", s.split("+")[0])]

    return {"text": text, "die": die, "rows": rows, "components": components, "pins": pins, "directions": directions,
            "blockages": blockages, "special_shapes": special_shapes, "nets": nets}


# Boxes that only abut are clear. Sums of DEF coordinates in microns carry rounding error, so the
# test allows half a database unit.
ABUT = 0.0005


def overlaps(a, b):
    return a[0] < b[2] - ABUT and b[0] < a[2] - ABUT and a[1] < b[3] - ABUT and b[1] < a[3] - ABUT


def placed_box(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master):
    # The side of the master's outline that its signal pins lie on.
    width, height = master["size"]
    boxes = [b for p in master["pins"].values() if p["use"] == "SIGNAL" for b in p["boxes"]]
    xs = [b[0] for b in boxes] + [b[2] for b in boxes]
    ys = [b[1] for b in boxes] + [b[3] for b in boxes]
    if max(ys) < height / 4:
        return "south"
    if min(ys) > 3 * height / 4:
        return "north"
    return "west" if max(xs) < width / 4 else "east"


def oriented_side(side, orient):
    flips = {"N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
             "FS": {"south": "north", "north": "south"}, "FN": {"west": "east", "east": "west"}}
    return flips.get(orient, {}).get(side, side)


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:14s} {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


def keepout_of(layout):
    hard = [b for b in layout["blockages"] if b["placement"] and not b["soft"]]
    return max(hard, key=lambda b: (b["box"][2] - b["box"][0]) * (b["box"][3] - b["box"][1]))["box"] if hard else None


def check_utilization(report, floorplan, masters, row_height, outline):
    keepout = keepout_of(floorplan)
    core = (min(r[0] for r in floorplan["rows"]), min(r[1] for r in floorplan["rows"]),
            max(r[2] for r in floorplan["rows"]), max(r[1] for r in floorplan["rows"]) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) if keepout else 0.0
    cells = macros = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif not re.search(r"fill|decap|tap", component["master"]):
            cells += area
    percent = 100 * (cells + macros) / (core_area - keepout_area)
    figures = (f"{percent:.2f}% (cells {cells:,.0f} um2, macros {macros:,.0f} um2, "
               f"core less keep-out {core_area - keepout_area:,.0f} um2)")
    if outline == "compact":
        report.check("utilization", percent <= COMPACT_UTILIZATION,
                     f"{figures}, in the compact outline, at most {COMPACT_UTILIZATION:.0f}%")
        return
    die = floorplan["die"]
    frozen = all(abs(size - target) < 0.01 for size, target in zip((die[2] - die[0], die[3] - die[1]), FROZEN_DIE))
    if frozen:
        # The outline was sized for 53% at the first RTL freeze and is frozen since, so a later netlist
        # fills it to its own share, which must leave the placer its density.
        report.check("utilization", percent <= FROZEN_UTILIZATION,
                     f"{figures}, in the frozen outline, at most {FROZEN_UTILIZATION:.0f}%")
    else:
        report.check("utilization", abs(percent - UTILIZATION[0]) <= UTILIZATION[1], figures)


def check_outline(report, layout, outline):
    x0, y0, x1, y1 = layout["die"]
    aspect = (x1 - x0) / (y1 - y0)
    report.check("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1], f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}")
    if outline == "compact":
        area = (x1 - x0) * (y1 - y0)
        report.check("die area", area <= COMPACT_AREA, f"{area:,.0f} um2, at most {COMPACT_AREA:,.0f} um2")


def check_keepout(report, layout, masters, outline, spacings):
    x0, y0, x1, y1 = layout["die"]
    keepout = keepout_of(layout)
    if not keepout:
        report.check("keep-out", False, "no hard placement blockage")
        return
    kx0, ky0, kx1, ky1 = keepout
    width, height = kx1 - kx0, ky1 - ky0
    share = 100 * width * height / ((x1 - x0) * (y1 - y0))
    if outline == "compact":
        # The keep-out holds the chip's monitor, whose size does not shrink with the outline.
        report.check("keep-out size", abs(width - KEEPOUT_SIDE) <= SQUARE_TOLERANCE
                     and abs(height - KEEPOUT_SIDE) <= SQUARE_TOLERANCE,
                     f"{width:.2f} x {height:.2f} um, {share:.2f}% of the die, "
                     f"the frozen outline's {KEEPOUT_SIDE:.2f} um square")
    else:
        report.check("keep-out size", abs(share - KEEPOUT_SHARE[0]) <= KEEPOUT_SHARE[1]
                     and abs(width - height) <= SQUARE_TOLERANCE,
                     f"{width:.2f} x {height:.2f} um, {share:.2f}% of the die")
    centre = ((kx0 + kx1) / 2, (ky0 + ky1) / 2)
    target = (x0 + KEEPOUT_CENTRE[0] * (x1 - x0), y0 + KEEPOUT_CENTRE[1] * (y1 - y0))
    report.check("keep-out place", abs(centre[0] - target[0]) <= CENTRE_TOLERANCE
                 and abs(centre[1] - target[1]) <= CENTRE_TOLERANCE,
                 f"centre ({centre[0]:.2f}, {centre[1]:.2f}), target ({target[0]:.2f}, {target[1]:.2f})")

    blocked = {b["layer"] for b in layout["blockages"]
               if b["layer"] and b["box"][0] <= kx0 and b["box"][1] <= ky0 and b["box"][2] >= kx1 and b["box"][3] >= ky1}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.check("keep-out layers", not missing, "missing " + " ".join(missing) if missing else
                 f"{KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} blocked")

    inside = [name for name, c in layout["components"].items()
              if c["place"] and overlaps(placed_box(c, masters), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))
    straps = [shape for shape in layout["special_shapes"] if overlaps(shape[1], keepout)]
    report.check("keep-out grid", not straps, f"{len(straps)} supply shapes inside" +
                 (f", first on {straps[0][0]} at {tuple(round(v, 2) for v in straps[0][1])}" if straps else ""))

    # Supply shapes keep half their layer's spacing from the keep-out, as at a block's edge, since the
    # chip's monitor may draw up to its own.
    close = []
    for layer, box in layout["special_shapes"]:
        if layer not in spacings:
            close.append((layer, box, None))
            continue
        gap = max(kx0 - box[2], box[0] - kx1, ky0 - box[3], box[1] - ky1)
        if -1e-6 <= gap < spacing_for(spacings[layer], box) / 2 - 1e-3:
            close.append((layer, box, max(gap, 0.0)))
    figure = (f"{len(close)} supply shapes nearer than half their spacing" +
              (f", first on {close[0][0]} at {tuple(round(v, 2) for v in close[0][1])}, "
               f"{'no spacing in the LEF' if close[0][2] is None else f'{close[0][2]:.2f} um'}" if close else
               ", every one at least half its layer's spacing away"))
    if outline == "compact":
        report.check("keep-out clearance", not close, figure)
    else:
        # Release 3.4's grid is frozen with its straps as they are, so its clearance is only reported.
        print(f"NOTE  keep-out clearance {figure}, not held in the frozen outline")


def check_pins(report, layout):
    x0, y0, x1, y1 = layout["die"]
    wrong = []
    for name, ports in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = next((edge for pattern, edge in EDGES if re.match(pattern, name)), None)
        for layer, px, py in ports[:1]:
            sides = [side for side, on in (("west", px <= x0 + EDGE_TOLERANCE), ("east", px >= x1 - EDGE_TOLERANCE),
                                           ("south", py <= y0 + EDGE_TOLERANCE), ("north", py >= y1 - EDGE_TOLERANCE)) if on]
            if expected not in sides or layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {'/'.join(sides) or 'no edge'} {layer}")
        if not ports:
            wrong.append(f"{name} unplaced")
    report.check("pin sides", not wrong, f"{len(wrong)} misplaced" + (f": {', '.join(wrong[:5])}" if wrong else
                 f", {len(layout['pins']) - 2} signal pins on their edges"))

    for net in ("VDD", "VSS"):
        counts = {"north": 0, "south": 0}
        layers = set()
        for layer, px, py in layout["pins"].get(net, []):
            layers.add(layer)
            if py >= y1 - 2 * PAD_LENGTH:
                counts["north"] += 1
            elif py <= y0 + 2 * PAD_LENGTH:
                counts["south"] += 1
        report.check(f"{net} pads", counts == SUPPLY_PADS and layers == {"TopMetal1"},
                     f"{counts['north']} north, {counts['south']} south, on {' '.join(sorted(layers)) or 'no layer'}")


def check_macros(report, layout, masters):
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    wrong = []
    for name, component in macros.items():
        master = masters[component["master"]]
        facing = oriented_side(pin_side(master), component["place"][2])
        expected = next((side for pattern, side in FACING if re.search(pattern, name + ".")), None)
        if facing != expected:
            wrong.append(f"{name} faces {facing}, not {expected}")
            continue
        bx0, by0, bx1, by1 = placed_box(component, masters)
        front = {"south": (bx0, by0 - FACING_DEPTH, bx1, by0), "north": (bx0, by1, bx1, by1 + FACING_DEPTH),
                 "west": (bx0 - FACING_DEPTH, by0, bx0, by1), "east": (bx1, by0, bx1 + FACING_DEPTH, by1)}[facing]
        x0, y0, x1, y1 = layout["die"]
        if front[0] < x0 or front[1] < y0 or front[2] > x1 or front[3] > y1:
            wrong.append(f"{name} faces the die edge")
        blocking = [other for other, c in macros.items() if other != name and overlaps(placed_box(c, masters), front)]
        if blocking:
            wrong.append(f"{name} faces {blocking[0]}")
    report.check("macros", len(macros) == 12 and not wrong,
                 f"{len(macros)} macros" + (f": {'; '.join(wrong[:4])}" if wrong else ", pins face their logic"))


def check_scan(report, layout, masters):
    components = layout["components"]
    pins_of = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            pins_of.setdefault(inst, {})[pin] = net

    def driver(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                if layout["directions"].get(pin) == "INPUT":
                    return ("PIN", pin)
            elif masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (inst, pin)
        return None

    def clock_source(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            inputs = [p for p, n in pins_of[inst].items()
                      if masters[components[inst]["master"]]["pins"].get(p, {}).get("direction") == "INPUT"
                      and masters[components[inst]["master"]]["pins"][p]["use"] == "SIGNAL"]
            if "GCLK" in pins_of[inst] and "CLK" in pins_of[inst]:
                net = pins_of[inst]["CLK"]
            elif len(inputs) == 1:
                net = pins_of[inst][inputs[0]]
            else:
                return inst
        return None

    # Spare flops stay off the chains until a fix uses one.
    scan_flops = {name for name, c in components.items()
                  if "SCD" in masters[c["master"]]["pins"] and not name.startswith("spare_")}
    plain_flops = [name for name, c in components.items() if re.match(r"sg13g2_df", c["master"])]
    seen = set()
    lengths = {}
    problems = []
    def port_behind(net):
        # The port that drives a net through buffers, if any.
        for _ in range(16):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return [source] if source else []
            inst = source[0]
            if not re.match(r"sg13g2_buf", components[inst]["master"]):
                return []
            net = pins_of[inst].get("A")
        return []
    def loads_through_buffers(net):
        # Loads of a net, looking through the buffers that repair put on it.
        found = []
        for inst, pin in layout["nets"].get(net, []):
            if inst != "PIN" and pin == "A" and re.match(r"sg13g2_buf", components[inst]["master"]):
                found += loads_through_buffers(pins_of[inst].get("X"))
            else:
                found.append((inst, pin))
        return found

    for chain in range(CHAINS):
        net = pins_of.get("PIN", {}).get(f"scan_in[{chain}]")
        members = []
        gate = None
        while net and len(members) <= len(scan_flops):
            loads = loads_through_buffers(net)
            next_flop = [inst for inst, pin in loads if pin == "SCD" and inst in scan_flops]
            if len(next_flop) == 1:
                members.append(next_flop[0])
                net = pins_of[next_flop[0]].get("Q")
                continue
            gate = next((inst for inst, pin in loads if inst != "PIN" and pin == "A"
                         and re.match(r"sg13g2_and2", components[inst]["master"])
                         and ("PIN", "test_mode") in port_behind(pins_of[inst].get("B"))), None)
            break
        out_loads = loads_through_buffers(pins_of.get(gate, {}).get("X")) if gate else []
        if not members or not gate or ("PIN", f"scan_out[{chain}]") not in out_loads:
            problems.append(f"chain {chain} is not stitched from scan_in to a test_mode gate on scan_out")
            continue
        domain = "ring_clk" if chain == CORE_CHAINS else "clk"
        clocks = {clock_source(pins_of[flop].get("CLK")) for flop in members}
        if clocks != {domain}:
            problems.append(f"chain {chain} is clocked by {' '.join(sorted(str(c) for c in clocks))}, not {domain}")
        seen.update(members)
        lengths[chain] = len(members)
    unchained = len(scan_flops - seen)
    if unchained:
        problems.append(f"{unchained} scan flops are on no chain")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input")
    core_lengths = [n for chain, n in lengths.items() if chain < CORE_CHAINS]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains are {min(core_lengths)} to {max(core_lengths)} flops long")
    report.check("scan chains", not problems, "; ".join(problems[:3]) if problems else
                 f"{len(lengths)} chains, lengths {' '.join(str(n) for n in lengths.values())}")


def check_layers(report, layout, settings, chip_vias):
    order = list(SIGNAL_LAYERS) + ["TopMetal1", "TopMetal2"]
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and order.index(low) <= order.index(high)
    report.check("routing layers", ok, f"{low or 'unset'} to {high or 'unset'}")
    text = layout["text"]
    used = [word for word in list(CHIP_LAYERS) + sorted(chip_vias) if re.search(r"\b" + re.escape(word) + r"\b", text)]
    report.check("chip layers", not used, f"{', '.join(used)} in the layout" if used else
                 "no TopMetal2 or TopVia2 shapes")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to its floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF of the first floorplan, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after global placement and scan stitching")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--outline", choices=("frozen", "compact"), default="frozen",
                        help="release 3.4's frozen outline, or the compact derivative's")
    args = parser.parse_args()

    masters, chip_vias, row_height = read_lef(args.lef)
    settings = read_settings(args.config)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {' '.join(unknown[:5])}")

    report = Report()
    check_utilization(report, floorplan, masters, row_height, args.outline)
    check_outline(report, placed, args.outline)
    check_keepout(report, placed, masters, args.outline, read_spacings(args.lef))
    check_pins(report, placed)
    check_macros(report, placed, masters)
    check_scan(report, placed, masters)
    check_layers(report, placed, settings, chip_vias)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
