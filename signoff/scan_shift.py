#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdo][0-9a-fA-FxzXZ_]+|[(){},.;]")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP_PINS = {"CLK", "D", "SCD", "SCE", "Q"}
MAX_LISTED = 20


class TraceError(Exception):
    pass


# CELL MODELS
def read_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", words))
            outputs[module.group(1)] = names
    return outputs


# NETLIST
def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise TraceError(f"{path}: no module header")
    body = text[header.end():text.rindex("endmodule")]

    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        direction, high, low, port = declaration.groups()
        if high is None:
            ports[port] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{port}[{bit}]"] = direction

    instances = {}
    tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", body))
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout", "wire", "assign"):
            while tokens[position] != ";":
                position += 1
            if token == "assign":
                raise TraceError(f"{path}: assign statements are not handled")
            position += 1
            continue
        cell, instance = token, name(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise TraceError(f"{path}: cannot read the instance after {cell}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise TraceError(f"{path}: cannot read the pins of {instance}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                if tokens[position] not in "{},":
                    nets.append(name(tokens[position]))
                position += 1
            pins[pin] = nets
            position += 1
        if tokens[position + 1] != ";":
            raise TraceError(f"{path}: no semicolon after {instance}")
        position += 2
        instances[instance] = (cell, pins)
    return ports, instances


# TRACE
class Netlist:
    def __init__(self, ports, instances, outputs):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for instance, (cell, pins) in instances.items():
            if cell not in outputs:
                raise TraceError(f"no model for cell {cell} of {instance}")
            for pin, nets in pins.items():
                if pin in outputs[cell]:
                    for net in nets:
                        self.driver[net] = (instance, pin)

    def source(self, net, through_gates=False):
        """Walks back through buffers and inverters, and clock gates if asked, to a port or a cell."""
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"loop through {net}")
            seen.add(net)
            if self.ports.get(net) == "input":
                return ("port", net, inverted)
            if net not in self.driver:
                return ("undriven", net, inverted)
            instance, pin = self.driver[net]
            cell, pins = self.instances[instance]
            if BUFFERS.match(cell) or INVERTERS.match(cell):
                inverted ^= bool(INVERTERS.match(cell))
                net = pins["A"][0]
            elif through_gates and "GCLK" in pins:
                net = pins["CLK"][0]
            else:
                return ("cell", instance, inverted)


def trace_chains(netlist):
    scan_flops = [i for i, (cell, pins) in netlist.instances.items() if SCAN_FLOP_PINS <= pins.keys()]
    is_scan_flop = set(scan_flops)
    heads = {}
    successors = defaultdict(list)
    problems = []
    for flop in scan_flops:
        kind, where, inverted = netlist.source(netlist.instances[flop][1]["SCD"][0])
        if kind == "port" and where.startswith("scan_in["):
            chain = int(where[8:-1])
            if chain in heads:
                problems.append(f"{where} feeds both {heads[chain][0]} and {flop}")
            heads[chain] = (flop, inverted)
        elif kind == "cell" and where in is_scan_flop:
            successors[where].append((flop, inverted))
        else:
            problems.append(f"{flop}: SCD comes from {kind} {where}, not from a chain")

    tails = {}
    for port in sorted(p for p in netlist.ports if p.startswith("scan_out[")):
        chain = int(port[9:-1])
        kind, gate, inverted = netlist.source(port)
        if kind != "cell":
            problems.append(f"{port} comes from {kind} {gate}")
            continue
        cell, pins = netlist.instances[gate]
        origins = [netlist.source(pins[pin][0]) for pin in ("A", "B") if pin in pins]
        flops = [(where, inv) for kind, where, inv in origins if kind == "cell" and where in is_scan_flop]
        enables = [where for kind, where, inv in origins if kind == "port"]
        if not re.match(r"sg13g2_and2_\d+$", cell) or len(flops) != 1 or enables != ["test_mode"]:
            problems.append(f"{port}: {gate} ({cell}) is not an AND of one flop and test_mode")
            continue
        tails[chain] = (flops[0][0], inverted ^ flops[0][1])

    chains = {}
    visited = set()
    for chain in sorted(set(heads) | set(tails)):
        if chain not in heads or chain not in tails:
            problems.append(f"chain {chain} has no {'first' if chain not in heads else 'last'} flop")
            continue
        flop, inverted = heads[chain]
        members = []
        while True:
            if flop in visited:
                problems.append(f"chain {chain} meets {flop} a second time")
                break
            visited.add(flop)
            members.append(flop)
            following = successors.get(flop, [])
            if len(following) > 1:
                problems.append(f"chain {chain} forks after {flop}")
            if not following:
                break
            flop, link_inverted = following[0]
            inverted ^= link_inverted
        if members and members[-1] != tails[chain][0]:
            problems.append(f"chain {chain} ends on {members[-1]}, but scan_out[{chain}] comes from {tails[chain][0]}")
        clocks = {netlist.source(netlist.instances[f][1]["CLK"][0], through_gates=True)[1] for f in members}
        chains[chain] = (members, inverted ^ tails[chain][1], sorted(clocks))

    for flop in scan_flops:
        if flop not in visited:
            problems.append(f"{flop} lies on no chain")
    return scan_flops, chains, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
    args = parser.parse_args()

    try:
        ports, instances = read_netlist(args.netlist)
        netlist = Netlist(ports, instances, read_outputs(args.models))
        scan_flops, chains, problems = trace_chains(netlist)
    except (OSError, TraceError, KeyError, IndexError) as error:
        print(f"SCAN TRACE FAIL: {error!r}")
        return 1

    for chain, (members, inverted, clocks) in sorted(chains.items()):
        if len(clocks) != 1 or clocks[0] not in ("clk", "ring_clk"):
            problems.append(f"chain {chain} has flops on {', '.join(clocks)}")
        print(f"chain {chain}: {len(members)} flops on {' '.join(clocks)}, {members[0]} to {members[-1]}"
              f"{', inverting' if inverted else ''}")
    print(f"{len(scan_flops)} scan flops, {sum(len(c[0]) for c in chains.values())} on {len(chains)} chains")

    if not chains:
        problems.append("no scan chain found")
    for problem in problems[:MAX_LISTED]:
        print(f"error: {problem}")
    if len(problems) > MAX_LISTED:
        print(f"error: {len(problems) - MAX_LISTED} more")
    if problems:
        print(f"SCAN TRACE FAIL: {len(problems)} errors")
        return 1

    with open(args.plusargs, "w") as output:
        output.write(f"+chains={len(chains)}\n")
        for chain, (members, inverted, clocks) in sorted(chains.items()):
            output.write(f"+length{chain}={len(members)}\n+invert{chain}={int(inverted)}\n")
            output.write(f"+ring{chain}={int(clocks == ['ring_clk'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
