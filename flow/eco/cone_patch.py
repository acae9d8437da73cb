#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

KIT_REF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT_REF / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
MACRO_LIBERTY = sorted((KIT_REF / "sg13g2_sram" / "lib").glob("*_slow_1p08V_125C.lib"))

CONST_NETS = {"1'b0": 0, "1'b1": 1}
PORT = "<port>"


class PatchError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.kind = "macro" if macro else "logic"
        self.pins = {}                  # pin or bus name -> direction
        self.buses = {}                 # bus name -> (bit_from, bit_to)
        self.functions = {}             # output pin -> Liberty function
        self.trees = {}                 # output pin -> parsed function

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def is_buffer(self):
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        inputs = self.inputs()
        return (self.kind == "logic" and len(inputs) == 1 and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip("() ") == inputs[0])


LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells, macro=False):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    bus_types = {}
    stack = []
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"'), {}))
            continue
        if match.group(4):
            if stack:
                stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
            continue
        if not stack:
            raise PatchError(f"{path}: unbalanced braces")
        group, name, attributes = stack.pop()
        parent = stack[-1] if stack else None
        if group == "type":
            bus_types[name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
        elif group == "cell":
            cell = cells.setdefault(name, Cell(name, macro))
            if "clock_gating_integrated_cell" in attributes:
                cell.kind = "sequential"
            finish_cell(cell)
        elif parent and parent[0] == "cell":
            cell = cells.setdefault(parent[1], Cell(parent[1], macro))
            if group in ("pin", "bus"):
                cell.pins[name] = attributes.get("direction", "")
                if group == "bus":
                    cell.buses[name] = bus_types[attributes["bus_type"]]
                if "function" in attributes:
                    cell.functions[name] = attributes["function"]
            elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell.kind == "logic":
                cell.kind = "sequential"


def finish_cell(cell):
    if cell.kind == "logic" and not cell.inputs() and cell.functions and set(cell.functions.values()) <= {"0", "1"}:
        cell.kind = "tie"
    cell.trees = {pin: function_tree(function) for pin, function in cell.functions.items()}


def function_tree(function):
    """Nested tuples: ('pin', name), ('const', v), ('not', x), ('and' | 'or' | 'xor', [x, ...])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            tree = ("not", primary())
        elif token == "(":
            tree = either()
            take()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return either()


def load_library():
    cells = {}
    read_liberty(CELL_LIBERTY, cells)
    for path in MACRO_LIBERTY:
        read_liberty(path, cells, macro=True)
    return cells


# VERILOG NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, master, cell):
        self.name = name
        self.master = master
        self.cell = cell
        self.pins = {}                  # pin bit -> net

    @property
    def kind(self):
        return self.cell.kind if self.cell else "unknown"

    def direction(self, pin):
        if not self.cell:
            return ""
        return self.cell.pins.get(pin.split("[")[0], "")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.module = ""
        self.port_names = []
        self.ports = {}                 # port name -> (direction, msb, lsb) or (direction, None, None)
        self.port_bits = {}             # port bit -> direction
        self.buses = {}                 # bus wire -> (msb, lsb)
        self.instances = {}
        self.read(path)
        self.connect()

    # Parsing
    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.expect("module")
        self.module = self.name()
        while self.take() != ";":
            pass
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                raise PatchError(f"{path}: assign statements are not handled ({self.tokens[self.position + 1]})")
            else:
                self.instance()
        del self.tokens

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise PatchError(f"{self.path}: expected '{token}', found '{found}'")

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def declaration(self):
        keyword = self.take()
        bounds = (None, None)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if keyword == "wire":
                if bounds[0] is not None:
                    self.buses[name] = bounds
            else:
                if name not in self.ports:
                    self.port_names.append(name)
                self.ports[name] = (keyword, *bounds)
                for bit in self.expand(name, bounds):
                    self.port_bits[bit] = keyword
                if bounds[0] is not None:
                    self.buses[name] = bounds
            if self.take() == ";":
                break

    @staticmethod
    def expand(name, bounds):
        msb, lsb = bounds
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            self.take()
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.expect("]")
            return self.expand(name, (msb, lsb)) if msb != lsb else [f"{name}[{msb}]"]
        if name in self.buses:
            return self.expand(name, self.buses[name])
        return [name]

    def instance(self):
        master = self.name()
        name = self.name()
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        instance = Instance(name, master, self.library.get(master))
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            bits = self.expression() if self.peek() != ")" else []
            self.expect(")")
            pin_bits = self.pin_bits(instance, pin, len(bits))
            if len(pin_bits) != len(bits):
                raise PatchError(f"{self.path}: {name}/{pin} has {len(bits)} bits, its cell {len(pin_bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                instance.pins[pin_bit] = net
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        self.instances[name] = instance

    @staticmethod
    def pin_bits(instance, pin, width):
        if instance.cell and pin in instance.cell.buses:
            return Netlist.expand(pin, instance.cell.buses[pin])
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    # Connectivity
    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.drivers[bit] = (PORT, bit)
            elif direction == "output":
                self.loads[bit].append((PORT, bit))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                direction = instance.direction(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise PatchError(f"{self.path}: net {net} has two drivers, "
                                         f"{self.drivers[net][0]} and {instance.name}")
                    self.drivers[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))

    def registers(self):
        found = {}
        for instance in self.instances.values():
            if instance.kind == "sequential":
                register = register_name(instance.name)
                if register in found:
                    raise PatchError(f"{self.path}: register {register} is held by two instances")
                found[register] = instance.name
        return found

    def endpoints(self):
        # Every input pin of a sequential cell or macro, and every output port
        found = {}
        for instance in self.instances.values():
            if instance.kind not in ("sequential", "macro"):
                continue
            for pin, net in instance.pins.items():
                if instance.direction(pin) == "input":
                    found[endpoint_key(instance, pin)] = (instance.name, pin, net)
        for bit, direction in self.port_bits.items():
            if direction == "output":
                found[("port", bit)] = (PORT, bit, bit)
        return found


def register_name(instance_name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance_name)


def endpoint_key(instance, pin):
    if instance.kind == "macro":
        return ("macro", instance.name, pin)
    return ("register", register_name(instance.name), pin)


def endpoint_label(key):
    return key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"


# CONE SIGNATURES
class Signatures:
    # Each gate is rebuilt from its Liberty function as flat, sorted and and xor nodes over literals, so that
    # buffers, inverter pairs, De Morgan twins and input order give one key. Synthesis swaps these freely
    # between runs. Equal keys mean equal functions, while unequal keys may still hide equal functions, which
    # costs patch size but never correctness.

    def __init__(self):
        self.nodes = {("false",): 0}
        self.operands = [("false", ())]

    def node(self, key):
        if key not in self.nodes:
            self.nodes[key] = len(self.operands)
            self.operands.append(key)
        return self.nodes[key]

    def leaf_literal(self, key):
        if key[0] == "const":
            return key[1]
        return self.node(("leaf", key)) << 1

    def conjunction(self, literals):
        terms = set()
        for literal in literals:
            key = self.operands[literal >> 1]
            if key[0] == "and" and not literal & 1:
                terms.update(key[1])
            else:
                terms.add(literal)
        terms.discard(1)
        if 0 in terms or any(literal ^ 1 in terms for literal in terms):
            return 0
        if not terms:
            return 1
        if len(terms) == 1:
            return terms.pop()
        return self.node(("and", tuple(sorted(terms)))) << 1

    def parity(self, literals):
        terms = collections.Counter()
        invert = 0
        for literal in literals:
            invert ^= literal & 1
            literal &= ~1
            key = self.operands[literal >> 1]
            if key[0] == "xor":
                terms.update(key[1])
            elif literal:
                terms[literal] += 1
        odd = sorted(literal for literal, count in terms.items() if count % 2)
        if not odd:
            return invert
        if len(odd) == 1:
            return odd[0] ^ invert
        return (self.node(("xor", tuple(odd))) << 1) ^ invert

    def build(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], inputs) ^ 1
        terms = [self.build(term, inputs) for term in tree[1]]
        if kind == "and":
            return self.conjunction(terms)
        if kind == "or":
            return self.conjunction([term ^ 1 for term in terms]) ^ 1
        return self.parity(terms)

    def leaf(self, netlist, net):
        """The leaf key of a net that ends a cone, None for a gate output, or an error text."""
        if net in CONST_NETS:
            return ("const", CONST_NETS[net])
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"net {net} has no driver"
        owner, pin = driver
        if owner == PORT:
            return ("port", pin)
        instance = netlist.instances[owner]
        if instance.kind == "tie":
            return ("const", int(instance.cell.functions[pin]))
        if instance.kind == "sequential":
            return ("register", register_name(owner), pin)
        if instance.kind == "macro":
            return ("macro", owner, pin)
        if instance.kind == "logic" and pin in instance.cell.trees:
            return None
        return f"net {net} is driven by {owner} ({instance.master}), neither logic, register, macro nor tie"

    def of_nets(self, netlist, nets, memo, errors):
        for start in nets:
            stack = [(start, False)]
            open_nets = set()
            while stack:
                net, expanded = stack.pop()
                if net in memo:
                    continue
                if not expanded:
                    leaf = self.leaf(netlist, net)
                    if isinstance(leaf, str):
                        errors.append(leaf)
                        memo[net] = self.leaf_literal(("error", net))
                        continue
                    if leaf is not None:
                        memo[net] = self.leaf_literal(leaf)
                        continue
                instance = netlist.instances[netlist.drivers[net][0]]
                inputs = {pin: instance.pins.get(pin) for pin in instance.cell.inputs()}
                if None in inputs.values():
                    errors.append(f"gate {instance.name} has an open input")
                    memo[net] = self.leaf_literal(("error", net))
                    continue
                if not expanded:
                    open_nets.add(net)
                    stack.append((net, True))
                    for child in inputs.values():
                        if child in open_nets:
                            raise PatchError(f"{netlist.path}: combinational loop through {instance.name}")
                        if child not in memo:
                            stack.append((child, False))
                    continue
                open_nets.discard(net)
                tree = instance.cell.trees[netlist.drivers[net][1]]
                memo[net] = self.build(tree, {pin: memo[child] for pin, child in inputs.items()})


def cone_gates(netlist, net, skip_buffers):
    """Logic gates in the fan-in of a net, up to leaves."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in CONST_NETS:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == PORT:
            continue
        instance = netlist.instances[driver[0]]
        if instance.kind != "logic":
            continue
        if not (skip_buffers and instance.cell.is_buffer()):
            found.add(instance.name)
        stack.extend(net for pin, net in instance.pins.items() if instance.direction(pin) == "input")
    return found


def unbuffered(netlist, net):
    while True:
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == PORT:
            return net
        instance = netlist.instances[driver[0]]
        if instance.kind != "logic" or not instance.cell.is_buffer():
            return net
        net = instance.pins[instance.cell.inputs()[0]]


def unit_of(key):
    name = key[1]
    return name.split(".")[0] if "." in name else ("ports" if key[0] == "port" else name)


# COMPARISON
def compare(old, new):
    signatures = Signatures()
    old_memo, new_memo = {}, {}
    errors = []
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    signatures.of_nets(old, [net for _, _, net in old_endpoints.values()], old_memo, errors)
    signatures.of_nets(new, [net for _, _, net in new_endpoints.values()], new_memo, errors)
    if errors:
        raise PatchError("cones reach leaves of an unexpected kind:\n  " + "\n  ".join(sorted(set(errors))[:40]))

    status = {}
    for key, (_, _, net) in new_endpoints.items():
        if key not in old_endpoints:
            status[key] = "new"
        elif old_memo[old_endpoints[key][2]] != new_memo[net]:
            status[key] = "changed"
    for key in old_endpoints:
        if key not in new_endpoints:
            status[key] = "removed"
    return old_endpoints, new_endpoints, status


def name_pattern(pattern):
    # Brackets are bit indices in register names, so only * and ? are wild
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + "$")


