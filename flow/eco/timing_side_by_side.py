#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}


class InputError(Exception):
    pass


def read_paths(report):
    """Paths of a report_checks report, as {(group, startpoint, endpoint): slack in ns}."""
    if not report.is_file():
        raise InputError(f"missing report {report}")
    paths = {}
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise InputError(f"cannot read the path from {start.group(1) if start else '?'} in {report}")
        key = (group.group(1).strip(), start.group(1), end.group(1))
        paths[key] = min(float(slack.group(1)), paths.get(key, float("inf")))
    if not paths:
        raise InputError(f"no path in {report}")
    return paths


def stage_slacks(folder):
    """Worst slacks that the stage's timing session wrote, as {check: ns}."""
    path = folder / "slacks.txt"
    if not path.is_file():
        raise InputError(f"missing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise InputError(f"cannot read '{line}' in {path}")
        slacks[words[2]] = float(words[3])
    return slacks


def worst(paths):
    key = min(paths, key=paths.get)
    return key, paths[key]


def agree(figure, paths, where):
    """The worst path of a report must carry the worst slack that its session gave."""
    _, slack = worst(paths)
    if abs(slack - figure) > 0.0001:
        raise InputError(f"{where}: the report's worst path has {slack:.4f} ns, the session's figure is {figure:.6f} ns")


def listed_to(paths, group):
    """The best slack that a report lists in a path group, or None."""
    slacks = [slack for key, slack in paths.items() if key[0] == group]
    return max(slacks) if slacks else None


def ordered(names, figures):
    """Modes and corners in the order of sign-off's figures, others after them."""
    keys = " ".join(figures)
    return sorted(names, key=lambda name: (keys.find(f"_{name}_") % (len(keys) + 1), name))


def compare(mode, corner, check, signoff_paths, stage_paths, bound):
    """Rows for sign-off's worst path and, where it differs, the stage's, with any problems."""
    rows, problems = [], []
    signoff_worst, _ = worst(signoff_paths)
    stage_worst, _ = worst(stage_paths)
    for side, path in (("sign-off", signoff_worst), ("stage", stage_worst)):
        if side == "stage" and path == signoff_worst:
            continue
        group, start, end = path
        cells = []
        for name, paths in (("sign-off", signoff_paths), ("stage", stage_paths)):
            if path in paths:
                cells.append(f"{paths[path]:.4f}")
                continue
            cells.append("not listed")
            last = listed_to(paths, group)
            extent = f", whose {group} paths reach {last:.4f} ns" if last is not None else ""
            problems.append(f"{mode} {corner} {check}: {side}'s worst path {start} -> {end} "
                            f"is not in the {name} report{extent}")
        difference = ""
        if path in signoff_paths and path in stage_paths:
            value = (stage_paths[path] - signoff_paths[path]) * 1000
            difference = f"{value:+.1f}"
            if abs(value) > bound:
                problems.append(f"{mode} {corner} {check}: {value:+.1f} ps at {end}")
        rows.append((mode, corner, check, side, end, start, *cells, difference))
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description="Worst paths of an ECO stage's timing beside sign-off's.")
    parser.add_argument("stage", type=Path, help="the stage's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("signoff", type=Path, help="sign-off output folder, with report.json and timing/MODE/CORNER/")
    parser.add_argument("--bound-ps", type=float, default=20.0, help="largest difference that passes (20 ps)")
    parser.add_argument("--modes", nargs="+", help="modes to compare (default: every mode that sign-off timed)")
    parser.add_argument("--corners", nargs="+", help="corners to compare (default: every corner of each mode)")
    args = parser.parse_args()

    rows, problems = [], []
    try:
        report = args.signoff / "report.json"
        if not report.is_file():
            raise InputError(f"missing {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        timing = args.signoff / "timing"
        modes = args.modes or ordered([path.name for path in timing.glob("*") if path.is_dir()], figures)
        if not modes:
            raise InputError(f"no modes in {timing}")
        for mode in modes:
            corners = args.corners or ordered([path.name for path in (timing / mode).glob("*") if path.is_dir()],
                                              figures)
            if not corners:
                raise InputError(f"no corners in {timing / mode}")
            for corner in corners:
                stage_folder = args.stage / mode / corner
                stage_figures = stage_slacks(stage_folder)
                for check, name in CHECKS.items():
                    signoff_paths = read_paths(timing / mode / corner / name)
                    stage_paths = read_paths(stage_folder / name)
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        raise InputError(f"{report} has no {key}")
                    if check not in stage_figures:
                        raise InputError(f"{stage_folder / 'slacks.txt'} has no {check} slack")
                    agree(figures[key], signoff_paths, f"sign-off {mode} {corner} {check}")
                    agree(stage_figures[check], stage_paths, f"stage {mode} {corner} {check}")
                    new_rows, new_problems = compare(mode, corner, check, signoff_paths, stage_paths, args.bound_ps)
                    rows += new_rows
                    problems += new_problems
    except (InputError, OSError, ValueError) as error:
        print(f"timing side by side: {error}", file=sys.stderr)
        return 1

    # Each side's worst path is looked up in the other's report.
    header = ("mode", "corner", "check", "worst of", "endpoint", "startpoint", "sign-off ns", "stage ns", "diff ps")
    table = [header] + rows
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.rjust(width) if column >= 6 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
    differences = [abs(float(row[8])) for row in rows if row[8]]
    print(f"{len(rows)} paths, largest difference {max(differences, default=0):.1f} ps, bound {args.bound_ps:g} ps")
    for problem in problems:
        print(f"fails: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
