#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# TARGETS AND SIZES
UTILIZATION = 0.53
ASPECT = 1.3                        # width over height
KEEPOUT_SHARE = 0.08                # of the die area
KEEPOUT_CENTRE = (1 / 3, 0.40)      # of the width from the west, of the height from the south
HALO = 20.0
RC_CHANNEL = 60.0                   # between the keep-out and the reciprocal macros, a routing channel
MB_CHANNEL = 72.0
LV_CHANNEL = 140.0
QUANTIZER_HEIGHT = 200.0            # least room between the two reciprocal macros
SIDE_PIN_PITCH = 5.04
NORTH_PIN_PITCH = 1.92              # least, four Metal2 tracks; the stretch sets the real one
PAD_FRACTIONS = {"north": (1 / 6, 1 / 2, 5 / 6), "south": (1 / 6, 2 / 3)}
FROZEN_DIE = (1970.40, 1515.78)      # outline at RTL freeze, um
COMPACT_AREA = 2540000.0            # um2 at most, the compact derivative's outline
CORE_MARGIN = (0.96, 3.78)          # keeps the outer rails inside the die
ROW_HALO = 10.0                     # rows stop this far from every macro (flow setting ROW_HALO)

MB = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TR = "RM_IHPSG13_2P_256x16_c2_bm_bist"
RC = "RM_IHPSG13_1P_64x64_c2_bm_bist"
LV = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan twins of the kit's flops, and the gate at each chain end.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
CHAIN_GATE = "sg13g2_and2_1"
CHAINS = 8

TRACK_X = 0.48                      # vertical pins (Metal2)
TRACK_Y = 0.42                      # horizontal pins (Metal3)


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def read_lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
        found = re.search(r"^SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    return sizes, site


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)

    ports = []
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
            body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if not name:
                continue
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)

    # The flow gives every constant load a tie cell of its own.
    tie_loads = 0
    for net in re.findall(r"sg13g2_tie(?:hi|lo)\s+\S+\s*\(\s*\.L_(?:HI|LO)\(\s*(\S+?)\s*\)", body):
        uses = re.findall(r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$])", body)
        declarations = re.findall(r"^\s*wire\s+" + re.escape(net) + r"\s*;", body, re.M)
        tie_loads += len(uses) - len(declarations) - 1

    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((master, name.lstrip("\\")))
    return ports, instances, tie_loads


def name_pattern(path):
    parts = [re.escape(p) for p in path]
    return re.compile(r"(^|[./])" + r"[./](?:.*[./])?".join(parts) + r"$")