def selected(key, patterns):
    if not patterns:
        return True
    return any(pattern.match(key[1]) or pattern.match(endpoint_label(key)) for pattern in patterns)


def leaves_of(netlist, net):
    signatures = Signatures()
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = signatures.leaf(netlist, net)
        if leaf is not None:
            found.add(leaf)
            continue
        instance = netlist.instances[netlist.drivers[net][0]]
        stack.extend(instance.pins[pin] for pin in instance.cell.inputs())
    return found


def leaf_changes(old, new, old_endpoints, new_endpoints, status):
    """Changed endpoints whose cone reads another set of leaves: the likely functional changes."""
    gained, lost_only = {}, []
    for key in sorted(status):
        if status[key] != "changed":
            continue
        before = leaves_of(old, old_endpoints[key][2])
        after = leaves_of(new, new_endpoints[key][2])
        if after - before:
            gained[key] = sorted(leaf[1] for leaf in after - before)
        elif before - after:
            lost_only.append(key)
    return gained, lost_only


# PATCH
class Patch:
    def __init__(self, old, new, old_endpoints, new_endpoints):
        self.old = old
        self.new = new
        self.old_endpoints = old_endpoints
        self.new_endpoints = new_endpoints
        self.old_registers = old.registers()
        self.new_registers = new.registers()
        self.cells = {}                 # eco instance -> master
        self.nets = {}                  # net of the new netlist -> eco net
        self.connect = []
        self.rewire = []
        self.flops = []
        self.removed = []
        self.leaves = set()             # every pin: and port: reference
        self.cone_of = {}               # endpoint key -> gates of the new netlist
        self.names = {}                 # eco name -> source, to catch two sources on one name

    def eco_name(self, source, space):
        name = "eco_" + source.strip("_")
        if self.names.setdefault((space, name), source) != source:
            raise PatchError(f"two sources map onto {name}")
        return name

    def reference(self, net):
        """The patch reference for a net of the new netlist, copying its driving gate when it is logic."""
        net = unbuffered(self.new, net)
        if net in CONST_NETS:
            return f"tie:{CONST_NETS[net]}"
        owner, pin = self.new.drivers[net]
        if owner == PORT:
            self.leaves.add(("port", pin))
            return f"port:{pin}"
        instance = self.new.instances[owner]
        if instance.kind == "tie":
            return f"tie:{instance.cell.functions[pin]}"
        if instance.kind == "sequential":
            register = register_name(owner)
            if register not in self.old_registers:
                return "net:" + self.net_for(net)
            old_instance = self.old_registers[register]
            self.leaves.add(("pin", old_instance, pin))
            return f"pin:{old_instance}/{pin}"
        if instance.kind == "macro":
            if owner not in self.old.instances:
                raise PatchError(f"macro {owner} is not in the release netlist")
            self.leaves.add(("pin", owner, pin))
            return f"pin:{owner}/{pin}"
        return "net:" + self.net_for(net)

    def net_for(self, net):
        if net not in self.nets:
            self.nets[net] = self.eco_name(net, "net")
        return self.nets[net]

    def copy_cone(self, key, net):
        gates = cone_gates(self.new, net, skip_buffers=True)
        self.cone_of[key] = gates
        for gate in sorted(gates):
            name = self.eco_name(gate, "cell")
            if name in self.cells:
                continue
            instance = self.new.instances[gate]
            self.cells[name] = instance.master
            for pin in sorted(instance.pins):
                pin_net = instance.pins[pin]
                if instance.direction(pin) == "output":
                    self.connect.append((name, pin, "net:" + self.net_for(pin_net)))
                else:
                    self.connect.append((name, pin, self.reference(pin_net)))

    def add_flop(self, register, signatures, old_memo, new_memo):
        instance = self.new.instances[self.new_registers[register]]
        sibling = self.sibling(register, instance, signatures, old_memo, new_memo)
        name = self.eco_name(register, "cell")
        self.cells[name] = instance.master
        self.flops.append((name, register, sibling))
        for pin in sorted(instance.pins):
            net = instance.pins[pin]
            if instance.direction(pin) == "output":
                self.connect.append((name, pin, "net:" + self.net_for(net)))
            elif pin == "D":
                self.copy_cone(("register", register, pin), net)
                self.connect.append((name, pin, self.reference(net)))
            else:
                self.leaves.add(("pin", sibling, pin))
                self.connect.append((name, pin, f"pin:{sibling}/{pin}"))

    def sibling(self, register, instance, signatures, old_memo, new_memo):
        """A release flop with the same clock and reset cones, by preference a bit of the same register."""
        controls = {pin: net for pin, net in instance.pins.items()
                    if pin != "D" and instance.direction(pin) == "input"}
        signatures.of_nets(self.new, controls.values(), new_memo, [])
        wanted = {pin: new_memo[net] for pin, net in controls.items()}
        base = re.sub(r"\[\d+\]$", "", register)
        index = int(re.search(r"\[(\d+)\]$", register).group(1)) if register != base else 0

        def matches(candidate):
            old_instance = self.old.instances[candidate]
            if old_instance.kind != "sequential" or set(old_instance.pins) != set(instance.pins):
                return False
            nets = [old_instance.pins[pin] for pin in wanted]
            signatures.of_nets(self.old, nets, old_memo, [])
            return all(old_memo[old_instance.pins[pin]] == value for pin, value in wanted.items())

        def closeness(item):
            name = item[0]
            shared = len(os.path.commonprefix([name, register]))
            same_register = re.sub(r"\[\d+\]$", "", name) == base
            bit = re.search(r"\[(\d+)\]$", name)
            distance = abs(int(bit.group(1)) - index) if (same_register and bit) else 0
            return (not same_register, -shared, distance, name)

        for name, old_instance in sorted(self.old_registers.items(), key=closeness):
            if matches(old_instance):
                return old_instance
        raise PatchError(f"no release flop shares the clock and reset of new register {register}")


