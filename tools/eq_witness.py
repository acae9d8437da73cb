#!/usr/bin/env python3
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    differences = report.get("comparison", {}).get("differences") or []
    failing = {entry.get("golden"): entry for entry in report.get("diagnosis", {}).get("failing") or []}
    for difference in differences:
        witness = difference.get("witness")
        if witness is None:
            continue
        point = difference["golden"]
        print(f"point {point}")
        print(f"frames {difference.get('frames', 0)}")
        print(f"complete {'yes' if difference.get('witness_complete') else 'no'}")
        values = failing.get(point, {}).get("values")
        if values and len(values) == 2:
            print(f"values {values[0]} {values[1]}")
        for name, value in sorted(witness.items()):
            print(f"leaf {name} {value}")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
