import argparse
import bisect
import json
import math
import os
import sys
import time
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

ROW_HEIGHT = 3.78
SITE = 0.48
RAIL = 0.22                   # half the rail width, both in the cells and in the flow's followpins
SLOT_GAP = 3.84               # empty row between two tests, eight sites
HALO = 10.0                   # macro halo, where rows stop
END_ROW = 12.48               # length of a row that tests a row end
EMPTY = 30.0                  # distance between the trial's regions
FILLERS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]
DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]
ROW_FILL = "sg13g2_fill_2"
ORIENTS = {"N": ("N", "FN"), "FS": ("FS", "S")}
METAL1 = (8, 0)
M1B = 0.18
TOP = "decap_trial"


def fail(message):
    sys.exit(f"decap trial: {message}")


# LEF AND DEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        layer = None
        geometry = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "metal1": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro["class"] is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] in ("PORT", "OBS"):
                    geometry = True
                    layer = None
                elif words[0] == "END" and geometry:
                    geometry = False
                elif geometry and words[0] == "LAYER":
                    layer = words[1]
                elif geometry and words[0] == "RECT" and layer == "Metal1":
                    macro["metal1"].append(tuple(float(value) for value in words[1:5]))
    for name, macro in macros.items():
        if macro["size"] is None or macro["class"] is None:
            fail(f"LEF macro {name} has no SIZE or CLASS")
    return macros


def read_via_pads(paths):
    """The Metal1 pad of each Via1 of the technology LEF."""
    pads = {}
    via = None
    layer = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) > 1 and words[1].startswith("Via1"):
                    via = words[1]
                elif words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif via and words[0] == "LAYER":
                    layer = words[1]
                elif via and words[0] == "RECT" and layer == "Metal1":
                    pads[via] = tuple(float(value) for value in words[1:5])
    return pads


def read_def(path, cells, pads):
    masters = defaultdict(int)
    rows = []
    macros = []
    placed = defaultdict(list)
    vias = []
    section = None
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                x, y, count = int(words[3]) / units, int(words[4]) / units, int(words[7])
                rows.append((x, x + count * SITE, y))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                masters[master] += 1
                at = words.index("(")
                x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
                kind = cells.get(master, {}).get("class", "")
                if kind == "BLOCK":
                    macros.append((master, x, y))
                elif kind.startswith("CORE"):
                    placed[round(y, 3)].append((x, x + cells[master]["size"][0], master))
            elif section == "NETS" and "Metal1" in words:
                name = words[-2] if words[-1] == ";" else words[-1]
                if name in pads:
                    at = len(words) - 1 - words[::-1].index("(")
                    vias.append((int(words[at + 1]) / units, int(words[at + 2]) / units, name))
    if not masters or not rows:
        fail(f"{path} has no COMPONENTS or no ROW")
    for row in placed.values():
        row.sort()
    return masters, rows, macros, placed, vias


def via_margins(placed, vias, pads):
    """For each routed Via1 whose cell has a filler beside it, how far its Metal1 pad stays from the
    cell's edge on that side. A decap in the filler's sites comes that close."""
    starts = {y: [cell[0] for cell in row] for y, row in placed.items()}
    margins = []
    for x, y, via in vias:
        row_y = round(math.floor(y / ROW_HEIGHT + 1e-9) * ROW_HEIGHT, 3)
        if row_y not in placed:
            fail(f"routed via {via} at ({x}, {y}) lies in no row")
        row = placed[row_y]
        index = bisect.bisect_right(starts[row_y], x) - 1
        if index < 0 or not row[index][0] <= x <= row[index][1]:
            fail(f"routed via {via} at ({x}, {y}) lies in no cell")
        left, right, master = row[index]
        pad = pads[via]
        for margin, beside in ((x + pad[0] - left, index - 1), (right - x - pad[2], index + 1)):
            if 0 <= beside < len(row) and row[beside][2] in FILLERS:
                margins.append((round(margin, 3), master))
    return margins