def build_patch(old, new, old_endpoints, new_endpoints, status, patterns):
    patch = Patch(old, new, old_endpoints, new_endpoints)
    signatures = Signatures()
    old_memo, new_memo = {}, {}
    chosen = [key for key in sorted(status) if selected(key, patterns)]

    new_registers = sorted({key[1] for key in chosen if status[key] == "new" and key[0] == "register"})
    for register in new_registers:
        patch.add_flop(register, signatures, old_memo, new_memo)

    for key in chosen:
        if status[key] == "removed":
            instance, pin, _ = old_endpoints[key]
            patch.removed.append((instance, pin))
        elif status[key] == "changed":
            instance, pin, net = new_endpoints[key]
            if instance == PORT:
                raise PatchError(f"output port {pin} changed, and the patch format rewires only cell pins")
            patch.copy_cone(key, net)
            patch.rewire.append((old_endpoints[key][0], pin, patch.reference(net)))
        elif key[0] != "register" or key[1] not in new_registers:
            raise PatchError(f"new endpoint {endpoint_label(key)} belongs to no new register")
    return patch, chosen


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        raise PatchError(f"name {text} cannot be braced in Tcl")
    return "{" + text + "}"


def tcl_list(name, rows):
    lines = [f"set {name} {{"]
    for row in rows:
        if isinstance(row, str):
            lines.append("    " + tcl_word(row))
        else:
            lines.append("    {" + " ".join(tcl_word(item) for item in row) + "}")
    lines.append("}")
    return "\n".join(lines) + "\n"


