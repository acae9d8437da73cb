#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

import scan_shift

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "capture_tb.sv")
BENCH_TOP = "capture_tb"
GATE_CELL = "sg13g2_slgcp_1"
WORD = 64
DONE_LINE = "CAPTURE RUN DONE"
WINDOW_ERROR = "capture window:"


class CaptureError(Exception):
    pass


# NETLIST
def read_design(netlist_path, model_paths, gate_cell):
    ports, instances = scan_shift.read_netlist(netlist_path)
    netlist = scan_shift.Netlist(ports, instances, scan_shift.read_outputs(model_paths))
    _, chains, problems = scan_shift.trace_chains(netlist)
    if problems:
        raise CaptureError(f"scan trace: {len(problems)} errors, first: {problems[0]}")
    if not chains:
        raise CaptureError("scan trace: no chain")

    loads = defaultdict(int)
    for instance, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if netlist.driver.get(net) != (instance, pin):
                    loads[net] += 1

    flops = Counter()
    for cell, pins in instances.values():
        if scan_shift.SCAN_FLOP_PINS <= pins.keys():
            kind, where, _ = netlist.source(pins["CLK"][0])
            if kind == "cell" and instances[where][0] == gate_cell:
                flops[where] += 1

    gates = []
    for instance in sorted(i for i, (cell, _) in instances.items() if cell == gate_cell):
        pins = instances[instance][1]
        kind, clock, _ = netlist.source(pins["CLK"][0], through_gates=True)
        # The bench pulses clk alone in capture, so a gate on another clock would never be tested.
        if (kind, clock) != ("port", "clk"):
            raise CaptureError(f"{instance}: clock comes from {kind} {clock}, not from clk")
        gates.append({"instance": instance, "fanout": loads[pins["GATE"][0]], "flops": flops[instance],
                      "test_enable": describe(netlist, pins["SCE"][0])})
    if not gates:
        raise CaptureError(f"no {gate_cell} in {netlist_path}")
    return chains, gates


def describe(netlist, net):
    kind, where, inverted = netlist.source(net)
    text = f"{'inverted ' if inverted else ''}{kind} {where}"
    if kind == "cell":
        cell, pins = netlist.instances[where]
        inputs = sorted({" ".join(map(str, netlist.source(nets[0])[:2])) for pin, nets in pins.items()
                         if pin != "X" and pin != "Y" and nets})
        text += f" ({cell} of {', '.join(inputs)})"
    return text


def check_gate_model(model_paths, gate_cell):
    # A force on the port itself reaches every load of the net, so the fault goes on the cell's own copy
    # of the pin, which the kit's model calls delayed_GATE.
    for path in model_paths:
        text = open(path).read()
        module = re.search(rf"\bmodule\s+{gate_cell}\b(.*?)\bendmodule\b", text, re.S)
        if module:
            if not re.search(r"\bdelayed_GATE\b", module.group(1)):
                raise CaptureError(f"the model of {gate_cell} in {path} has no delayed_GATE")
            return
    raise CaptureError(f"no model of {gate_cell}")


def escaped(instance):
    return instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else f"\\{instance} "


def write_inputs(folder, chains, gates):
    with open(os.path.join(folder, "chains.f"), "w") as output:
        output.write(f"+chains={len(chains)}\n")
        for chain, (members, _, _) in sorted(chains.items()):
            output.write(f"+length{chain}={len(members)}\n")
    with open(os.path.join(folder, "capture_faults.svh"), "w") as output:
        output.write("// Written by signoff/capture_test.py from the netlist under test\n")
        output.write("task automatic plant_fault(input int gate);\n  case (gate)\n")
        for number, gate in enumerate(gates, 1):
            output.write(f"    {number}: force dut.{escaped(gate['instance'])}.delayed_GATE = stuck_value;\n")
        output.write('    default: $fatal(1, "no clock gate %0d", gate);\n  endcase\nendtask\n\n')
        output.write(f"localparam int GATES = {len(gates)};\n\n")
        output.write("function automatic logic [GATES-1:0] gate_enables();\n")
        for number, gate in enumerate(gates):
            output.write(f"  gate_enables[{number}] = dut.{escaped(gate['instance'])}.GATE;\n")
        output.write("endfunction\n")


# SIMULATION
def simulate(command, netlist, folder, name, plusargs, timeout, bench=BENCH, top=BENCH_TOP, done_line=DONE_LINE):
    run_folder = os.path.join(folder, "runs", name)
    os.makedirs(run_folder, exist_ok=True)
    responses = os.path.join(run_folder, "responses.txt")
    log = os.path.join(run_folder, "sim.log")
    arguments = shlex.split(command) + [netlist, bench, f"+incdir+{folder}", "--top", top,
                                        "-f", os.path.join(folder, "chains.f"),
                                        f"+responses={responses}"] + plusargs
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    lines = [line.strip() for line in open(log) if line.strip()]
    finished = status == 0 and lines and lines[-1] == done_line
    return {"name": name, "log": log, "responses": responses, "status": status, "finished": finished,
            "lines": lines, "seconds": time.monotonic() - start}


