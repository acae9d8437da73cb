import argparse
import csv
import json
import sys
from pathlib import Path


def read_rows(path):
    if not path.is_file():
        sys.exit(f"missing {path}")
    with path.open(newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
             for cells in [header, *rows]]
    return "\n".join([rule, lines[0], rule, *lines[1:], rule])


parser = argparse.ArgumentParser()
parser.add_argument("record", type=Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--title", default="Exceptions")
arguments = parser.parse_args()

if not arguments.report.is_file():
    sys.exit(f"missing {arguments.report}")
figures = json.loads(arguments.report.read_text())["checks"]["exceptions"]["figures"]
signoff_exceptions = figures["exceptions"]["value"]
signoff_endpoints = figures["excepted_endpoints"]["value"]

# EXCEPTIONS BY SOURCE LINE
exceptions = {}
for mode in arguments.modes:
    for row in read_rows(arguments.record / mode / "exceptions.tsv"):
        entry = exceptions.setdefault(row["source"], {"command": row["command"], "modes": {}})
        entry["modes"][mode] = row

def line_order(source):
    name, line = source.rsplit(":", 1)
    return name != "common.sdc", name, int(line)


exceptions = dict(sorted(exceptions.items(), key=lambda item: line_order(item[0])))
rows = []
for source, entry in exceptions.items():
    counts = []
    for mode in arguments.modes:
        row = entry["modes"].get(mode)
        if row is None:
            counts.append("")
        elif row["sides"] == "case":
            counts.append("case")
        elif row["covered"] == row["reached"]:
            counts.append(row["covered"])
        else:
            counts.append(f"{row['covered']} ({row['reached']})")
    rows.append([source, *counts])

print(arguments.title)
print("=" * len(arguments.title))
print()
print(table(["source", *arguments.modes], rows))
print()

# ENDPOINTS BY KIND AND CLOCK
detail = []
for source, entry in exceptions.items():
    for mode in arguments.modes:
        row = entry["modes"].get(mode)
        if row and row["sides"] != "case" and int(row["covered"]):
            detail.append([source, mode, row["sides"], row["covered"], row["kinds"].replace(";", " "),
                           row["clocks"].replace(";", " ")])
print(table(["source", "mode", "sides", "covered", "kinds", "clocks"], detail))
print()

# TOTALS AGAINST SIGN-OFF
paths = [row for entry in exceptions.values() for row in entry["modes"].values() if row["sides"] != "case"]
covered = sum(int(row["covered"]) for row in paths)
reached = sum(int(row["reached"]) for row in paths)
endpoint_rows = [row for mode in arguments.modes
                 for row in read_rows(arguments.record / mode / "endpoints.tsv")]
distinct = len({(row["mode"], row["pin"]) for row in endpoint_rows if row["covered"] == "yes"})
totals = [
    ["exception commands (source lines)", len(exceptions), signoff_exceptions],
    ["endpoints covered, summed over exceptions and modes", covered, signoff_endpoints],
    ["endpoints reached on either side, summed likewise", reached, signoff_endpoints],
    ["distinct covered endpoints, summed over modes", distinct, ""],
]
print(table(["figure", "count", "sign-off"], totals))
print()

# SCAN ENABLE
for mode in arguments.modes:
    path = arguments.record / mode / "scan_enable.tsv"
    if not path.is_file():
        continue
    pins = read_rows(path)
    result = []
    for clock in sorted({row["clock"] for row in pins}):
        own = [row for row in pins if row["clock"] == clock]
        result.append([clock, len(own), min(float(row["setup_slack_ns"]) for row in own),
                       min(float(row["hold_slack_ns"]) for row in own)])
    print(f"SCE pins in {mode}, own-clock paths from scan_en")
    print()
    print(table(["clock", "pins", "worst setup (ns)", "worst hold (ns)"],
                [[clock, count, f"{setup:+.4f}", f"{hold:+.4f}"] for clock, count, setup, hold in result]))
    print()