def write_patch(patch, path, command):
    text = f"# Generated by flow/eco/cone_patch.py: {command}\n\n"
    text += tcl_list("eco_cells", sorted(patch.cells.items()))
    text += tcl_list("eco_nets", sorted(patch.nets.values()))
    text += tcl_list("eco_connect", patch.connect)
    text += tcl_list("eco_rewire", patch.rewire)
    text += tcl_list("eco_flops", patch.flops)
    text += tcl_list("eco_removed_endpoints", patch.removed)
    Path(path).write_text(text)


# DATABASE CHECK
def check_database(patch, database):
    missing = []
    for leaf in sorted(patch.leaves):
        if leaf[0] == "port":
            if database.port_bits.get(leaf[1]) != "input":
                missing.append(f"port:{leaf[1]} (no input port of that name)")
            continue
        _, name, pin = leaf
        instance = database.instances.get(name)
        if instance is None:
            missing.append(f"pin:{name}/{pin} (no instance)")
        elif pin not in instance.pins:
            missing.append(f"pin:{name}/{pin} (no connection on that pin)")
        elif instance.kind not in ("sequential", "macro"):
            missing.append(f"pin:{name}/{pin} ({instance.master} is neither a register nor a macro)")
    for name, pin, _ in patch.rewire:
        instance = database.instances.get(name)
        if instance is None or pin not in instance.pins:
            missing.append(f"rewired pin {name}/{pin}")
    used = set(database.instances) | set(database.drivers) | set(database.loads)
    for name in list(patch.cells) + list(patch.nets.values()):
        if name in used:
            missing.append(f"{name} (already in the database)")
    return missing


