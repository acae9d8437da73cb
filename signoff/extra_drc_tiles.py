#!/usr/bin/env python3
"""Run the kit's extra DRC rules on overlapping tiles of a GDS and merge the markers."""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

EDGE_UM = 1.5     # markers this close to a cut edge come from the cut itself


# TILES
def cut_tiles(gds, top_name, columns, rows, overlap, out, only):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"extra DRC: no cell {top_name} in {gds}")
    die = top.dbbox()
    width = die.width() / columns
    height = die.height() / rows
    tiles = []
    for column in range(columns):
        for row in range(rows):
            box = db.DBox(max(die.left, die.left + column * width - overlap),
                          max(die.bottom, die.bottom + row * height - overlap),
                          min(die.right, die.left + (column + 1) * width + overlap),
                          min(die.top, die.bottom + (row + 1) * height + overlap))
            name = f"tile_{column}_{row}"
            if only and name not in only:
                continue
            part = db.Layout()
            part.dbu = layout.dbu
            clipped = layout.clip(top.cell_index(), box)
            part.create_cell(top_name).copy_tree(layout.cell(clipped))
            part.write(str(out / f"{name}.gds"))
            tiles.append((name, box))
    return die, tiles


# DECK RUNS
def run_tile(deck, top_name, threads, out, name):
    # The wrapper only makes the deck's per-rule lines appear as they are printed.
    wrapper = out / "deck.drc"
    command = ["klayout", "-b", "-r", str(wrapper), "-rd", f"input={out / (name + '.gds')}",
               "-rd", f"topcell={top_name}", "-rd", f"report={out / (name + '.lyrdb')}",
               "-rd", f"threads={threads}", "-rd", "run_mode=deep", "-rd", f"log={out / (name + '.klog')}"]
    start = time.time()
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return name, status, time.time() - start


# MARKERS
def marker_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge")):
        if getattr(value, test)():
            shape = getattr(value, get)()
            return shape if test == "is_box" else shape.bbox()
    return None


def placements(database, cell_id, top_id):
    # A deep run reports a marker in the frame of the cell that holds it; a cell cut by the tile
    # border is one such cell. Each chain of references up to the top gives one placement.
    if cell_id == top_id:
        return [db.DCplxTrans()]
    found = []
    for reference in database.cell_by_id(cell_id).each_reference():
        for upper in placements(database, reference.parent_cell_id, top_id):
            found.append(upper * reference.trans)
    return found


def near_cut(box, tile, die):
    cuts = [(tile.left > die.left, box.left - tile.left), (tile.right < die.right, tile.right - box.right),
            (tile.bottom > die.bottom, box.bottom - tile.bottom), (tile.top < die.top, tile.top - box.top)]
    return any(is_cut and gap < EDGE_UM for is_cut, gap in cuts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--top", default="mauke_dct")
    parser.add_argument("--tiles", default="5x4", help="columns x rows")
    parser.add_argument("--overlap", type=float, default=10.0, help="um added on each cut side")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="+", default=[], help="run these tiles alone")
    parser.add_argument("--reuse", action="store_true", help="read the reports of an earlier run again")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = pathlib.Path(args.deck).resolve()
    if not deck.is_file():
        sys.exit(f"extra DRC: no deck {deck}")
    (out / "deck.drc").write_text(f'$stdout.sync = true\ninstance_eval(File.read("{deck}"), "{deck}")\n')
    columns, rows = (int(n) for n in args.tiles.split("x"))
    die, tiles = cut_tiles(args.gds, args.top, columns, rows, args.overlap, out, args.only)
    if not tiles:
        sys.exit(f"extra DRC: no tile named {' '.join(args.only)}")
    print(f"{len(tiles)} tiles of {die.width() / columns:.1f} x {die.height() / rows:.1f} um, "
          f"{args.overlap:g} um overlap, {args.jobs} at a time with {args.threads} threads")

    failed = []
    if not args.reuse:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = [pool.submit(run_tile, deck, args.top, args.threads, out, name) for name, _ in tiles]
            for run in concurrent.futures.as_completed(runs):
                name, status, seconds = run.result()
                print(f"{name}: exit {status}, {seconds:.0f} s", flush=True)
                if status != 0:
                    failed.append(name)

    counts = {}
    cut_markers = 0
    for name, box in tiles:
        report = out / f"{name}.lyrdb"
        if not report.is_file() and name not in failed:
            failed.append(name)
        if name in failed:
            continue
        database = rdb.ReportDatabase("tile")
        database.load(str(report))
        top_id = database.cell_by_qname(args.top).rdb_id()
        for category in database.each_category():
            for item in database.each_item_per_category(category.rdb_id()):
                local = [b for b in (marker_box(v) for v in item.each_value()) if b is not None]
                frames = placements(database, item.cell_id(), top_id)
                if not local or not frames:
                    counts.setdefault(category.name(), []).append((name, None))
                    continue
                for frame in frames:
                    boxes = [frame * b for b in local]
                    if all(near_cut(b, box, die) for b in boxes):
                        cut_markers += 1
                    else:
                        counts.setdefault(category.name(), []).append((name, boxes[0].center()))

    print(f"{cut_markers} markers within {EDGE_UM} um of a cut edge left out")
    for rule, places in sorted(counts.items()):
        print(f"rule {rule}: {len(places)} markers, first in {places[0][0]} at {places[0][1]}")
    if failed:
        print(f"EXTRA DRC FAIL: no report from {', '.join(sorted(failed))}")
        return 1
    if counts:
        print(f"EXTRA DRC FAIL: {sum(len(p) for p in counts.values())} markers of {len(counts)} rules")
        return 1
    print(f"EXTRA DRC PASS: {len(tiles)} tiles, no marker away from the cuts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