def neighbour_masters(def_masters, cells):
    neighbours = []
    for master in sorted(def_masters):
        if master not in cells:
            fail(f"DEF master {master} is in no LEF")
        kind = cells[master]["class"]
        if kind == "BLOCK" or kind == "CORE SPACER":
            continue
        if not kind.startswith("CORE"):
            fail(f"DEF master {master} has class {kind}, neither a row cell nor a macro")
        neighbours.append(master)
    return neighbours + FILLERS + DECAPS


def macro_sides(rows, macros, cells):
    """Which sides of each macro master have rows ending at its halo in the block."""
    sides = defaultdict(set)
    for master, x, y in macros:
        width, height = cells[master]["size"]
        for x0, x1, row_y in rows:
            if row_y >= y + height or row_y + ROW_HEIGHT <= y:
                continue
            if 0 <= x - x1 < 2 * HALO:
                sides[master].add("left")
            if 0 <= x0 - (x + width) < 2 * HALO:
                sides[master].add("right")
    return {master: sorted(found) for master, found in sides.items()}


# PLACEMENT

def placement(x, y, width, orient):
    """The transformation of a cell whose boundary is (0, 0, width, row height), placed as in DEF."""
    if orient == "N":
        return db.DTrans(db.DTrans.R0, x, y)
    if orient == "FN":
        return db.DTrans(db.DTrans.M90, x + width, y)
    if orient == "FS":
        return db.DTrans(db.DTrans.M0, x, y + ROW_HEIGHT)
    if orient == "S":
        return db.DTrans(db.DTrans.R180, x + width, y + ROW_HEIGHT)
    fail(f"orientation {orient}")


def row_orient(index):
    return "FS" if index % 2 == 0 else "N"


def stack_rows(orients):
    """Row indices for a stack of test rows, each with a filler row below and above, and the stack's
    row count. Row orientation follows the row index as in the block (FS on even rows)."""
    indices = []
    count = 1
    for orient in orients:
        while row_orient(count) != orient or (indices and indices[-1] == count - 1):
            count += 1
        indices.append(count)
        count += 1
    return indices, count + 1