# REPORT
def write_report(patch, chosen, status, old_endpoints, new_endpoints, patterns, path):
    lines = []
    counts = collections.Counter(status.values())
    lines.append("Endpoint comparison, release synthesis against new synthesis")
    lines.append("")
    lines.append(f"  release endpoints   {len(old_endpoints)}")
    lines.append(f"  new endpoints       {len(new_endpoints)}")
    lines.append(f"  changed             {counts['changed']}")
    lines.append(f"  new                 {counts['new']}")
    lines.append(f"  removed             {counts['removed']}")
    lines.append("")
    lines.append("  unit                      changed  new  removed")
    per_unit = collections.defaultdict(collections.Counter)
    for key, value in status.items():
        per_unit[unit_of(key)][value] += 1
    for unit in sorted(per_unit):
        lines.append(f"  {unit:<24}  {per_unit[unit]['changed']:7d}  {per_unit[unit]['new']:3d}  "
                     f"{per_unit[unit]['removed']:7d}")
    lines.append("")
    gained, lost_only = leaf_changes(patch.old, patch.new, old_endpoints, new_endpoints, status)
    lines.append(f"Changed endpoints that read new leaves ({len(gained)}), the likely functional changes")
    lines.append("")
    groups = collections.defaultdict(list)
    for key, leaves in gained.items():
        groups[(re.sub(r"\[\d+\]", "[*]", endpoint_label(key)), tuple(leaves))].append(key)
    for (label, leaves), keys in sorted(groups.items()):
        lines.append(f"  {label:<40} {len(keys):4d}  reads {' '.join(leaves)}")
    lines.append("")
    lines.append(f"Changed endpoints that only dropped leaves: {len(lost_only)}; "
                 f"changed with the same leaves: {counts['changed'] - len(gained) - len(lost_only)}")
    lines.append("")
    if patterns:
        lines.append("Restricted to: " + " ".join(patterns))
        lines.append("")

    lines.append("Patched endpoints")
    lines.append("")
    owners = collections.Counter(gate for gates in patch.cone_of.values() for gate in gates)
    lines.append(f"  {'endpoint':<48} {'register':<32} {'status':<8} {'gates':>5} {'own':>5}")
    for key in chosen:
        label = endpoint_label(key)
        register = key[1] if key[0] == "register" else "-"
        gates = patch.cone_of.get(key, set())
        own = sum(1 for gate in gates if owners[gate] == 1)
        instance = (old_endpoints.get(key) or new_endpoints.get(key))[0]
        where = f"{instance}/{key[2]}" if instance != PORT else label
        lines.append(f"  {where:<48} {register:<32} {status[key]:<8} {len(gates):5d} {own:5d}")
    lines.append("")
    lines.append("  gates: cells of the endpoint's new cone; own: of those, cells no other patched cone shares")
    lines.append("")

    if patch.flops:
        lines.append("New registers")
        lines.append("")
        for name, register, sibling in patch.flops:
            lines.append(f"  {register:<32} {name:<36} clock and reset of {sibling}")
        lines.append("")

    lines.append("Cells added, by type")
    lines.append("")
    for master, count in sorted(collections.Counter(patch.cells.values()).items()):
        lines.append(f"  {master:<24} {count:5d}")
    lines.append(f"  {'total':<24} {len(patch.cells):5d}")
    lines.append(f"  nets added               {len(patch.nets):5d}")
    lines.append(f"  pins rewired             {len(patch.rewire):5d}")
    lines.append(f"  endpoints removed        {len(patch.removed):5d}")
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# PATCH READ-BACK AND LOGICAL APPLY
def tcl_elements(text):
    elements = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise PatchError("unbalanced braces in the patch")
            elements.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            elements.append(text[position:end])
            position = end
    return elements


