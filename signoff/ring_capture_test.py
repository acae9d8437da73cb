#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import capture_test
import scan_shift
from capture_test import CaptureError, escaped

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ring_capture_tb.sv")
BENCH_TOP = "ring_capture_tb"
DONE_LINE = "RING CAPTURE RUN DONE"
PROCEDURE_ERROR = "ring procedure:"
RING_CHAIN = 7
FLOP_CELL = re.compile(r"sg13g2_sdfrbpq_\d+$")
TIE_CELLS = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
HELD_FIELDS = {"hs_wdata": 0, "hs_addr": 16, "hs_write": 25}
STATE_FLOPS = {"hs_req": "u_ring.hs_req", "ack_sync": "u_ring.u_ack_sync.q", "hs_write": "u_ring.hs_write",
               "result_valid": "u_ring.result_valid", "result_abort": "u_ring.result_abort"}


# NETLIST
def read_design(netlist_path, model_paths):
    ports, instances = scan_shift.read_netlist(netlist_path)
    outputs = scan_shift.read_outputs(model_paths)
    netlist = scan_shift.Netlist(ports, instances, outputs)
    _, chains, problems = scan_shift.trace_chains(netlist)
    if problems:
        raise CaptureError(f"scan trace: {len(problems)} errors, first: {problems[0]}")
    if RING_CHAIN not in chains:
        raise CaptureError(f"scan trace: no chain {RING_CHAIN}")
    members, _, clocks = chains[RING_CHAIN]
    if clocks != ["ring_clk"]:
        raise CaptureError(f"chain {RING_CHAIN} is clocked by {', '.join(clocks)}, not by ring_clk alone")
    for chain, (_, _, chain_clocks) in chains.items():
        if chain != RING_CHAIN and "ring_clk" in chain_clocks:
            raise CaptureError(f"chain {chain} holds flops on ring_clk")
    for flop in members:
        if not FLOP_CELL.match(instances[flop][0]):
            raise CaptureError(f"{flop} is a {instances[flop][0]}, whose model this test does not know")
    return netlist, chains, outputs


def chain_parity(netlist, members):
    # Inversions from scan_in to each flop of the chain, so that the bench knows what a load leaves in each
    parity = []
    inverted = False
    for number, flop in enumerate(members):
        kind, where, link = netlist.source(netlist.instances[flop][1]["SCD"][0])
        expected = ("port", f"scan_in[{RING_CHAIN}]") if number == 0 else ("cell", members[number - 1])
        if (kind, where) != expected:
            raise CaptureError(f"{flop}: SCD comes from {kind} {where}, not from {expected[1]}")
        inverted ^= link
        parity.append(inverted)
    return parity


def cone(netlist, outputs, flops):
    # Cell outputs behind the flops' D pins, back to a flop, a macro, a clock gate, a port or a constant
    cells = {}
    stops = Counter()
    stack = [netlist.instances[flop][1]["D"][0] for flop in flops]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "input":
            stops[f"port {net.split('[')[0]}"] += 1
            continue
        if re.fullmatch(r"\d+'[bB][01]", net):
            stops["constant"] += 1
            continue
        if net not in netlist.driver:
            raise CaptureError(f"net {net} in the ring domain's cone has no driver")
        instance, pin = netlist.driver[net]
        cell, pins = netlist.instances[instance]
        if scan_shift.SCAN_FLOP_PINS <= pins.keys():
            stops[f"flop on {netlist.source(pins['CLK'][0], through_gates=True)[1]}"] += 1
            continue
        if "GCLK" in pins or cell.startswith("RM_"):
            stops[cell] += 1
            continue
        cells[(instance, pin)] = (cell, net)
        for other, nets in pins.items():
            if other not in outputs[cell]:
                stack.extend(nets)
    return cells, stops


def tied_value(netlist, net):
    literal = re.fullmatch(r"\d+'[bB]([01])", net)
    if literal:
        return int(literal.group(1))
    if net in netlist.driver:
        return TIE_CELLS.get(netlist.instances[netlist.driver[net][0]][0])
    return None


