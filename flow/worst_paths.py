#!/usr/bin/env python3
import argparse
import re
import sys

# The worst path of each report that report_paths.tcl wrote, by record, corner and check.
parser = argparse.ArgumentParser()
parser.add_argument("records", nargs="+", help="NAME=FOLDER, a timing record's folder with paths/")
parser.add_argument("--mode", required=True)
parser.add_argument("--corners", nargs="+", required=True)
args = parser.parse_args()

for record in args.records:
    name, _, folder = record.partition("=")
    for corner in args.corners:
        for check in ("setup", "hold"):
            path = f"{folder}/paths/{args.mode}_{corner}_{check}.rpt"
            try:
                text = open(path).read()
            except OSError as error:
                sys.exit(f"worst_paths: {error}")
            worst = None
            for block in text.split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = re.search(r"Endpoint: (\S+)", block)
                slack = re.search(r"(-?[\d.]+)\s+slack", block)
                if not end or not slack:
                    sys.exit(f"worst_paths: unparsed path in {path}")
                if worst is None or float(slack.group(1)) < worst[0]:
                    worst = (float(slack.group(1)), start, end.group(1))
            if worst is None:
                sys.exit(f"worst_paths: no path in {path}")
            print(f"{name:8s} {corner:16s} {check:5s} {worst[0]:+.3f}  {worst[1]} -> {worst[2]}")