def read_responses(path, chains):
    responses = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "enables":
            continue
        pattern, chain = int(fields[0]), int(fields[1])
        bits = "".join(word[::-1] for word in fields[2:])[:len(chains[chain][0])].lower()
        responses[(pattern, chain)] = bits
    return responses


def compare(good, faulty, patterns, chains):
    detecting = []
    first_bits = None
    for pattern in range(patterns):
        differences = []
        for chain in sorted(chains):
            expected = good.get((pattern, chain))
            seen = faulty.get((pattern, chain))
            if expected is None or seen is None:
                raise CaptureError(f"pattern {pattern}, chain {chain} missing from a response")
            for position, (e, s) in enumerate(zip(expected, seen)):
                if e in "01" and s in "01" and e != s:
                    differences.append((chain, position))
        if differences:
            detecting.append(pattern)
            if first_bits is None:
                chain, position = differences[0]
                members = chains[chain][0]
                first_bits = (len(differences), members[len(members) - 1 - position])
    return detecting, first_bits


def read_enables(path, gates):
    # Per gate, the patterns whose fault-free enable was 0 and 1 at the launch or the capture pulse
    closed = Counter()
    opened = Counter()
    for line in open(path):
        fields = line.split()
        if fields[0] != "enables":
            continue
        for word in fields[2:]:
            for number, value in enumerate(word[::-1][:len(gates)]):
                if value == "0":
                    closed[number] += 1
                elif value == "1":
                    opened[number] += 1
    for number, gate in enumerate(gates):
        gate["closed"] = closed[number]
        gate["open"] = opened[number]


# WAIVERS
def read_waivers(path):
    waivers = {}
    if not path:
        return waivers
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[1] not in ("0", "1"):
            raise CaptureError(f"{path}:{number}: want 'instance 0|1 reason'")
        waivers[(fields[0], int(fields[1]))] = fields[2]
    return waivers


# REPORT
def fault_cell(result):
    if result is None:
        return "not run"
    if result["detecting"]:
        return f"{result['detecting'][0]} / {len(result['detecting'])}"
    return "none"