def fault_list(netlist, flops, cells):
    # A fault at the value that a tie cell drives anyway changes nothing, so it is kept apart
    faults = []
    tied = []
    sites = [(flop, "D", netlist.instances[flop][0], netlist.instances[flop][1]["D"][0]) for flop in sorted(flops)]
    sites += [(instance, pin, cell, net) for (instance, pin), (cell, net) in sorted(cells.items())]
    for instance, pin, cell, net in sites:
        for value in (0, 1):
            fault = (instance, pin, value, cell, net)
            (tied if tied_value(netlist, net) == value else faults).append(fault)
    return faults, tied


def check_flop_model(model_paths, cells):
    # A force on a port reaches every load of its net, so the D fault goes on the flop's own copy of the pin
    for cell in sorted(cells):
        for path in model_paths:
            module = re.search(rf"\bmodule\s+{cell}\b(.*?)\bendmodule\b", open(path).read(), re.S)
            if module:
                if not re.search(r"\bdelayed_D\b", module.group(1)):
                    raise CaptureError(f"the model of {cell} in {path} has no delayed_D")
                break
        else:
            raise CaptureError(f"no model of {cell}")


def load_map(members, parity):
    # Load bits of the held request (as bits of a request frame) and of the handshake state
    held = {}
    state = {}
    for number, flop in enumerate(members):
        bit = (len(members) - 1 - number, parity[number])
        match = re.match(r"u_ring\.(hs_write|hs_addr|hs_wdata)(?:\[(\d+)\])?\$", flop)
        if match:
            held[HELD_FIELDS[match.group(1)] + int(match.group(2) or 0)] = bit
        for name, prefix in STATE_FLOPS.items():
            if flop.startswith(prefix + "$"):
                state[name] = bit
        match = re.match(r"u_ring\.result_data\[(\d+)\]\$", flop)
        if match:
            state[f"result_data[{match.group(1)}]"] = bit
    if sorted(held) != list(range(26)):
        raise CaptureError(f"chain {RING_CHAIN} holds {len(held)} of the 26 held request bits")
    answer = sorted(int(name[12:-1]) for name in state if name.startswith("result_data["))
    if answer != list(range(16)):
        raise CaptureError(f"chain {RING_CHAIN} holds {len(answer)} of the 16 answer bits")
    missing = sorted(set(STATE_FLOPS) - set(state))
    if missing:
        raise CaptureError(f"chain {RING_CHAIN} has no flop for {', '.join(missing)}")
    return held, state


def write_inputs(folder, chains, faults, held, state):
    with open(os.path.join(folder, "chains.f"), "w") as output:
        output.write(f"+chains={len(chains)}\n")
        for chain, (members, _, _) in sorted(chains.items()):
            output.write(f"+length{chain}={len(members)}\n")
    with open(os.path.join(folder, "ring_faults.svh"), "w") as output:
        output.write("// Written by signoff/ring_capture_test.py from the netlist under test\n")
        output.write(f"localparam int RING_LENGTH = {len(chains[RING_CHAIN][0])};\n\n")
        output.write("task automatic plant_fault(input int fault);\n  case (fault)\n")
        for number, (instance, pin, _, _, _) in enumerate(faults, 1):
            target = "delayed_D" if pin == "D" else pin
            output.write(f"    {number}: force dut.{escaped(instance)}.{target} = stuck_value;\n")
        output.write('    default: $fatal(1, "no fault %0d", fault);\n  endcase\nendtask\n\n')
        output.write("function automatic logic [25:0] held_request(input logic [MAX_LENGTH-1:0] load);\n")
        for bit, (position, inverted) in sorted(held.items()):
            output.write(f"  held_request[{bit}] = {'~' if inverted else ''}load[{position}];\n")
        output.write("endfunction\n\n")
        output.write("function automatic logic [MAX_LENGTH-1:0] with_state(input logic [MAX_LENGTH-1:0] load, "
                     "input string name, input logic value);\n  case (name)\n")
        for name, (position, inverted) in sorted(state.items()):
            output.write(f'    "{name}": load[{position}] = {"~" if inverted else ""}value;\n')
        output.write('    default: $fatal(1, "no state flop %s", name);\n  endcase\n  return load;\nendfunction\n')


# REPORT
def kind(fault):
    return "D pin" if fault[1] == "D" else "cell output"