def macro_plan(width, height, keepout, sizes, arrangement, reciprocal):
    mb_w, mb_h = sizes[MB]
    tr_w, tr_h = sizes[TR]
    rc_h = sizes[RC][1]
    lv_w, lv_h = sizes[LV]

    # Pins are on the south edge of every macro, so R0 faces south and MX north. A buffer pair in the
    # south-west corner that reaches under the keep-out gets the channel that the room below it leaves.
    mb_channel = MB_CHANNEL
    if arrangement == "stack" and mb_w + HALO > keepout[0]:
        mb_channel = min(MB_CHANNEL, math.floor((keepout[1] - HALO - 2 * mb_h) * 100) / 100)
    places = [
        ("u_frame", "u_mb0", MB, 0.0, height - mb_h, "R0"),
        ("u_frame", "u_mb1", MB, 0.0, height - 2 * mb_h - mb_channel, "MX"),
        ("u_frame", "u_tr", TR, mb_w + HALO, height - tr_h, "R0"),
        ("u_frame", "u_lv0", LV, width - lv_w, height - lv_h, "R0"),
        ("u_frame", "u_lv1", LV, width - lv_w, height - 2 * lv_h - LV_CHANNEL, "MX"),
    ]

    # The field path mirrors the frame path about the middle, or, where the keep-out leaves no room for a
    # buffer pair under it, lines its buffers and transpose up along the south edge with every pin edge
    # facing north, and lifts its level pair clear of the transpose.
    if arrangement == "stack":
        field_lv0_y = 0.0
        places += [
            ("u_field", "u_mb1", MB, 0.0, mb_h + mb_channel, "R0"),
            ("u_field", "u_mb0", MB, 0.0, 0.0, "MX"),
            ("u_field", "u_tr", TR, mb_w + HALO, 0.0, "MX"),
        ]
    else:
        tr_x = 2 * (mb_w + HALO)
        field_lv0_y = tr_h + HALO if tr_x + tr_w + HALO > width - lv_w else 0.0
        places += [
            ("u_field", "u_mb0", MB, 0.0, 0.0, "MX"),
            ("u_field", "u_mb1", MB, mb_w + HALO, 0.0, "MX"),
            ("u_field", "u_tr", TR, tr_x, 0.0, "MX"),
        ]
    places += [
        ("u_field", "u_lv0", LV, width - lv_w, field_lv0_y, "MX"),
        ("u_field", "u_lv1", LV, width - lv_w, field_lv0_y + lv_h + LV_CHANNEL, "R0"),
    ]

    # The reciprocal macros stand a channel east of the keep-out, or flush with the east edge, which
    # widens the channel that carries both bands' wires to the region. A lane between them and the edge
    # left strap pieces there without a connection.
    region_x = keepout[2] + RC_CHANNEL if reciprocal == "channel" else width - sizes[RC][0]
    region_bottom = field_lv0_y + 2 * lv_h + LV_CHANNEL + HALO
    region_top = height - 2 * lv_h - LV_CHANNEL - HALO
    places += [
        ("u_frame", "u_rc", RC, region_x, region_top - rc_h, "R0"),
        ("u_field", "u_rc", RC, region_x, region_bottom, "MX"),
    ]
    order = [("u_frame", "u_mb0"), ("u_frame", "u_mb1"), ("u_field", "u_mb1"), ("u_field", "u_mb0"),
             ("u_frame", "u_tr"), ("u_field", "u_tr"), ("u_frame", "u_lv0"), ("u_frame", "u_lv1"),
             ("u_field", "u_lv1"), ("u_field", "u_lv0"), ("u_frame", "u_rc"), ("u_field", "u_rc")]
    places.sort(key=lambda place: order.index(place[:2]))
    placed = []
    for path, unit, master, x, y, orient in places:
        w, h = sizes[master]
        placed.append({"path": (path, unit, "u_macro"), "master": master, "orient": orient,
                       "box": (snap(x, 0.01), snap(y, 0.01), snap(x + w, 0.01), snap(y + h, 0.01))})
    channel = (keepout[2], region_bottom, min(region_x, keepout[2] + RC_CHANNEL), region_top)
    return placed, (region_x, region_bottom, width, region_top), mb_channel, channel


def check_fit(width, height, keepout, macros, region, north_pins, sizes, arrangement):
    errors = []
    mb_w = sizes[MB][0]
    tr_w = sizes[TR][0]
    lv_w = sizes[LV][0]
    rc_w, rc_h = sizes[RC]

    # edge rows
    row = mb_w + HALO + tr_w + HALO + north_pins * NORTH_PIN_PITCH + HALO + lv_w
    if row > width:
        errors.append(f"north row needs {row:.0f} um (buffers, transpose, "
                      f"{north_pins} pins, level buffers) of a {width:.0f} um edge")
    if arrangement == "row" and 2 * (mb_w + HALO) + tr_w > width:
        errors.append(f"south row needs {2 * (mb_w + HALO) + tr_w:.0f} um (two buffers, transpose) "
                      f"of a {width:.0f} um edge")

    # reciprocal region east of the keep-out
    rx0, ry0, rx1, ry1 = region
    if rx1 - rx0 < rc_w:
        errors.append(f"reciprocal region is {rx1 - rx0:.0f} um wide east of the keep-out, "
                      f"the macro {rc_w:.0f} um")
    if ry1 - ry0 < 2 * rc_h + QUANTIZER_HEIGHT:
        errors.append(f"reciprocal region is {ry1 - ry0:.0f} um tall between the level buffers, "
                      f"two macros and the quantizers need {2 * rc_h + QUANTIZER_HEIGHT:.0f} um")

    # every macro inside the die, clear of the keep-out and of each other
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        name = ".".join(macro["path"])
        if x0 < 0 or y0 < 0 or x1 > width + 1e-6 or y1 > height + 1e-6:
            errors.append(f"{name} {macro['box']} leaves the die")
        gap = box_gap(macro["box"], keepout)
        if gap < HALO - 1e-6:
            errors.append(f"{name} is {gap:.1f} um from the keep-out, the halo is {HALO:.0f} um")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            gap = box_gap(first["box"], second["box"])
            if gap < HALO - 1e-6:
                errors.append(f"{'.'.join(first['path'])} and {'.'.join(second['path'])} "
                              f"are {gap:.1f} um apart, the halo is {HALO:.0f} um")
    return errors