def write_table(path, header, gates, results, waivers, summary):
    rows = [("gate", "GATE loads", "flops", "enable 1 / 0", "stuck-at-0 first / detecting",
             "stuck-at-1 first / detecting")]
    for gate in (g for g in gates if (g["instance"], 0) in results):
        rows.append((gate["instance"], str(gate["fanout"]), str(gate["flops"]),
                     f"{gate.get('open', 0)} / {gate.get('closed', 0)}",
                     fault_cell(results.get((gate["instance"], 0))), fault_cell(results.get((gate["instance"], 1)))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = list(header) + [""]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    for (instance, value), result in sorted(results.items()):
        if result is not None and result["detecting"]:
            count, flop = result["first_bits"]
            lines.append(f"detected {instance} stuck-at-{value}: pattern {result['detecting'][0]}, "
                         f"{count} bits, first at {flop}")
    for (instance, value), reason in sorted(waivers.items()):
        lines.append(f"waived {instance} stuck-at-{value}: {reason}")
    lines += [""] + summary
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


# PLANTED BENCH FAULTS
def planted(args, chains):
    result = simulate(args.simulate, args.netlist, args.out, f"planted_{args.planted}",
                      [f"+patterns=2", f"+seed={args.seed}", f"+{args.planted}"], args.timeout)
    errors = [line for line in result["lines"] if WINDOW_ERROR in line]
    for line in errors[:3]:
        print(line)
    if result["status"] not in (0, "time-out") and errors:
        print(f"CAPTURE WINDOW CHECK CAUGHT +{args.planted} (exit {result['status']}, {result['log']})")
        return 0
    print(f"CAPTURE WINDOW CHECK MISSED +{args.planted} (exit {result['status']}, {result['log']})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, without design or bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--select", help="test only the gates whose instance name this expression finds")
    parser.add_argument("--waivers")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation")
    parser.add_argument("--planted", choices=["late_input", "early_compare", "ring_pulse"])
    parser.add_argument("--gate-cell", default=GATE_CELL)
    args = parser.parse_args()

    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "capture_table.txt")
    try:
        check_gate_model(args.models, args.gate_cell)
        chains, gates = read_design(args.netlist, args.models, args.gate_cell)
        write_inputs(args.out, chains, gates)
        if args.planted:
            return planted(args, chains)
        waivers = read_waivers(args.waivers)
    except (OSError, CaptureError, scan_shift.TraceError, KeyError, IndexError) as error:
        print(f"CAPTURE TEST FAIL: {error}")
        return 1

    numbers = [n for n, gate in enumerate(gates, 1) if not args.select or re.search(args.select, gate["instance"])]
    if not numbers:
        print(f"CAPTURE TEST FAIL: no clock gate matches {args.select}")
        return 1
    faults = [(number, value) for number in numbers for value in (0, 1)]
    common = [f"+patterns={args.patterns}", f"+seed={args.seed}"]
    print(f"capture: {len(gates)} clock gates ({args.gate_cell}), {len(faults)} faults, "
          f"{args.patterns} patterns, seed {args.seed}, {args.jobs} jobs")

    good = simulate(args.simulate, args.netlist, args.out, "fault_free", common, args.timeout)
    good_seconds = good["seconds"]
    if not good["finished"]:
        print("\n".join(good["lines"][-10:]))
        print(f"CAPTURE TEST FAIL: the fault-free run did not finish ({good['log']}, exit {good['status']})")
        return 1
    try:
        good_responses = read_responses(good["responses"], chains)
    except (OSError, ValueError, IndexError) as error:
        print(f"CAPTURE TEST FAIL: fault-free responses unreadable: {error}")
        return 1
    read_enables(good["responses"], gates)
    unknown = sum(bits.count("x") + bits.count("z") for bits in good_responses.values())
    total = sum(len(bits) for bits in good_responses.values())

    def run_fault(fault):
        number, value = fault
        return fault, simulate(args.simulate, args.netlist, args.out, f"gate{number:02d}_stuck{value}",
                               common + [f"+fault={number}", f"+stuck={value}"], args.timeout)

    fault_start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(run_fault, faults))
    fault_seconds = time.monotonic() - fault_start

    results = {}
    failures = []
    for (number, value), run in runs:
        instance = gates[number - 1]["instance"]
        if not run["finished"]:
            failures.append(f"{instance} stuck-at-{value}: run did not finish ({run['log']}, exit {run['status']})")
            results[(instance, value)] = None
            continue
        try:
            detecting, first_bits = compare(good_responses, read_responses(run["responses"], chains),
                                            args.patterns, chains)
        except (OSError, ValueError, IndexError, CaptureError) as error:
            failures.append(f"{instance} stuck-at-{value}: {error}")
            results[(instance, value)] = None
            continue
        results[(instance, value)] = {"detecting": detecting, "first_bits": first_bits}

    tested = {(gates[number - 1]["instance"], value) for number, value in faults}
    detected = [key for key, result in results.items() if result is not None and result["detecting"]]
    missed = sorted(key for key in tested if results.get(key) is not None and not results[key]["detecting"])
    unwaived = [key for key in missed if key not in waivers]
    stale = sorted(key for key in waivers if key in tested and key not in missed)

    longest = max(len(members) for members, _, _ in chains.values())
    header = ["Capture test of the clock gates' enables, written by signoff/capture_test.py (make capture-test)",
              f"netlist {os.path.abspath(args.netlist)}",
              f"{len(gates)} clock gates ({args.gate_cell}), {len(tested)} faults on their GATE pins, "
              f"{args.patterns} patterns, seed {args.seed}",
              f"{len(chains)} chains, {longest} shift cycles a pattern; one launch and one capture pulse of clk "
              f"7.042 ns apart",
              "test enables: " + ", ".join(f"{count} from {source}" for source, count in
                                          Counter(gate["test_enable"] for gate in gates).items()),
              f"fault-free unload: {unknown} of {total} bits unknown and masked",
              "enable 1 / 0: fault-free launch and capture pulses with the gate's enable at 1 and at 0",
              "first / detecting: first detecting pattern (from 0) / patterns that detect"]
    summary = [f"{len(detected)} of {len(tested)} faults detected, {len(missed)} not detected "
               f"({len(missed) - len(unwaived)} waived), {len(failures)} not run",
               f"run time: fault-free {good_seconds:.0f} s, {len(faults)} faulty runs {fault_seconds:.0f} s on "
               f"{args.jobs} jobs, total {time.monotonic() - start:.0f} s"]
    summary += [f"error: {failure}" for failure in failures]
    summary += [f"not detected: {instance} stuck-at-{value}" for instance, value in unwaived]
    summary += [f"waiver not needed: {instance} stuck-at-{value}" for instance, value in stale]
    passed = not failures and not unwaived and not stale and len(results) == len(faults)
    summary.append("CAPTURE TEST PASS" if passed else "CAPTURE TEST FAIL")
    write_table(table, header, gates, results, {k: v for k, v in waivers.items() if k in tested}, summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
