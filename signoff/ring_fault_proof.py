#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import ring_capture_test
import scan_shift
from capture_test import CaptureError

VERDICTS = ("equivalent", "not-equivalent", "undecided")
OPEN_NET = "fault_open"
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
IDENTIFIER = re.compile(r"[A-Za-z_][\w$]*")
LITERAL = re.compile(r"\d+'[bB][01]")
BIT = re.compile(r"(.+?)\[(\d+)\]$")


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


# FAULTS
def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 3 or fields[2] not in ("0", "1"):
            raise CaptureError(f"{path}:{number}: want 'instance pin 0|1 [reason]'")
        faults.append((fields[0], fields[1], int(fields[2])))
    return faults


# CONE OF CHAIN 7
# Everything in front of chain 7's flops that the capture pulse reads. Other flops, macros and clock gates
# hold still with clk stopped, so their outputs become free inputs of the cut-out design.
def chain_cone(netlist, outputs, members):
    chain = set(members)
    kept = set()
    free = set()
    stack = [net for flop in members for pin, nets in netlist.instances[flop][1].items()
             if pin not in outputs[netlist.instances[flop][0]] for net in nets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "input" or LITERAL.fullmatch(net):
            continue
        if net not in netlist.driver:
            raise CaptureError(f"net {net} in front of chain {ring_capture_test.RING_CHAIN} has no driver")
        instance, _ = netlist.driver[net]
        if instance in chain:
            continue
        cell, pins = netlist.instances[instance]
        if scan_shift.SCAN_FLOP_PINS <= pins.keys() or "GCLK" in pins or cell.startswith("RM_"):
            free.add(net)
            continue
        if SEQUENTIAL_PINS & pins.keys():
            raise CaptureError(f"{instance} is a {cell} off the chains, in front of chain {ring_capture_test.RING_CHAIN}")
        kept.add(instance)
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                stack.extend(nets)
    return kept, free


def check_fault(netlist, outputs, members, kept, fault):
    instance, pin, _ = fault
    if instance not in netlist.instances:
        raise CaptureError(f"no instance {instance} in the netlist")
    cell, pins = netlist.instances[instance]
    if pin not in pins or len(pins[pin]) != 1:
        raise CaptureError(f"{instance} ({cell}) has no single-bit pin {pin}")
    if pin == "D" and instance in members:
        return
    if instance not in kept:
        raise CaptureError(f"{instance} ({cell}) is not in front of chain {ring_capture_test.RING_CHAIN}")
    if pin not in outputs[cell]:
        raise CaptureError(f"{instance} ({cell}): {pin} is an input; faults sit on outputs and on chain D pins")


# NETLIST OUT
def verilog_name(net, vectors):
    if LITERAL.fullmatch(net) or IDENTIFIER.fullmatch(net):
        return net
    bit = BIT.match(net)
    if bit and bit.group(1) in vectors:
        return net
    return f"\\{net} "


def write_cone(path, netlist, outputs, members, kept, free, declarations, fault=None):
    # A stuck output drives every load of its net and the cell's own pin goes to an open net, as the
    # simulation's force does. A stuck D pin changes that flop alone.
    vectors = {BIT.match(port).group(1) for port in netlist.ports if BIT.match(port)}
    tied = {}
    open_pin = None
    if fault:
        instance, pin, value = fault
        net = netlist.instances[instance][1][pin][0]
        if pin == "D" and instance in members:
            tied[(instance, "D")] = f"1'b{value}"
        else:
            open_pin = (instance, pin)
            for load in list(kept) + list(members):
                cell, pins = netlist.instances[load]
                for load_pin, nets in pins.items():
                    if load_pin not in outputs[cell] and nets == [net]:
                        tied[(load, load_pin)] = f"1'b{value}"

    nets = set()
    lines = []
    for instance in sorted(kept) + list(members):
        cell, pins = netlist.instances[instance]
        connections = []
        for pin, pin_nets in pins.items():
            if (instance, pin) in tied:
                text = tied[(instance, pin)]
            elif (instance, pin) == open_pin:
                text = OPEN_NET
                nets.add(OPEN_NET)
            else:
                nets.update(pin_nets)
                names = [verilog_name(net, vectors) for net in pin_nets]
                text = names[0] if len(names) == 1 else "{" + ", ".join(names) + "}"
            connections.append(f".{pin}({text})")
        lines.append(f" {cell} {verilog_name(instance, set())} ({', '.join(connections)});")

    driven_out = sorted(net for net in nets if netlist.ports.get(net) == "output")
    if driven_out:
        raise CaptureError(f"output port {driven_out[0]} is driven in front of chain 7")
    inputs = sorted(free)
    states = [netlist.instances[flop][1]["Q"][0] for flop in members]
    for net in states:
        if net in netlist.ports:
            raise CaptureError(f"chain flop output {net} is a port of the design")
    port_names = [name for name, _ in declarations] + [verilog_name(net, set()) for net in inputs + states]
    text = ["// Written by signoff/ring_fault_proof.py: the flops of chain 7 and every cell in front of them",
            f"module mauke_dct ({', '.join(port_names)});"]
    text += [f" input {width}{name};" for name, width in declarations]
    text += [f" input {verilog_name(net, set())};" for net in inputs]
    text += [f" output {verilog_name(net, set())};" for net in states]
    internal = nets - set(free) - set(states) - {net for net in nets if net in netlist.ports or LITERAL.fullmatch(net)}
    text += [f" wire {verilog_name(net, vectors)};" for net in sorted(internal)]
    text += lines + ["endmodule", ""]
    open(path, "w").write("\n".join(text))


def input_declarations(netlist):
    widths = {}
    for port, direction in netlist.ports.items():
        if direction != "input":
            continue
        bit = BIT.match(port)
        if bit:
            low, high = widths.get(bit.group(1), (int(bit.group(2)), int(bit.group(2))))
            widths[bit.group(1)] = (min(low, int(bit.group(2))), max(high, int(bit.group(2))))
        else:
            widths[port] = None
    return [(name, f"[{span[1]}:{span[0]}] " if span else "") for name, span in sorted(widths.items())]


# ONE PROOF
def prove(template, golden, revised, folder, timeout):
    log = os.path.join(folder, "proof.log")
    proof_folder = os.path.join(folder, "equiv")
    result = {"log": log, "checker": None, "differences": [], "witness": []}
    start = time.monotonic()
    # The proof command is a whole make call, so on a time-out its own process group goes with it.
    command = template.replace("{golden}", golden).replace("{revised}", revised).replace("{folder}", proof_folder)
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
    result.update(verdict=fields[0], checker=int(fields[1]), points=int(fields[2]))
    if (fields[0] == "equivalent") != (status == 0):
        result.update(verdict="not run", note=f"verdict {fields[0]} with exit {status}")
    elif fields[0] == "undecided":
        result["note"] = "no answer within the budget or the design refused, see the checker's log"
    differences = os.path.join(proof_folder, "differences.txt")
    if os.path.exists(differences):
        result["differences"] = [line.strip() for line in open(differences) if line.strip()]
    witness = os.path.join(proof_folder, "witness.txt")
    if fields[0] == "not-equivalent":
        lines = [line.split() for line in open(witness) if line.strip()] if os.path.exists(witness) else []
        if not any(line[0] == "point" for line in lines):
            result.update(verdict="not run", note="a difference without a witness")
        result["witness"] = lines
    return result


# COUNTEREXAMPLE
def leaf_name(name):
    # A flop's state reads INSTANCE:q, a cut input its net name; both go back to the register's name
    base = name.split(":", 1)[0]
    base = re.sub(r"\$\w*$", "", base)
    bit = BIT.match(base)
    return (bit.group(1), int(bit.group(2))) if bit else (base, None)


def describe_witness(witness, ports):
    fields = {line[0]: line[1:] for line in witness if line[0] != "leaf"}
    groups = {}
    for _, name, value in (line for line in witness if line[0] == "leaf"):
        base, bit = leaf_name(name)
        if name in ports or (bit is not None and f"{base}[{bit}]" in ports):
            kind = "inputs"
        elif ":" in name:
            kind = "chain 7"
        else:
            kind = "held"
        groups.setdefault((kind, base), {})[bit] = value
    point = fields["point"][0]
    lines = [f"  point {point}, fault-free {fields['values'][0]}, faulty {fields['values'][1]}"
             if "values" in fields else f"  point {point}"]
    for kind in ("inputs", "chain 7", "held"):
        entries = []
        for (group_kind, base), bits in sorted(groups.items()):
            if group_kind != kind:
                continue
            if list(bits) == [None]:
                entries.append(f"{base} {bits[None]}")
            else:
                high = max(bits)
                low = min(bits)
                entries.append(f"{base}[{high}:{low}] " + "".join(bits.get(b, "-") for b in range(high, low - 1, -1)))
        if entries:
            lines.append(f"  {kind}: " + ", ".join(entries))
    if not groups:
        lines.append("  for every load and input")
    return lines


# REPORT
def write_table(path, header, faults, results, summary, ports):
    rows = [("fault", "instance", "pin", "stuck at", "verdict", "checker s", "total s")]
    for number, (fault, result) in enumerate(zip(faults, results), 1):
        checker = "" if result["checker"] is None else str(result["checker"])
        rows.append((str(number), fault[0], fault[1], str(fault[2]), result["verdict"], checker,
                     f"{result['seconds']:.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = list(header) + [""]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    notes = []
    for number, (fault, result) in enumerate(zip(faults, results), 1):
        name = f"fault {number}, {fault[0]} {fault[1]} stuck-at-{fault[2]}"
        if result["verdict"] == "not-equivalent":
            listed = result["differences"]
            shown = "all" if len(listed) == result["points"] else f"first {len(listed)}"
            pins = "D pin" if result["points"] == 1 else "D pins"
            notes.append(f"detectable: {name} changes {result['points']} {pins} of chain 7, {shown}: "
                         + ", ".join(listed))
            notes.append("counterexample:")
            notes += describe_witness(result["witness"], ports)
        elif result["verdict"] != "equivalent":
            where = f" ({result['log']})" if os.path.exists(result["log"]) else ""
            notes.append(f"unproved: {name}: {result['verdict']}, {result.get('note', 'no note')}{where}")
    lines += [""] + notes + ([""] if notes else []) + summary
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--faults", help="faults to prove, 'instance pin 0|1 reason' a line; "
                                         "without it the faults that the capture test leaves out at their tie value")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prove", required=True,
                        help="proof command, with {golden}, {revised} and {folder} for the two netlists and its folder")
    parser.add_argument("--held", required=True, help="the inputs that the proof command holds, for the report")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1200, help="seconds a proof")
    args = parser.parse_args()

    start = time.monotonic()
    os.makedirs(args.out, exist_ok=True)
    golden = os.path.abspath(os.path.join(args.out, "cone.v"))
    try:
        netlist, chains, outputs = ring_capture_test.read_design(args.netlist, args.models)
        members = chains[ring_capture_test.RING_CHAIN][0]
        kept, free = chain_cone(netlist, outputs, members)
        test_cone, _ = ring_capture_test.cone(netlist, outputs, members)
        missing = sorted({instance for instance, _ in test_cone} - kept)
        if missing:
            raise CaptureError(f"{len(missing)} cells of the capture test's cone are not cut out, first {missing[0]}")
        if args.faults:
            faults = read_faults(args.faults)
            source = os.path.abspath(args.faults)
        else:
            _, tied = ring_capture_test.fault_list(netlist, members, test_cone)
            faults = [(instance, pin, value) for instance, pin, value, _, _ in tied]
            source = "the capture test's faults at their tie value"
        if not faults:
            raise CaptureError(f"no fault in {source}")
        declarations = input_declarations(netlist)
        write_cone(golden, netlist, outputs, members, kept, free, declarations)
    except (OSError, CaptureError, scan_shift.TraceError, KeyError, IndexError) as error:
        print(f"RING FAULTS FAIL: {error}")
        return 1
    print(f"ring fault proof: chain {ring_capture_test.RING_CHAIN} of {len(members)} flops, {len(kept)} cells in "
          f"front, {len(free)} held nets, {len(faults)} faults from {source}, {args.jobs} proofs at a time")

    def run(numbered):
        number, fault = numbered
        folder = os.path.abspath(os.path.join(args.out, f"fault{number:03d}"))
        os.makedirs(folder, exist_ok=True)
        revised = os.path.join(folder, "faulty.v")
        try:
            check_fault(netlist, outputs, members, kept, fault)
            write_cone(revised, netlist, outputs, members, kept, free, declarations, fault)
        except CaptureError as error:
            return {"verdict": "not run", "note": str(error), "seconds": 0.0, "checker": None,
                    "log": os.path.join(folder, "proof.log"), "differences": [], "witness": []}
        return prove(args.prove, golden, revised, folder, args.timeout)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, enumerate(faults, 1)))

    proved = [result for result in results if result["verdict"] == "equivalent"]
    header = ["Proof of chain 7's capture faults, written by signoff/ring_fault_proof.py (make ring-fault-proof)",
              f"netlist {os.path.abspath(args.netlist)} (SHA-256 {sha256(args.netlist)})",
              f"faults from {source}",
              f"cut out: chain {ring_capture_test.RING_CHAIN}'s {len(members)} flops and the {len(kept)} cells in front "
              f"of them; {len(free)} outputs of other flops, macros and clock gates as free inputs",
              f"each: the cut-out design with the fault against it as written, register by register, held {args.held}",
              "equivalent: no load of the chains and no input makes the fault change chain 7's capture"]
    summary = [f"{len(proved)} of {len(results)} faults proved undetectable",
               f"run time: {time.monotonic() - start:.0f} s, {args.jobs} proofs at a time"]
    passed = len(proved) == len(results)
    summary.append("RING FAULTS PROVED" if passed else "RING FAULTS FAIL")
    write_table(os.path.join(args.out, "ring_fault_proof.txt"), header, faults, results, summary, netlist.ports)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