def box_gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    if dx == 0.0 and dy == 0.0:
        overlap_x = min(a[2], b[2]) - max(a[0], b[0])
        overlap_y = min(a[3], b[3]) - max(a[1], b[1])
        return -min(overlap_x, overlap_y)
    return math.hypot(dx, dy)


def bus_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def pin_plan(ports, width, height, macros):
    west = sorted((p for p in ports if p.startswith("pp_")), key=bus_key)
    east = sorted((p for p in ports if p.startswith("lvl_")), key=bus_key)
    north_order = ("scan_in", "scan_en", "test_mode", "rst_n", "clk", "ring_clk", "ring_rst_n",
                   "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
                   "bist_done", "bist_fail", "scan_out")
    north = [p for p in ports if p not in west and p not in east]
    unknown = [p for p in north if bus_key(p)[0] not in north_order]
    if unknown:
        sys.exit(f"floorplan: no edge planned for ports {' '.join(unknown)}")
    north.sort(key=lambda p: (north_order.index(bus_key(p)[0]), bus_key(p)[1]))

    def box(path):
        return next(m["box"] for m in macros if m["path"][:2] == path)

    # West and east pins centre on the free stretch between the macros on that edge.
    def stretch(edge_x):
        edge = [m["box"] for m in macros if abs((m["box"][0] if edge_x == 0.0 else m["box"][2]) - edge_x) < 1e-6]
        low = max(b[3] for b in edge if b[3] < height / 2) + HALO
        high = min(b[1] for b in edge if b[1] > height / 2) - HALO
        return low, high

    west_low, west_high = stretch(0.0)
    east_low, east_high = stretch(width)
    north_low = box(("u_frame", "u_tr"))[2] + HALO
    north_high = box(("u_frame", "u_lv0"))[0] - HALO

    pins = []
    for names, low, high, edge in ((west, west_low, west_high, "west"),
                                   (east, east_low, east_high, "east")):
        span = SIDE_PIN_PITCH * (len(names) - 1)
        if span > high - low:
            sys.exit(f"floorplan: {len(names)} {edge} pins need {span:.0f} um, "
                     f"the free stretch is {high - low:.0f} um")
        start = (low + high - span) / 2
        x = 0.0 if edge == "west" else width
        for i, name in enumerate(names):
            pins.append((name, "Metal3", x, snap(start + i * SIDE_PIN_PITCH, TRACK_Y)))

    pitch = (north_high - north_low) / (len(north) + 1)
    if pitch < NORTH_PIN_PITCH:
        sys.exit(f"floorplan: {len(north)} north pins need {NORTH_PIN_PITCH * (len(north) + 1):.0f} um, "
                 f"the free stretch is {north_high - north_low:.0f} um")
    for i, name in enumerate(north):
        pins.append((name, "Metal2", snap(north_low + (i + 1) * pitch, TRACK_X), height))
    return pins, {"west": (west_low, west_high), "east": (east_low, east_high),
                  "north": (north_low, north_high), "north_pitch": pitch}


def find_macros(macros, instances):
    errors = []
    for macro in macros:
        pattern = name_pattern(macro["path"])
        hits = [name for master, name in instances if master == macro["master"] and pattern.search(name)]
        if len(hits) != 1:
            errors.append(f"{'.'.join(macro['path'])} ({macro['master']}): {len(hits)} instances match")
    return errors


def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_tcl(path, keepout, macros, pins, pads, channel, west_band):
    lines = [f"set keepout {tcl_list(keepout)}",
             f"set channel {tcl_list(round(v, 3) for v in channel)}",
             f"set west_band_blocked {int(west_band)}",
             "",
             "# MACROS",
             "# master, name parts, lower left x y, orientation",
             "set macros {"]
    for m in macros:
        lines.append(f"  {{{m['master']} {tcl_list(m['path'])} {m['box'][0]:.3f} {m['box'][1]:.3f} {m['orient']}}}")
    lines += ["}", "", "# PINS", "set pins {"]
    for name, layer, x, y in pins:
        lines.append(f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}")
    lines += ["}", "", "# SUPPLY PADS", "set pads {"]
    for edge, x in pads:
        lines.append(f"  {{{edge} {x:.3f}}}")
    lines += ["}", ""]
    Path(path).write_text("\n".join(lines))


