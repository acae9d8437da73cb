#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

LOW_LAYERS = ("Metal1", "Metal2")
LOW_VIAS = ("Via1", "Via2")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def rows_of(path):
    rows = set()
    height = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                rows.add(int(line.split()[4]))
            elif line.startswith("NETS "):
                break
    ordered = sorted(rows)
    height = min(b - a for a, b in zip(ordered, ordered[1:]) if b > a)
    return ordered, height


def boxes_of(path, margin):
    """Boxes of signal wires and vias on the two lowest metals, grown by the margin."""
    boxes = []
    in_nets = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                in_nets = stripped.startswith("NETS ")
                continue
            if stripped.startswith("END NETS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            _, _, routing = text.partition("+ ROUTED")
            for element in re.split(r"\bNEW\b", routing):
                words = element.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                for x, y in POINT.findall(element):
                    if "RECT" in element and len(points) == 1:
                        break
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if not points:
                    continue
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
                via = next((word for word in words[1:] if word.startswith(LOW_VIAS)), None)
                if layer in LOW_LAYERS and rect:
                    x, y = points[0]
                    dx0, dy0, dx1, dy1 = map(int, rect.groups())
                    boxes.append((x + dx0 - margin, y + dy0 - margin, x + dx1 + margin, y + dy1 + margin))
                elif via or (layer in LOW_LAYERS and len(points) > 1):
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    boxes.append((min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Stretches of each row under signal wires on Metal1 and Metal2")
    parser.add_argument("def_file")
    parser.add_argument("--margin", type=int, default=100, help="growth of each shape, database units")
    parser.add_argument("--out", required=True, help="Tcl file that sets busy_spans to {y x0 x1} triples")
    args = parser.parse_args()

    rows, height = rows_of(args.def_file)
    spans = defaultdict(list)
    for x0, y0, x1, y1 in boxes_of(args.def_file, args.margin):
        first = (y0 - rows[0]) // height
        last = (y1 - rows[0]) // height
        for index in range(max(first, 0), last + 1):
            row_y = rows[0] + index * height
            if row_y < y1 and row_y + height > y0:
                spans[row_y].append((x0, x1))

    count = 0
    with open(args.out, "w") as out:
        out.write(f"# Written by busy_rows.py from {args.def_file}\nset busy_spans {{\n")
        for row_y in sorted(spans):
            merged = []
            for x0, x1 in sorted(spans[row_y]):
                if merged and x0 <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], x1)
                else:
                    merged.append([x0, x1])
            for x0, x1 in merged:
                out.write(f"{{{row_y} {x0} {x1}}}\n")
                count += 1
        out.write("}\n")
    print(f"busy_rows: {count} busy stretches in {len(spans)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