class Trial:
    def __init__(self, cells, layout):
        self.cells = cells
        self.layout = layout
        self.top = layout.create_cell(TOP)
        self.rails = db.Region()
        self.tests = []
        self.controls = {}
        self.instances = 0

    def width(self, master):
        return self.cells[master]["size"][0]

    def place(self, master, orient, x, y):
        cell = self.layout.cell(master)
        if cell is None:
            fail(f"master {master} is not in the kit GDS")
        self.top.insert(db.DCellInstArray(cell.cell_index(), placement(x, y, self.width(master), orient)))
        self.instances += 1
        return [round(x, 3), round(y, 3)]

    def fill_row(self, x0, x1, y, orient):
        sites = round((x1 - x0) / SITE)
        x = x0
        for _ in range(sites // 2):
            self.place(ROW_FILL, orient, x, y)
            x += 2 * SITE
        if sites % 2:
            self.place("sg13g2_fill_1", orient, x, y)

    def build_stack(self, x0, x1, test_rows):
        """Rows from x0 to x1, starting at y 0. test_rows holds (orientation, callback) for each test
        row; the callback places the row's cells and gets its y, its orientation and its band in y."""
        indices, count = stack_rows([orient for orient, _ in test_rows])
        bounds = [-ROW_HEIGHT / 2]
        for first, second in zip(indices, indices[1:]):
            bounds.append((first + 1 + second) / 2 * ROW_HEIGHT)
        bounds.append(count * ROW_HEIGHT + ROW_HEIGHT / 2)
        for index in range(count):
            y = index * ROW_HEIGHT
            for level in (y - RAIL, y + ROW_HEIGHT - RAIL):
                self.rails.insert(db.DBox(x0, level, x1, level + 2 * RAIL).to_itype(self.layout.dbu))
            if index not in indices:
                self.fill_row(x0, x1, y, row_orient(index))
        for number, (index, (orient, callback)) in enumerate(zip(indices, test_rows)):
            callback(index * ROW_HEIGHT, orient, (bounds[number], bounds[number + 1]))
        return count * ROW_HEIGHT

    def add_test(self, **test):
        test["id"] = f"T{len(self.tests) + 1:04d}"
        self.tests.append(test)
        return test["id"]


def lef_metal1(cell, trans):
    """A cell's Metal1 rectangles from its LEF, rails left out, placed."""
    width = cell["size"][0]
    boxes = []
    for x0, y0, x1, y1 in cell["metal1"]:
        rail = x0 <= 0 and x1 >= width and (y1 <= RAIL + 1e-6 or y0 >= ROW_HEIGHT - RAIL - 1e-6)
        if not rail:
            boxes.append(trans * db.DBox(x0, y0, x1, y1))
    return boxes


def box_distance(first, second):
    dx = max(0.0, first.left - second.right, second.left - first.right)
    dy = max(0.0, first.bottom - second.top, second.bottom - first.top)
    return math.hypot(dx, dy)


def lef_space(cells, first, second):
    """Least distance between the Metal1 of two placed cells, each given as (master, orient, x, y)."""
    shapes = []
    for master, orient, x, y in (first, second):
        shapes.append(lef_metal1(cells[master], placement(x, y, cells[master]["size"][0], orient)))
    distances = [box_distance(a, b) for a in shapes[0] for b in shapes[1]]
    return round(min(distances), 3) if distances else None


# BUILD

def build(args):
    cells = read_lef(args.lef)
    pads = read_via_pads(args.lef)
    if not pads:
        fail("no Via1 in the LEF files")
    def_masters, def_rows, def_macros, def_placed, def_vias = read_def(args.def_file, cells, pads)
    margins = via_margins(def_placed, def_vias, pads)
    neighbours = neighbour_masters(def_masters, cells)
    sides = macro_sides(def_rows, def_macros, cells)
    for master in DECAPS + FILLERS:
        if master not in cells:
            fail(f"{master} is not in the LEF")

    layout = db.Layout()
    layout.read(args.stdcell_gds)
    # The SRAM files share cell names, so a second copy of a name is renamed rather than merged.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for master in sorted(sides):
        path = f"{args.sram_gds_dir}/{master}.gds"
        if not os.path.isfile(path):
            fail(f"no GDS {path} for macro {master}")
        layout.read(path, options)
    for master in neighbours + sorted(sides):
        cell = layout.cell(master)
        if cell is None:
            fail(f"master {master} is not in the kit GDS")
        if master in sides:
            continue
        boundary = db.Region(cell.begin_shapes_rec(layout.layer(189, 4))).bbox().to_dtype(layout.dbu)
        if abs(boundary.width() - cells[master]["size"][0]) > 1e-6 or abs(boundary.height() - ROW_HEIGHT) > 1e-6:
            fail(f"{master}: GDS boundary {boundary} differs from the LEF size {cells[master]['size']}")
    trial = Trial(cells, layout)

    def cell_box(master, x, y):
        return [round(x, 3), round(y, 3), round(x + trial.width(master), 3), round(y + ROW_HEIGHT, 3)]

    # PAIRS
    # Each neighbour has an N row and an FS row. A row holds the neighbour alone in both of its
    # orientations (the control set), then every decap beside it on either side.
    slots = {}
    for master in neighbours:
        for orient in ORIENTS:
            row = [(master, neighbour_orient, None, None, None) for neighbour_orient in ORIENTS[orient]]
            for neighbour_orient in ORIENTS[orient]:
                for decap in DECAPS:
                    for decap_orient in ORIENTS[orient]:
                        for side in ("left", "right"):
                            row.append((master, neighbour_orient, decap, decap_orient, side))
            slots[master, orient] = row
    length = SLOT_GAP / 2 + max(sum(trial.width(slot[0]) + (trial.width(slot[2]) if slot[2] else 0) + SLOT_GAP
                                    for slot in row) for row in slots.values())
    length = math.ceil(length / SITE) * SITE

    def pair_row(master):
        def callback(y, orient, band):
            x = SLOT_GAP / 2
            for neighbour, neighbour_orient, decap, decap_orient, side in slots[master, orient]:
                start = x - SLOT_GAP / 2
                order = [("neighbour", neighbour, neighbour_orient)]
                if decap:
                    order.insert(0 if side == "left" else 1, ("decap", decap, decap_orient))
                anchors, boxes, placed = {}, {}, {}
                for role, cell_master, cell_orient in order:
                    anchors[role] = trial.place(cell_master, cell_orient, x, y)
                    boxes[role] = cell_box(cell_master, x, y)
                    placed[role] = (cell_master, cell_orient, x, y)
                    x += trial.width(cell_master)
                box = [round(start, 3), round(band[0], 3), round(x + SLOT_GAP / 2, 3), round(band[1], 3)]
                x += SLOT_GAP
                if decap is None:
                    trial.controls[neighbour, neighbour_orient] = trial.add_test(
                        kind="control", neighbour=neighbour, side="-", row=orient, neighbour_orient=neighbour_orient,
                        decap="-", decap_orient="-", box=box, anchors=anchors, cells=boxes, controls=[])
                else:
                    trial.add_test(
                        kind="pair", neighbour=neighbour, side=side, row=orient, neighbour_orient=neighbour_orient,
                        decap=decap, decap_orient=decap_orient, box=box, anchors=anchors, cells=boxes,
                        lef_space=lef_space(cells, placed["decap"], placed["neighbour"]))
        return callback

    height = trial.build_stack(0.0, length, [(orient, pair_row(master)) for master in neighbours for orient in ORIENTS])
    regions = {"pairs": [0.0, 0.0, length, height]}

    # ROW ENDS
    # A decap as the last cell of a row, beside a macro's halo and beside the keep-out, and the
    # row's plain filler as the last cell for control.
    end_tests = [(orient, decap, decap_orient) for orient in ORIENTS
                 for decap in DECAPS + [ROW_FILL] for decap_orient in ORIENTS[orient][:1 if decap == ROW_FILL else 2]]
    end_controls = {}

    def end_row(kind, neighbour, neighbour_orient, x0, x1, facing, edge, decap, decap_orient):
        """One row end. The row runs from x0 to x1, and the decap is its last cell at the end that
        faces the empty area (facing right: the row's right end, the decap left of the area)."""
        def callback(y, orient, band):
            if facing == "right":
                decap_x = x1 - trial.width(decap)
                trial.fill_row(x0, decap_x, y, orient)
                end = [round(x1, 3), round(y, 3)]
                box = [round(x0, 3), round(band[0], 3), round(edge, 3), round(band[1], 3)]
            else:
                decap_x = x0
                trial.fill_row(x0 + trial.width(decap), x1, y, orient)
                end = [round(x0, 3), round(y, 3)]
                box = [round(edge, 3), round(band[0], 3), round(x1, 3), round(band[1], 3)]
            anchor = trial.place(decap, decap_orient, decap_x, y)
            side = "left" if facing == "right" else "right"
            test = dict(neighbour=neighbour, side=side, row=orient, neighbour_orient=neighbour_orient, decap=decap,
                        decap_orient=decap_orient, box=box, cells={"decap": cell_box(decap, decap_x, y)})
            if decap == ROW_FILL:
                end_controls[neighbour, side, orient] = trial.add_test(
                    kind=kind + "_control", anchors={"end": end}, controls=[], **test)
            else:
                trial.add_test(kind=kind, anchors={"decap": anchor, "end": end}, lef_space=None, **test)
        return callback

    x = length + EMPTY
    for master in sorted(sides):
        width, height = cells[master]["size"]
        capacity = int(height // ROW_HEIGHT)
        pending = list(end_tests)
        while pending:
            # A macro lower than the whole stack gets a copy for each part of it.
            chunk = []
            for test in pending:
                if stack_rows([orient for orient, _, _ in chunk + [test]])[1] > capacity:
                    break
                chunk.append(test)
            if not chunk:
                fail(f"macro {master} is lower than one test row")
            pending = pending[len(chunk):]
            macro_x = x + END_ROW + HALO
            trial.top.insert(db.DCellInstArray(layout.cell(master).cell_index(), db.DTrans(db.DTrans.R0, macro_x, 0.0)))
            for side in sides[master]:
                if side == "left":
                    x0, x1, facing, edge = macro_x - HALO - END_ROW, macro_x - HALO, "right", macro_x
                else:
                    x0, x1, facing, edge = macro_x + width + HALO, macro_x + width + HALO + END_ROW, "left", macro_x + width
                trial.build_stack(x0, x1, [(orient, end_row("macro_end", master, "N", x0, x1, facing, edge,
                                                            decap, decap_orient))
                                           for orient, decap, decap_orient in chunk])
            regions[f"macro {master} at {macro_x:.2f}"] = [x, 0.0, macro_x + width + HALO + END_ROW, height]
            x = macro_x + width + HALO + END_ROW + EMPTY

    # Each keep-out row has the decap at both ends, each end a test of its own.
    def keepout_row(decap, decap_orient):
        middle = x + END_ROW
        ends = [end_row("keepout_end", "keepout", "-", x, middle, "left", x - EMPTY / 2, decap, decap_orient),
                end_row("keepout_end", "keepout", "-", middle, middle + END_ROW, "right", middle + END_ROW + EMPTY / 2,
                        decap, decap_orient)]

        def callback(y, orient, band):
            for end in ends:
                end(y, orient, band)
        return callback

    height = trial.build_stack(x, x + 2 * END_ROW, [(orient, keepout_row(decap, decap_orient))
                                                    for orient, decap, decap_orient in end_tests])
    regions["keepout"] = [x, 0.0, x + 2 * END_ROW, height]

    # CONTROLS OF EACH TEST
    for test in trial.tests:
        if test["kind"] == "pair":
            test["controls"] = [[trial.controls[test["neighbour"], test["neighbour_orient"]], "neighbour"],
                                [trial.controls[test["decap"], test["decap_orient"]], "decap"]]
        elif test["kind"] in ("macro_end", "keepout_end"):
            test["controls"] = [[trial.controls[test["decap"], test["decap_orient"]], "decap"],
                                [end_controls[test["neighbour"], test["side"], test["row"]], "end"]]

    trial.top.shapes(layout.layer(*METAL1)).insert(trial.rails.merged())
    for cell in layout.top_cells():
        if cell.cell_index() != trial.top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    options = db.SaveLayoutOptions()
    options.write_timestamp = False
    layout.write(args.gds, options)

    pairs = sum(test["kind"] == "pair" for test in trial.tests)
    ends = sum(test["kind"].endswith("_end") for test in trial.tests)
    closest = min(margins) if margins else (None, None)
    record = {"gds": args.gds, "top": TOP, "neighbours": neighbours, "def_masters": dict(def_masters),
              "macro_sides": sides, "regions": regions, "instances": trial.instances,
              "routed_vias": len(def_vias), "via_pads_beside_fillers": len(margins), "least_via_pad_margin": closest,
              "tests": trial.tests}
    with open(args.tests, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"decap trial: {len(neighbours)} neighbour masters, {pairs} pairs, {ends} row ends, "
          f"{len(trial.tests) - pairs - ends} controls, {trial.instances} cells, "
          f"{layout.top_cell().dbbox().width():.1f} x {layout.top_cell().dbbox().height():.1f} um")
    print(f"decap trial: {len(def_vias)} routed Via1, {len(margins)} pad sides beside a filler, "
          f"least margin to the cell edge {closest[0]} um ({closest[1]})")


# MARKERS

def marker_shapes(item):
    shapes = []
    for value in item.each_value():
        if value.is_edge_pair():
            shapes.append(value.edge_pair())
        elif value.is_polygon():
            shapes.append(value.polygon())
        elif value.is_box():
            shapes.append(db.DPolygon(value.box()))
        elif value.is_edge():
            shapes.append(value.edge())
        elif value.is_path():
            shapes.append(value.path().polygon())
    return shapes


def shape_key(rule, shape, dx, dy):
    moved = shape.transformed(db.DTrans(db.DVector(-dx, -dy)))
    return rule + " " + str(moved.to_itype(0.001))


def point_segment(point, edge):
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    length = dx * dx + dy * dy
    share = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)


def pair_distance(pair):
    """Distance between the two edges of an edge pair. EdgePair.distance gives 0 for a pair of two
    points, which a corner-to-corner check reports, so it is measured here."""
    first, second = pair.first, pair.second
    return min(point_segment(first.p1, second), point_segment(first.p2, second),
               point_segment(second.p1, first), point_segment(second.p2, first))


def inside(box, point):
    return box[0] <= point.x < box[2] and box[1] <= point.y < box[3]


def read_markers(path, top):
    database = rdb.ReportDatabase("")
    database.load(path)
    categories = {}
    for category in database.each_category():
        categories[category.rdb_id()] = category.name()
        for sub in category.each_sub_category():
            categories[sub.rdb_id()] = category.name() + "." + sub.name()
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    markers = []
    for item in database.each_item():
        cell = cells.get(item.cell_id())
        if cell != top:
            fail(f"{path}: a marker in cell {cell}, not flat in {top}")
        for shape in marker_shapes(item):
            markers.append((categories[item.category_id()], shape))
    return set(categories.values()), markers


def metal1_space(layout, top, test):
    """Least space between the decap's and the neighbour's Metal1 in the trial, rails left out."""
    layer = layout.layer(*METAL1)
    regions = []
    for role in ("decap", "neighbour"):
        box = db.DBox(*test["cells"][role])
        area = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(0.5, 0.5).to_itype(layout.dbu)))
        area.merge()
        cell_box = db.Region(box.to_itype(layout.dbu))
        rails = db.Region()
        for level in (box.bottom, box.top):
            rails.insert(db.DBox(box.left - 1, level - RAIL, box.right + 1, level + RAIL).to_itype(layout.dbu))
        regions.append((area & cell_box) - rails)
    if not (regions[0].sized(1) & regions[1].sized(1)).is_empty():
        return 0.0
    pairs = regions[0].separation_check(regions[1], round(2.0 / layout.dbu), False, db.Region.Euclidian)
    distances = [pair_distance(pair) * layout.dbu for pair in pairs.each()]
    return round(min(distances), 3) if distances else None