def write_grid_make(path, width, height, keepout, macros):
    # The grid check's lines cross the core rows east of each transpose macro, just clear of its row
    # halo, and in the gap between it and the buffers west of it, from the macro to the keep-out or to
    # the buffer pair's halo. The pictures cover both transposes and the buffers' east ends.
    def box(path):
        return next(m["box"] for m in macros if m["path"][:2] == path)

    frame_tr = box(("u_frame", "u_tr"))
    field_tr = box(("u_field", "u_tr"))
    frame_mb = box(("u_frame", "u_mb1"))
    field_mb = box(("u_field", "u_mb1"))
    east = round(frame_tr[2] + ROW_HALO + 1.0)
    west = round((frame_mb[2] + frame_tr[0]) / 2)
    cuts = [(east, math.ceil(keepout[3]), math.floor(frame_tr[1])),
            (west, math.floor(keepout[3]), math.floor(frame_tr[1])),
            (east, 0, math.floor(keepout[1])),
            (west, 0, math.floor(min(keepout[1], field_mb[3] + HALO)))]
    depth = round(frame_tr[3] - frame_tr[1] + 100.0, 2)
    left = math.floor((frame_tr[0] - 200.0) / 50) * 50
    right = math.ceil((frame_tr[2] + 200.0) / 50) * 50
    Path(path).write_text(
        "GRID_CUTS = " + " ".join(f"{x}:{y0}:{y1}" for x, y0, y1 in cuts) + "\n"
        f"GRID_AREAS = north \"{left} {round(height - depth, 2)} {right} {height}\" "
        f"south \"{left} 0 {right} {depth}\"\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the die, keep-out, macro places, pins and supply pads of mauke_dct.")
    parser.add_argument("--lef", nargs="+", required=True, help="standard-cell and macro LEF files")
    parser.add_argument("--netlist", help="synthesized netlist, for cell area, macros and ports")
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--cell-area", type=float, help="planned standard-cell area in um2, instead of the netlist's")
    parser.add_argument("--tcl", help="floorplan file for the flow's hooks")
    parser.add_argument("--make", help="make fragment with the die and core areas")
    parser.add_argument("--grid-make", help="make fragment with the grid check's cut lines and picture areas")
    parser.add_argument("--outline", choices=("frozen", "compact"), default="frozen",
                        help="release 3.4's outline, or the compact derivative's")
    parser.add_argument("--reciprocal", choices=("channel", "east"), default="channel",
                        help="reciprocal macros a channel east of the keep-out, or flush with the east edge")
    parser.add_argument("--arrangement", choices=("stack", "row"), default="stack",
                        help="field buffers stacked in the south-west corner, or in a row along the south edge")
    args = parser.parse_args()

    sizes, site = read_lef_sizes(args.lef)
    missing = [m for m in (MB, TR, RC, LV) if m not in sizes]
    if missing or not site:
        sys.exit(f"floorplan: LEF lacks {' '.join(missing) or 'CoreSite'}")
    site_width, row_height = site

    ports, instances, tie_loads = ([], [], 0)
    if args.netlist:
        ports, instances, tie_loads = read_netlist(args.netlist, args.top)

    # CELL AREA
    if args.cell_area:
        cell_area = args.cell_area
        flops = None
    elif args.netlist:
        unknown = sorted({m for m, _ in instances if m not in sizes})
        if unknown:
            sys.exit(f"floorplan: no LEF size for {' '.join(unknown)}")
        cells = [m for m, _ in instances if m not in (MB, TR, RC, LV)]
        flops = sum(1 for m in cells if m in SCAN_TWINS)
        ties = [m for m in cells if m.startswith("sg13g2_tie")]
        cells = [SCAN_TWINS.get(m, m) for m in cells] + [CHAIN_GATE] * CHAINS
        cells += ["sg13g2_tiehi"] * max(0, tie_loads - len(ties))
        cell_area = sum(sizes[m][0] * sizes[m][1] for m in cells)
    else:
        sys.exit("floorplan: give --netlist or --cell-area")
    macro_counts = {MB: 4, TR: 2, RC: 2, LV: 4}
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macro_counts.items())

    # DIE AND KEEP-OUT
    # Utilization counts against the core (the rows' outline) less the keep-out.
    margin_x, margin_y = CORE_MARGIN

    if args.outline == "frozen":
        width, height = FROZEN_DIE
    else:
        # Whole rows, as tall as the area allows at the aspect ratio
        rows = int((math.sqrt(COMPACT_AREA / ASPECT) - 2 * margin_y) / row_height)
        while True:
            height = round(rows * row_height + 2 * margin_y, 3)
            width = math.floor(ASPECT * height / site_width) * site_width
            width = round(width, 3)
            if width * height <= COMPACT_AREA:
                break
            rows -= 1

    # The keep-out holds the chip's monitor, so its side stays that of the frozen outline.
    side = snap(math.sqrt(KEEPOUT_SHARE * FROZEN_DIE[0] * FROZEN_DIE[1]), 0.01)
    kx0 = snap(KEEPOUT_CENTRE[0] * width - side / 2, 0.01)
    ky0 = snap(KEEPOUT_CENTRE[1] * height - side / 2, 0.01)
    keepout = (kx0, ky0, round(kx0 + side, 3), round(ky0 + side, 3))
    usable = (width - 2 * margin_x) * (height - 2 * margin_y) - side * side
    utilization = (cell_area + macro_area) / usable

    # MACROS AND PINS
    macros, region, mb_channel, channel = macro_plan(width, height, keepout, sizes, args.arrangement, args.reciprocal)
    north_pins = sum(1 for p in ports if not p.startswith(("pp_", "lvl_"))) or 90
    errors = check_fit(width, height, keepout, macros, region, north_pins, sizes, args.arrangement)
    if instances:
        errors += find_macros(macros, instances)
    if errors:
        sys.exit("floorplan: the macros do not fit\n  " + "\n  ".join(errors))

    pins, stretches = ([], None)
    if ports:
        pins, stretches = pin_plan(ports, width, height, macros)
    pads = [(edge, snap(f * width, 0.01)) for edge, fractions in PAD_FRACTIONS.items() for f in fractions]

    # REPORT
    print(f"cells      {cell_area:12,.0f} um2" + (f"  ({flops} flops with their scan twins, "
                                                   f"{tie_loads} tie cells)" if flops else ""))
    print(f"macros     {macro_area:12,.0f} um2")
    print(f"die        {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, aspect {width / height:.3f}")
    print(f"keep-out   {side:.2f} um square, x {keepout[0]:.2f} to {keepout[2]:.2f}, "
          f"y {keepout[1]:.2f} to {keepout[3]:.2f}, {100 * side * side / (width * height):.2f}% of the die")
    print(f"core       {(width - 2 * margin_x) * (height - 2 * margin_y):12,.0f} um2, less the keep-out "
          f"{usable:,.0f} um2, utilization {100 * utilization:.2f}%")
    print(f"buffer channel {mb_channel:.2f} um, {args.arrangement} arrangement")
    print(f"reciprocal region x {region[0]:.1f} to {region[2]:.1f}, y {region[1]:.1f} to {region[3]:.1f}")
    for m in macros:
        x0, y0, x1, y1 = m["box"]
        print(f"  {'.'.join(m['path']):22s} {m['master']:34s} {m['orient']:3s} "
              f"x {x0:8.2f} to {x1:8.2f}  y {y0:8.2f} to {y1:8.2f}")
    if stretches:
        for edge in ("west", "east", "north"):
            low, high = stretches[edge]
            count = sum(1 for p in pins if (edge == "west" and p[2] == 0.0) or
                        (edge == "east" and p[2] == width) or (edge == "north" and p[3] == height))
            print(f"{edge:5s} pins {count:3d} in {low:.1f} to {high:.1f}")
        print(f"north pin pitch {stretches['north_pitch']:.2f} um")
    print("supply pads " + ", ".join(f"{edge} {x:.1f}" for edge, x in pads))

    if args.tcl:
        write_tcl(args.tcl, keepout, macros, pins, pads, channel, args.arrangement == "stack")
    if args.grid_make:
        write_grid_make(args.grid_make, width, height, keepout, macros)
    if args.make:
        Path(args.make).write_text(f"export DIE_AREA = 0 0 {width} {height}\n"
                                   f"export CORE_AREA = {margin_x} {margin_y} "
                                   f"{round(width - margin_x, 3)} {round(height - margin_y, 3)}\n")


if __name__ == "__main__":
    main()