def read_patch(path):
    text = re.sub(r"^\s*#[^\n]*", "", Path(path).read_text(), flags=re.M)
    variables = {}
    for match in re.finditer(r"set\s+(\w+)\s+\{", text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[match.end():end]
        items = tcl_elements(body)
        if match.group(1) != "eco_nets":
            items = [tcl_elements(item) for item in items]
        variables[match.group(1)] = items
    for name in ("eco_cells", "eco_nets", "eco_connect", "eco_rewire", "eco_flops", "eco_removed_endpoints"):
        if name not in variables:
            raise PatchError(f"{path}: no {name}")
    return variables


def apply_patch(netlist, patch):
    """Adds the patch to a release netlist, rewires, and sweeps the old cones that lost their loads."""
    ties = {}
    for instance in netlist.instances.values():
        if instance.kind == "tie":
            for pin, net in instance.pins.items():
                ties[int(instance.cell.functions[pin])] = net
    nets = set(patch["eco_nets"])

    def resolve(reference):
        kind, _, name = reference.partition(":")
        if kind == "net":
            if name not in nets:
                raise PatchError(f"net:{name} is not in eco_nets")
            return name
        if kind == "port":
            if name not in netlist.port_bits:
                raise PatchError(f"no port {name}")
            return name
        if kind == "tie":
            return ties.get(int(name), f"1'b{name}")
        if kind == "pin":
            instance, _, pin = name.rpartition("/")
            if instance not in netlist.instances or pin not in netlist.instances[instance].pins:
                raise PatchError(f"no pin {name}")
            return netlist.instances[instance].pins[pin]
        raise PatchError(f"reference {reference} of unknown kind")

    # Added cells and their pins
    for name, master in patch["eco_cells"]:
        if name in netlist.instances:
            raise PatchError(f"instance {name} already exists")
        netlist.instances[name] = Instance(name, master, netlist.library.get(master))
    for name, pin, reference in patch["eco_connect"]:
        netlist.instances[name].pins[pin] = resolve(reference)

    # Rewired endpoints
    old_nets = []
    for name, pin, reference in patch["eco_rewire"]:
        net = resolve(reference)
        instance = netlist.instances[name]
        old_nets.append(instance.pins[pin])
        instance.pins[pin] = net
    netlist.connect()

    # Sweep of the old cones
    candidates = set()
    for net in old_nets:
        candidates |= cone_gates(netlist, net, skip_buffers=False)
    swept = collections.Counter()
    removed = set()
    loads = {net: {load for load in netlist.loads[net]} for net in netlist.loads}
    work = sorted(candidates)
    while work:
        following = []
        for name in work:
            if name in removed:
                continue
            instance = netlist.instances[name]
            outputs = [net for pin, net in instance.pins.items() if instance.direction(pin) == "output"]
            if any(loads.get(net) for net in outputs):
                continue
            removed.add(name)
            swept[instance.master] += 1
            for pin, net in instance.pins.items():
                if instance.direction(pin) == "input":
                    loads[net].discard((name, pin))
                    if not loads[net]:
                        driver = netlist.drivers.get(net)
                        if driver and driver[0] in candidates:
                            following.append(driver[0])
        work = following
    for name in removed:
        del netlist.instances[name]
    netlist.connect()
    return swept, len(candidates)


def verilog_name(name, netlist):
    if name in CONST_NETS or name in netlist.port_bits:
        return name
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, command):
    lines = [f"// Generated by flow/eco/cone_patch.py: {command}"]
    lines.append(f"module {netlist.module}({', '.join(netlist.port_names)});")
    for name in netlist.port_names:
        direction, msb, lsb = netlist.ports[name]
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {direction} {width}{name};")
    used = set()
    for instance in netlist.instances.values():
        used.update(instance.pins.values())
    for net in sorted(used):
        if net not in CONST_NETS and net not in netlist.port_bits:
            lines.append(f"  wire {verilog_name(net, netlist)};")
    for instance in netlist.instances.values():
        groups = collections.OrderedDict()
        for pin, net in instance.pins.items():
            groups.setdefault(pin.split("[")[0] if "[" in pin else pin, []).append((pin, net))
        connections = []
        for pin, bits in groups.items():
            if len(bits) == 1 and bits[0][0] == pin:
                connections.append(f".{pin}({verilog_name(bits[0][1], netlist)})")
            else:
                bits.sort(key=lambda item: -int(item[0].split("[")[1].rstrip("]")))
                connections.append(f".{pin}({{ {', '.join(verilog_name(net, netlist) for _, net in bits)} }})")
        lines.append(f"  {instance.master} {verilog_name(instance.name, netlist)} ( {', '.join(connections)} );")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two synthesis netlists.")
    parser.add_argument("old_synthesis", help="synthesis netlist of the release")
    parser.add_argument("new_synthesis", help="synthesis netlist of the changed RTL")
    parser.add_argument("--database-netlist", required=True, help="routed netlist of the release database")
    parser.add_argument("--out", required=True, help="folder for patch.tcl and patch.txt")
    parser.add_argument("--registers", action="append", default=[],
                        help="restrict the patch to endpoints whose register, macro or port matches "
                             "(glob, may repeat or be comma separated)")
    parser.add_argument("--patched-netlist", help="apply the written patch to the release synthesis netlist "
                                                  "and write the result here")
    arguments = parser.parse_args()
    patterns = [pattern for item in arguments.registers for pattern in item.split(",") if pattern]
    command = " ".join([Path(sys.argv[0]).name] + sys.argv[1:])
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # A failed run must not leave an earlier patch behind
    for stale in (out / "patch.tcl", out / "patch.txt"):
        stale.unlink(missing_ok=True)

    try:
        library = load_library()
        old = Netlist(arguments.old_synthesis, library)
        new = Netlist(arguments.new_synthesis, library)
        database = Netlist(arguments.database_netlist, library)
        old_endpoints, new_endpoints, status = compare(old, new)
        matchers = [name_pattern(pattern) for pattern in patterns]
        patch, chosen = build_patch(old, new, old_endpoints, new_endpoints, status, matchers)
        if not chosen:
            raise PatchError("no endpoint differs" + (" among those selected" if patterns else ""))

        missing = check_database(patch, database)
        if missing:
            raise PatchError("references not found in the database netlist:\n  " + "\n  ".join(missing))

        write_patch(patch, out / "patch.tcl", command)
        report = write_report(patch, chosen, status, old_endpoints, new_endpoints, patterns, out / "patch.txt")
        print("\n".join(report[:8]))
        print(f"cells added {len(patch.cells)}, nets added {len(patch.nets)}, pins rewired {len(patch.rewire)}, "
              f"new registers {len(patch.flops)}; {out / 'patch.tcl'}")

        # Logical apply to the release synthesis netlist
        if arguments.patched_netlist:
            variables = read_patch(out / "patch.tcl")
            patched = Netlist(arguments.old_synthesis, library)
            swept, candidates = apply_patch(patched, variables)
            write_verilog(patched, arguments.patched_netlist, command)
            lines = ["", "Logical apply to the release synthesis netlist", ""]
            lines.append(f"  old cone cells of the rewired pins  {candidates}")
            for master, count in sorted(swept.items()):
                lines.append(f"  swept {master:<24} {count:5d}")
            lines.append(f"  swept total                         {sum(swept.values())}")
            lines.append(f"  cells before {len(old.instances)}, after {len(patched.instances)}")
            with open(out / "patch.txt", "a") as report_file:
                report_file.write("\n".join(lines) + "\n")
            print("\n".join(lines[3:]))
    except PatchError as error:
        print(f"cone_patch: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
