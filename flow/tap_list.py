#!/usr/bin/env python3
"""Write the block's supply pads and signal pins, as the routed DEF places them, to a CSV file."""

import argparse
import csv
import re
import sys


def transform(rect, orient, origin):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        pin = {"name": words[1], "net": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
        layer, rects = None, []

        # Each PORT, or the pin itself where it has none, gives shapes and then one placement.
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2
                rects.append((layer, tuple(int(words[index + k]) for k in (1, 2, 5, 6))))
                index += 8
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
                for shape_layer, rect in rects:
                    pin["shapes"].append((shape_layer, transform(rect, orient, origin)))
                rects = []
                index += 6
                continue
            index += 1
        pins.append(pin)
    return units, die, pins


def edge(box, die):
    gaps = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    rows = []
    for pin in pins:
        if not pin["shapes"]:
            sys.exit(f"{args.def_file}: pin {pin['name']} has no placed shape")
        for layer, box in pin["shapes"]:
            kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
            rows.append([kind, pin["name"], pin["net"], pin["direction"].lower(), layer, edge(box, die)]
                        + [f"{value / units:.3f}" for value in box])

    # Supply pads first, then the signal pins, each by edge and along it.
    rows.sort(key=lambda row: (row[0] != "supply", row[5], float(row[6]), float(row[7])))
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["kind", "pin", "net", "direction", "layer", "edge",
                         "x_min_um", "y_min_um", "x_max_um", "y_max_um"])
        writer.writerows(rows)

    supplies = sum(1 for row in rows if row[0] == "supply")
    print(f"{args.output}: {supplies} supply pads, {len(rows) - supplies} signal pin shapes, "
          f"{sum(1 for pin in pins if pin['use'] not in ('POWER', 'GROUND'))} signal pins")


if __name__ == "__main__":
    main()
