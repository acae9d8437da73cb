#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from capture_test import CaptureError, read_waivers
from tie_gate import GATE_CELL, TieError, tie

VERDICTS = ("equivalent", "not-equivalent", "undecided")


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def folder_name(instance, value):
    return re.sub(r"[^\w.]", "_", instance) + f"_stuck{value}"


# ONE PROOF
def prove(template, golden, instance, value, out, timeout):
    folder = os.path.join(out, folder_name(instance, value))
    os.makedirs(folder, exist_ok=True)
    tied = os.path.join(folder, "tied.v")
    proof_folder = os.path.join(folder, "equiv")
    log = os.path.join(folder, "proof.log")
    result = {"instance": instance, "value": value, "log": log, "checker": None, "differences": []}

    start = time.monotonic()
    try:
        text, _, _ = tie(open(golden).read(), instance, "GATE", value, GATE_CELL)
    except (OSError, TieError) as error:
        result.update(verdict="not run", note=str(error), seconds=0.0)
        return result
    open(tied, "w").write(text)

    # The proof command is a whole make call, so on a time-out its own process group goes with it.
    command = template.replace("{golden}", golden).replace("{revised}", tied).replace("{folder}", proof_folder)
    with open(log, "w") as output:
        process = subprocess.Popen(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    result["seconds"] = time.monotonic() - start

    verdict_path = os.path.join(proof_folder, "verdict.txt")
    if status is None:
        result.update(verdict="time-out", note=f"stopped after {timeout} s")
        return result
    if not os.path.exists(verdict_path):
        result.update(verdict="not run", note=f"no verdict, exit {status}")
        return result
    fields = open(verdict_path).read().split()
    if len(fields) != 3 or fields[0] not in VERDICTS or not all(field.isdigit() for field in fields[1:]):
        result.update(verdict="not run", note=f"verdict unreadable: {' '.join(fields)}")
        return result
    result["verdict"] = fields[0]
    result["checker"] = int(fields[1])
    result["points"] = int(fields[2])
    if (fields[0] == "equivalent") != (status == 0):
        result.update(verdict="not run", note=f"verdict {fields[0]} with exit {status}")
    elif fields[0] == "undecided":
        result["note"] = "no answer within the budget or the design refused, see the checker's log"
    differences = os.path.join(proof_folder, "differences.txt")
    if os.path.exists(differences):
        result["differences"] = [line.strip() for line in open(differences) if line.strip()]
    return result


# REPORT
def write_table(path, header, results, summary):
    rows = [("gate", "stuck at", "verdict", "checker s", "total s")]
    for result in results:
        checker = "" if result["checker"] is None else str(result["checker"])
        rows.append((result["instance"], str(result["value"]), result["verdict"], checker, f"{result['seconds']:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = list(header) + [""]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    notes = []
    for result in results:
        name = f"{result['instance']} stuck-at-{result['value']}"
        if result["verdict"] == "not-equivalent":
            listed = result["differences"]
            shown = "all" if len(listed) == result["points"] else f"first {len(listed)}"
            notes.append(f"differs: {name} at {result['points']} points, {shown}: {', '.join(listed)}")
        elif result["verdict"] != "equivalent":
            where = f" ({result['log']})" if os.path.exists(result["log"]) else ""
            notes.append(f"unproved: {name}: {result['verdict']}, {result.get('note', 'no note')}{where}")
    lines += [""] + notes + ([""] if notes else []) + summary
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--waivers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prove", required=True,
                        help="proof command, with {golden}, {revised} and {folder} for the two netlists and its folder")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a proof")
    args = parser.parse_args()

    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    golden = os.path.abspath(os.path.join(args.out, "untied.v"))
    try:
        waivers = read_waivers(args.waivers)
        if not waivers:
            raise CaptureError(f"no waiver in {args.waivers}")
        shutil.copyfile(args.netlist, golden)
    except (OSError, CaptureError) as error:
        print(f"CAPTURE WAIVERS FAIL: {error}")
        return 1
    print(f"capture waivers: {len(waivers)} from {args.waivers}, {args.jobs} proofs at a time")

    def run(waiver):
        instance, value = waiver
        return prove(args.prove, golden, instance, value, os.path.abspath(args.out), args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, waivers))

    proved = [result for result in results if result["verdict"] == "equivalent"]
    header = ["Proof of the capture test's waivers, written by signoff/capture_waiver_proof.py "
              "(make capture-waiver-proof)",
              f"netlist {os.path.abspath(args.netlist)} (SHA-256 {sha256(golden)})",
              f"waivers {os.path.abspath(args.waivers)}",
              "each: the netlist with that GATE pin tied to the stuck value against the netlist as written, "
              "register by register, scan_en 0 and test_mode 1",
              "equivalent: no capture pattern detects the fault"]
    summary = [f"{len(proved)} of {len(results)} waivers proved",
               f"run time: {time.monotonic() - start:.0f} s, {args.jobs} proofs at a time"]
    passed = len(proved) == len(results)
    summary.append("CAPTURE WAIVERS PROVED" if passed else "CAPTURE WAIVERS FAIL")
    write_table(os.path.join(args.out, "capture_waiver_proof.txt"), header, results, summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