def table(args):
    with open(args.tests) as handle:
        record = json.load(handle)
    tests = record["tests"]
    by_id = {test["id"]: test for test in tests}

    # The runner's log must show that every table ran to its end.
    with open(args.drc_log) as handle:
        log = handle.read()
    if "Traceback" in log or "generated an exception" in log:
        fail(f"{args.drc_log}: the DRC run broke off")
    if "KLayout DRC Check Passed" not in log and "KLayout DRC Check Failed" not in log:
        fail(f"{args.drc_log}: the DRC run has no verdict")
    started = log.count("tables selected:")
    ended = log.count("completed in")
    if started == 0 or started != ended:
        fail(f"{args.drc_log}: {started} tables started, {ended} completed")

    categories, markers = read_markers(args.report, record["top"])
    for rule in ("M1.a", "M1.b", "M1.e", "NW.b", "Cnt.a", "Gat.a", "Act.a", "pSD.c1"):
        if rule not in categories:
            fail(f"{args.report}: rule {rule} has no category, so its table did not run")

    # MAP EACH MARKER TO ITS TEST
    found = defaultdict(list)
    outside = defaultdict(int)
    for rule, shape in markers:
        center = shape.bbox().center()
        owner = next((test["id"] for test in tests if inside(test["box"], center)), None)
        if owner is None:
            outside[rule] += 1
        else:
            found[owner].append((rule, shape))

    def keys(test_id, anchor):
        return {shape_key(rule, shape, anchor[0], anchor[1]) for rule, shape in found[test_id]}

    layout = db.Layout()
    layout.read(record["gds"])
    top = layout.cell(record["top"])

    # A marker that the control of either cell shows at the same place is not the pair's. A control
    # marker that the pair lacks is counted as removed.
    rows = []
    removed = defaultdict(int)
    for test in tests:
        if test["kind"].endswith("control"):
            continue
        explained = set()
        for control_id, role in test["controls"]:
            # A control holds one cell or one row end, so its one anchor matches the test's anchor of that role.
            control_keys = keys(control_id, *by_id[control_id]["anchors"].values())
            own_keys = keys(test["id"], test["anchors"][role])
            explained |= {(role, key) for key in own_keys & control_keys}
            for key in control_keys - own_keys:
                removed[key.split()[0]] += 1
        added = defaultdict(list)
        for rule, shape in found[test["id"]]:
            anchors = test["anchors"]
            if any((role, shape_key(rule, shape, *anchors[role])) in explained for _, role in test["controls"]):
                continue
            added[rule].append(pair_distance(shape) if isinstance(shape, db.DEdgePair) else None)
        space = metal1_space(layout, top, test) if test["kind"] == "pair" else None
        rows.append((test, dict(added), space))

    # RESULT TABLE
    header = ["test", "kind", "neighbour", "side", "row", "neighbour_orient", "decap", "decap_orient",
              "result", "rules", "marker_distance_um", "metal1_space_um", "lef_metal1_space_um"]
    with open(args.result, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for test, added, space in rows:
            distances = []
            for rule in sorted(added):
                values = [value for value in added[rule] if value is not None]
                distances.append(f"{rule}:{min(values):.3f}" if values else f"{rule}:-")
            fields = [test["id"], test["kind"], test["neighbour"], test["side"], test["row"],
                      test["neighbour_orient"], test["decap"], test["decap_orient"],
                      "fail" if added else "pass", ",".join(sorted(added)) or "-", ",".join(distances) or "-",
                      "-" if space is None else f"{space:.3f}",
                      "-" if test.get("lef_space") is None else f"{test['lef_space']:.3f}"]
            handle.write("\t".join(fields) + "\n")

    # SUMMARY
    lines = []
    kinds = defaultdict(lambda: [0, 0])
    for test, added, _ in rows:
        kinds[test["kind"]][0] += 1
        kinds[test["kind"]][1] += bool(added)
    controls = [test for test in tests if test["kind"].endswith("control")]
    lines.append(f"trial: {len(record['neighbours'])} neighbour masters, {record['instances']} cells, "
                 f"{len(markers)} markers in {len(categories)} rule categories")
    lines.append(f"routed layout: {record['via_pads_beside_fillers']} Via1 pad sides beside a filler, least margin "
                 f"to the cell edge {record['least_via_pad_margin'][0]} um ({record['least_via_pad_margin'][1]})")
    for kind, (count, failed) in sorted(kinds.items()):
        lines.append(f"{kind}: {count} tests, {failed} fail")
    control_rules = defaultdict(set)
    for test in controls:
        for rule, _ in found[test["id"]]:
            control_rules[rule].add(test["neighbour"])
    for rule in sorted(control_rules):
        lines.append(f"control markers {rule}: {', '.join(sorted(control_rules[rule]))}")
    for rule in sorted(outside):
        lines.append(f"markers in no test box {rule}: {outside[rule]}")
    for rule in sorted(removed):
        lines.append(f"control markers that a pair or row end lacks {rule}: {removed[rule]}")
    by_rule = defaultdict(list)
    for test, added, space in rows:
        for rule, values in added.items():
            by_rule[rule].append((test, values, space))
    for rule in sorted(by_rule):
        failing = by_rule[rule]
        values = [value for _, distances, _ in failing for value in distances if value is not None]
        span = f", distances {min(values):.3f} to {max(values):.3f} um" if values else ""
        lines.append(f"{rule}: {len(failing)} tests fail{span}")
        for master in sorted({test["neighbour"] for test, _, _ in failing}):
            lines.append(f"  {master}")
    agree = disagree = 0
    for test, added, space in rows:
        if test["kind"] != "pair" or test.get("lef_space") is None:
            continue
        if (test["lef_space"] < M1B) == ("M1.b" in added):
            agree += 1
        else:
            disagree += 1
    lines.append(f"LEF Metal1 space under {M1B} um against M1.b: {agree} pairs agree, {disagree} disagree")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("build")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--stdcell-gds", required=True)
    step.add_argument("--sram-gds-dir", required=True)
    step.add_argument("--gds", required=True)
    step.add_argument("--tests", required=True)
    step = steps.add_parser("table")
    step.add_argument("--tests", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--drc-log", required=True)
    step.add_argument("--result", required=True)
    step.add_argument("--summary", required=True)
    args = parser.parse_args()
    start = time.time()
    build(args) if args.step == "build" else table(args)
    print(f"decap trial {args.step}: {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