def write_table(path, header, faults, results, summary):
    rows = [("fault", "instance", "pin", "stuck", "cell", "net", "first / detecting")]
    for number, (instance, pin, value, cell, net) in enumerate(faults, 1):
        result = results.get(number)
        if result is None:
            cell_text = "not run"
        elif result["detecting"]:
            cell_text = f"{result['detecting'][0]} / {len(result['detecting'])}"
        else:
            cell_text = "none"
        rows.append((str(number), instance, pin, str(value), cell, net, cell_text))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = list(header) + [""]
    for number, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines += [""] + summary
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


# PLANTED PROCEDURE FAULTS
def planted(args):
    result = capture_test.simulate(args.simulate, args.netlist, args.out, f"planted_{args.planted}",
                                   ["+patterns=2", f"+seed={args.seed}", f"+{args.planted}"], args.timeout,
                                   bench=BENCH, top=BENCH_TOP, done_line=DONE_LINE)
    errors = [line for line in result["lines"] if PROCEDURE_ERROR in line]
    for line in errors[:3]:
        print(line)
    if result["status"] not in (0, "time-out") and errors:
        print(f"RING PROCEDURE CHECK CAUGHT +{args.planted} (exit {result['status']}, {result['log']})")
        return 0
    print(f"RING PROCEDURE CHECK MISSED +{args.planted} (exit {result['status']}, {result['log']})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, without design or bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=64)
    parser.add_argument("--faults", type=int, default=0, help="faults drawn from the list, 0 for all")
    parser.add_argument("--kinds", choices=["all", "D"], default="all", help="draw among every fault or the D pins' alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--plant", type=int, default=0, help="expect drawn fault N undetected")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation")
    parser.add_argument("--planted", choices=["clk_pulse", "scan_en_high", "reset_pulse", "late_input"])
    args = parser.parse_args()

    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "ring_capture_table.txt")
    try:
        netlist, chains, outputs = read_design(args.netlist, args.models)
        members = chains[RING_CHAIN][0]
        check_flop_model(args.models, {netlist.instances[flop][0] for flop in members})
        cells, stops = cone(netlist, outputs, members)
        universe, tied = fault_list(netlist, members, cells)
        pool = [fault for fault in universe if args.kinds == "all" or fault[1] == "D"]
        count = len(pool) if args.faults <= 0 else min(args.faults, len(pool))
        faults = random.Random(args.seed).sample(pool, count)
        write_inputs(args.out, chains, faults, *load_map(members, chain_parity(netlist, members)))
        if args.planted:
            return planted(args)
        if args.plant:
            instance, pin, value, _, _ = faults[args.plant - 1]
            print(f"planted: fault {args.plant}, {instance} {pin} stuck-at-{value}, expected undetected")
    except (OSError, CaptureError, scan_shift.TraceError, KeyError, IndexError) as error:
        print(f"RING CAPTURE TEST FAIL: {error}")
        return 1

    common = [f"+patterns={args.patterns}", f"+seed={args.seed}"]
    print(f"ring capture: chain {RING_CHAIN} of {len(members)} flops, cone of {len(cells)} cell outputs, "
          f"{len(universe)} faults, {len(faults)} drawn, {args.patterns} patterns, seed {args.seed}, {args.jobs} jobs")

    def run(name, plusargs):
        return capture_test.simulate(args.simulate, args.netlist, args.out, name, common + plusargs, args.timeout,
                                     bench=BENCH, top=BENCH_TOP, done_line=DONE_LINE)

    good = run("fault_free", [])
    good_seconds = good["seconds"]
    if not good["finished"]:
        print("\n".join(good["lines"][-10:]))
        print(f"RING CAPTURE TEST FAIL: the fault-free run did not finish ({good['log']}, exit {good['status']})")
        return 1
    ring = {RING_CHAIN: chains[RING_CHAIN]}
    try:
        good_responses = capture_test.read_responses(good["responses"], ring)
    except (OSError, ValueError, IndexError) as error:
        print(f"RING CAPTURE TEST FAIL: fault-free responses unreadable: {error}")
        return 1
    unknown = sum(bits.count("x") + bits.count("z") for bits in good_responses.values())
    total = sum(len(bits) for bits in good_responses.values())

    fault_start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda number: (number, run(f"fault{number:03d}", [f"+fault={number}",
                                                                             f"+stuck={faults[number - 1][2]}"])),
                             range(1, len(faults) + 1)))
    fault_seconds = time.monotonic() - fault_start

    results = {}
    failures = []
    for number, result in runs:
        instance, pin, value, _, _ = faults[number - 1]
        if not result["finished"]:
            failures.append(f"{instance} {pin} stuck-at-{value}: run did not finish ({result['log']}, "
                            f"exit {result['status']})")
            continue
        try:
            detecting, _ = capture_test.compare(good_responses, capture_test.read_responses(result["responses"], ring),
                                                args.patterns, ring)
        except (OSError, ValueError, IndexError, CaptureError) as error:
            failures.append(f"{instance} {pin} stuck-at-{value}: {error}")
            continue
        results[number] = {"detecting": detecting}

    detected = [number for number, result in results.items() if result["detecting"]]
    missed = [number for number, result in results.items() if not result["detecting"]]
    unexpected = [number for number in missed if number != args.plant]
    planted_detected = args.plant in detected

    header = ["Ring capture test of chain 7, written by signoff/ring_capture_test.py (make ring-capture-test)",
              f"netlist {os.path.abspath(args.netlist)}",
              f"chain {RING_CHAIN}: {len(members)} flops on ring_clk; cone of {len(cells)} cell outputs, inputs from "
              + ", ".join(f"{count} {stop}" for stop, count in sorted(stops.items())),
              f"fault list: stuck-at 0 and 1 on {len(members)} D pins and {len(cells)} cell "
              f"outputs, {len(universe)} faults; {len(faults)} drawn with seed {args.seed}"
              + (" among the D pins' faults" if args.kinds == "D" else ""),
              "left out at their tie cell's value: "
              + (", ".join(f"{f[0]} {f[1]} stuck-at-{f[2]}" for f in tied) or "none"),
              f"{args.patterns} patterns, seed {args.seed}; each a load of chain {RING_CHAIN} on ring_clk with clk "
              f"stopped, one ring_clk capture pulse with scan_en low, an unload; the core chains loaded on clk "
              f"before every fourth pattern",
              f"fault-free unload: {unknown} of {total} bits unknown",
              "first / detecting: first detecting pattern (from 0) / patterns that detect"]
    by_kind = [("kind", "stuck", "in list", "drawn", "detected", "not detected")]
    for name in ("D pin", "cell output"):
        for value in (0, 1):
            numbers = [n for n, f in enumerate(faults, 1) if kind(f) == name and f[2] == value]
            by_kind.append((name, str(value), str(sum(1 for f in universe if kind(f) == name and f[2] == value)),
                            str(len(numbers)), str(sum(1 for n in numbers if n in detected)),
                            str(sum(1 for n in numbers if n in missed))))
    widths = [max(len(row[column]) for row in by_kind) for column in range(len(by_kind[0]))]
    summary = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in by_kind] + [""]
    summary += [f"{len(detected)} of {len(faults)} faults detected, {len(missed)} not detected, "
                f"{len(failures)} not run",
                f"run time: fault-free {good_seconds:.0f} s, {len(faults)} faulty runs {fault_seconds:.0f} s on "
                f"{args.jobs} jobs, total {time.monotonic() - start:.0f} s"]
    summary += [f"error: {failure}" for failure in failures]
    summary += [f"not detected: fault {n}, {faults[n - 1][0]} {faults[n - 1][1]} stuck-at-{faults[n - 1][2]}"
                for n in unexpected]
    if planted_detected:
        summary.append(f"expected undetected but detected: fault {args.plant}, {faults[args.plant - 1][0]} "
                       f"{faults[args.plant - 1][1]} stuck-at-{faults[args.plant - 1][2]}, first at pattern "
                       f"{results[args.plant]['detecting'][0]}")
    if unknown:
        summary.append(f"error: {unknown} unknown bits in the fault-free unload")
    passed = not failures and not unexpected and not planted_detected and unknown == 0 and len(results) == len(faults)
    summary.append("RING CAPTURE TEST PASS" if passed else "RING CAPTURE TEST FAIL")
    write_table(table, header, faults, results, summary)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
