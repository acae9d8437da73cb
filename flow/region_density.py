#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TILE = 50.0                         # um
LEFT_OUT = r"fill|decap|tap"

# Tiles with less row area than this are left out of the maximum, because a sliver of row beside a
# macro or the keep-out reads full from a single cell.
TILE_ROWS = TILE * TILE / 4

MACROS = [(path, unit) for path in ("u_frame", "u_field") for unit in ("u_mb0", "u_mb1", "u_tr", "u_lv0", "u_lv1", "u_rc")]


def fail(message):
    sys.exit(f"region_density: {message}")


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "class": kind.group(1) if kind else "CORE"}
    return masters, sites


# DEF
def section(text, name):
    found = re.search(r"^" + name + r"\s+(\d+)\s*;(.*?)^END " + name, text, re.S | re.M)
    return (int(found.group(1)), found.group(2)) if found else (0, "")


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip()]


def read_def(path, masters, sites):
    if not Path(path).is_file():
        fail(f"no DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = tuple(float(v) / dbu for v in die.groups())

    rows = []
    for site, x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        if site not in sites:
            fail(f"no LEF site {site}")
        x0, y0 = float(x) / dbu, float(y) / dbu
        rows.append((x0, y0, x0 + int(count) * float(step) / dbu, y0 + sites[site][1]))
    if not rows:
        fail(f"{path} has no rows")

    declared, body = section(text, "COMPONENTS")
    components = []
    for s in statements(body):
        found = re.match(r"-\s+(\S+)\s+(\S+)", s)
        if not found:
            fail(f"unparsed component statement: {s[:80]}")
        name, master = re.sub(r"\\(.)", r"\1", found.group(1)), found.group(2)
        if master not in masters:
            fail(f"no LEF for {master}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", s)
        box = None
        if place:
            x, y = float(place.group(1)) / dbu, float(place.group(2)) / dbu
            width, height = masters[master]["size"]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        components.append({"name": name, "master": master, "box": box})
    if not components:
        fail(f"{path} has no components")
    if len(components) != declared:
        fail(f"{path} declares {declared} components and lists {len(components)}")

    blockages = []
    for s in statements(section(text, "BLOCKAGES")[1]):
        words = s.split()
        box = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)
        if len(words) > 1 and words[1] == "PLACEMENT" and "SOFT" not in s and "PARTIAL" not in s and box:
            blockages.append(tuple(float(v) / dbu for v in box.groups()))

    regions = []
    for s in statements(section(text, "REGIONS")[1]):
        name = re.match(r"-\s+(\S+)", s).group(1)
        boxes = [tuple(float(v) / dbu for v in b) for b in
                 re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", s)]
        regions += [(name if len(boxes) == 1 else f"{name} {i}", b) for i, b in enumerate(boxes)]
    return die, rows, components, blockages, regions


# GEOMETRY
def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(intervals, low, high):
    kept = []
    for x0, x1 in intervals:
        if high <= x0 or low >= x1:
            kept.append((x0, x1))
            continue
        if x0 < low:
            kept.append((x0, low))
        if high < x1:
            kept.append((high, x1))
    return kept


class Rows:
    # Row pieces left once the macros and the keep-out are cut out. The flow already cuts its rows
    # there, so this only matters for a DEF whose rows run through them.
    def __init__(self, rows, obstacles):
        self.rows = []
        for x0, y0, x1, y1 in sorted(rows, key=lambda r: r[1]):
            pieces = [(x0, x1)]
            for box in obstacles:
                if box[1] < y1 and y0 < box[3]:
                    pieces = subtract(pieces, box[0], box[2])
            self.rows.append((y0, y1, pieces))
        self.bottoms = [r[0] for r in self.rows]
        self.height = max(r[1] - r[0] for r in self.rows)

    def area(self, box):
        total = 0.0
        first = bisect.bisect_left(self.bottoms, box[1] - self.height)
        for y0, y1, pieces in self.rows[first:]:
            if y0 >= box[3]:
                break
            depth = min(y1, box[3]) - max(y0, box[1])
            if depth <= 0:
                continue
            total += depth * sum(max(0.0, min(x1, box[2]) - max(x0, box[0])) for x0, x1 in pieces)
        return total


def density(box, cells, rows, origin):
    cell_area = sum(area(clip(c, box)) for c in cells)
    row_area = rows.area(box)

    # Tiles of one grid from the die's corner, clipped to the region
    def tile(i, j):
        return (origin[0] + i * TILE, origin[1] + j * TILE, origin[0] + (i + 1) * TILE, origin[1] + (j + 1) * TILE)

    tiles = {}
    for cell in cells:
        part = clip(cell, box)
        if part[2] <= part[0] or part[3] <= part[1]:
            continue
        for i in range(int((part[0] - origin[0]) // TILE), int((part[2] - origin[0] - 1e-9) // TILE) + 1):
            for j in range(int((part[1] - origin[1]) // TILE), int((part[3] - origin[1] - 1e-9) // TILE) + 1):
                tiles[(i, j)] = tiles.get((i, j), 0.0) + area(clip(part, tile(i, j)))
    peak = (0.0, None, 0.0)
    for (i, j), used in tiles.items():
        piece = clip(tile(i, j), box)
        free = rows.area(piece)
        if free >= TILE_ROWS and used / free > peak[0]:
            peak = (used / free, piece, free)
    return cell_area, row_area, peak


# REGIONS
def find_macros(components, masters):
    found = {}
    problems = []
    for path, unit in MACROS:
        pattern = re.compile(path + r"\W+(.*\W)?" + unit + r"\W")
        hits = [c for c in components if masters[c["master"]]["class"] == "BLOCK" and pattern.search(c["name"] + ".")]
        if len(hits) != 1 or hits[0]["box"] is None:
            problems.append(f"{path}.{unit}: {len(hits)} placed macros match")
        else:
            found[(path, unit)] = hits[0]["box"]
    if problems:
        fail("macros not found: " + "; ".join(problems))
    return found


def channel(first, second):
    # The gap between the two macros of a buffer pair, whichever way they stand.
    low, high = sorted((first, second), key=lambda b: (b[1], b[0]))
    if low[0] < high[2] and high[0] < low[2]:
        return (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
    left, right = sorted((first, second))
    return (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))


def plan_regions(die, keepout, macros, def_regions, core):
    frame = [macros[("u_frame", "u_mb0")], macros[("u_frame", "u_mb1")]]
    field = [macros[("u_field", "u_mb0")], macros[("u_field", "u_mb1")]]
    regions = [
        ("west band", (die[0], max(b[3] for b in field), keepout[0], min(b[1] for b in frame))),
        ("frame buffer channel", channel(*frame)),
        ("field buffer channel", channel(*field)),
        ("north band", (max(b[2] for b in frame), keepout[3], die[2], die[3])),
        ("south band", (max(b[2] for b in field), die[1], die[2], keepout[1])),
        ("east region", (keepout[2], keepout[1], die[2], keepout[3])),
    ]
    regions += def_regions
    regions.append(("core", core))
    return regions


def main():
    parser = argparse.ArgumentParser(description="Standard-cell density of each region of a placed floorplan.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    args = parser.parse_args()

    masters, sites = read_lef(args.lef)
    die, rows, components, blockages, def_regions = read_def(args.layout, masters, sites)
    if not blockages:
        fail(f"{args.layout} has no keep-out (hard placement blockage)")
    keepout = max(blockages, key=area)
    macros = find_macros(components, masters)

    # CELLS
    # The kit's tapcell step only cuts the rows, so a placed DEF holds no tap cells. Any found are
    # left out with the fill and decaps.
    left_out = {kind: 0 for kind in ("fill", "decap", "tap")}
    cells = []
    cell_area = macro_area = 0.0
    unplaced = 0
    for component in components:
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            macro_area += area((0, 0) + master["size"])
            continue
        kind = re.search(LEFT_OUT, component["master"], re.I)
        if kind:
            left_out[kind.group(0).lower()] += 1
            continue
        cell_area += area((0, 0) + master["size"])
        if component["box"] is None:
            unplaced += 1
        else:
            cells.append(component["box"])

    # UTILIZATION AND KEEP-OUT
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    usable = area(core) - area(keepout)
    print(f"die          {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {area(die):,.0f} um2")
    print(f"keep-out     {keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} um at x {keepout[0]:.2f} to "
          f"{keepout[2]:.2f}, y {keepout[1]:.2f} to {keepout[3]:.2f}, {100 * area(keepout) / area(die):.2f}% of the die")
    print(f"utilization  {100 * (cell_area + macro_area) / usable:.2f}% (placed cells {cell_area:,.0f} um2, "
          f"macros {macro_area:,.0f} um2, core less keep-out {usable:,.0f} um2)")
    print(f"cells        {len(cells)} placed, {unplaced} unplaced; left out {left_out['fill']} fill, "
          f"{left_out['decap']} decap, {left_out['tap']} tap")
    print()

    # DENSITY BY REGION
    free_rows = Rows(rows, list(macros.values()) + [keepout])
    print(f"{'region':22s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} {'cells um2':>11s} {'rows um2':>11s} "
          f"{'density':>8s} {'tile max':>8s}  densest tile")
    for name, box in plan_regions(die, keepout, macros, def_regions, core):
        head = f"{name:22s} {box[0]:8.2f} {box[1]:8.2f} {box[2]:8.2f} {box[3]:8.2f}"
        if box[2] <= box[0] or box[3] <= box[1]:
            print(f"{head}  no area")
            continue
        inside = [c for c in cells if c[0] < box[2] and box[0] < c[2] and c[1] < box[3] and box[1] < c[3]]
        used, free, (peak, tile, tile_rows) = density(box, inside, free_rows, die[:2])
        if free <= 0:
            print(f"{head} {used:11,.0f} {free:11,.0f}  no rows")
            continue
        where = f"x {tile[0]:.0f} to {tile[2]:.0f}, y {tile[1]:.0f} to {tile[3]:.0f}, {tile_rows:,.0f} um2 of rows" \
            if tile else "none"
        print(f"{head} {used:11,.0f} {free:11,.0f} {100 * used / free:7.2f}% {100 * peak:7.2f}%  {where}")
    print()
    print(f"Tiles are {TILE:.0f} um squares from the die's corner, clipped to each region; tiles with less than "
          f"{TILE_ROWS:.0f} um2 of rows are left out of the maximum.")


if __name__ == "__main__":
    main()
