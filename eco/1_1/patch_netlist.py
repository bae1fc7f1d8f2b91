#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco_1_1_"
TIE = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
TIE_VALUE = {master: value for value, (master, _) in TIE.items()}
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)\w*$")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


class PatchError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.evaluate = None

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.buses:
            return "macro"
        if self.sequential:
            return "register"
        if not self.inputs and self.outputs:
            return "tie"
        return "logic"


class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text, pins):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise PatchError(f"liberty: cannot read function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.pins = pins
        self.index = 0
        self.python = self.parse_or()
        if self.index != len(self.tokens):
            raise PatchError(f"liberty: trailing text in function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.parse_unary()} & mask)"
        term = self.parse_primary()
        while self.peek() == "'":
            self.take()
            term = f"(~{term} & mask)"
        return term

    def parse_primary(self):
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                raise PatchError("liberty: unbalanced parentheses in a function")
            return inner
        if token == "1":
            return "mask"
        if token == "0":
            return "0"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"liberty: unexpected '{token}' in a function")
        if token not in self.pins:
            raise PatchError(f"liberty: function names pin {token}, which the cell lacks")
        return f"values[{self.pins.index(token)}]"


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^)\"]*?)\"?\s*(?:,[^)]*)?\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*?)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = None
        pin = None
        bus = None
        current_type = None
        with open_text(path) as stream:
            text = stream.read()
        for line in text.splitlines():
            opens = line.count("{")
            closes = line.count("}")
            if not opens and not closes and (not stack or stack[-1] not in ("pin", "bus", "type", "cell")):
                continue
            group = GROUP.match(line) if opens else None
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif kind == "type":
                    current_type = types.setdefault(name, {})
                elif cell is not None and kind == "bus":
                    bus = {"name": name}
                elif cell is not None and kind == "pin" and len(stack) >= 2 and stack[-2] == "cell":
                    pin = {"name": name}
                elif cell is not None and kind in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                opens -= 1
            elif stack:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if pin is not None and stack[-1] == "pin" and key in ("direction", "function"):
                        pin[key] = value
                    elif bus is not None and stack[-1] == "bus" and key in ("direction", "bus_type"):
                        bus[key] = value
                    elif current_type is not None and stack[-1] == "type":
                        current_type[key] = value
                    elif cell is not None and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                        cell.sequential = True
            stack.extend(["?"] * opens)
            for _ in range(closes):
                if not stack:
                    raise PatchError(f"liberty: unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "pin" and pin is not None:
                    if pin.get("direction") == "input":
                        cell.inputs.append(pin["name"])
                    elif pin.get("direction") == "output":
                        cell.outputs[pin["name"]] = pin.get("function")
                    elif pin.get("direction") != "internal":
                        raise PatchError(f"liberty: pin {pin['name']} of {cell.name} has no direction")
                    pin = None
                elif kind == "bus" and bus is not None:
                    shape = types.get(bus.get("bus_type"))
                    if shape is None:
                        raise PatchError(f"liberty: bus {bus['name']} of {cell.name} has an unknown type")
                    low, high = sorted((int(shape["bit_from"]), int(shape["bit_to"])))
                    cell.buses[bus["name"]] = (bus["direction"], high, low)
                    bus = None
                elif kind == "type":
                    current_type = None
                elif kind == "cell":
                    cell = None
        if stack:
            raise PatchError(f"liberty: {path} ends inside a group")

    for cell in cells.values():
        if cell.kind not in ("logic", "tie"):
            continue
        bodies = []
        for name, function in cell.outputs.items():
            if function is None:
                raise PatchError(f"liberty: output {name} of {cell.name} has no function")
            bodies.append(f"{name!r}: {Expression(function, cell.inputs).python}")
        cell.evaluate = eval("lambda values, mask: {" + ", ".join(bodies) + "}")
    return cells


# netlist

NET_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01])\s*")
PIN_START = re.compile(r"\s*\.(\w+)\s*\(")


def net_key(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def net_text(key):
    return key + " " if key.startswith("\\") else key


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise PatchError(f"netlist: unparsed concatenation {text[:60]}")
        parts = text[1:-1].split(",")
    else:
        parts = [text]
    nets = []
    for part in parts:
        match = NET_TOKEN.fullmatch(part + " ") or NET_TOKEN.fullmatch(part)
        if not match:
            raise PatchError(f"netlist: unparsed connection '{part.strip()[:60]}'")
        token = match.group(1)
        if "'" in token:
            raise PatchError(f"netlist: constant connection {token} is not handled")
        nets.append(net_key(token))
    return nets


def parse_pins(text):
    pins = []
    position = 0
    while True:
        match = PIN_START.match(text, position)
        if not match:
            if text[position:].strip(" \n\t,"):
                raise PatchError(f"netlist: unparsed pin list near '{text[position:position + 60]}'")
            return pins
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise PatchError("netlist: unbalanced pin list")
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins.append((match.group(1), text[match.end():index - 1]))
        position = index
        while position < len(text) and text[position] in " \n\t,":
            position += 1


class Instance:
    def __init__(self, name, master, cell):
        self.name = name
        self.master = master
        self.cell = cell
        self.pins = {}

    @property
    def kind(self):
        return self.cell.kind if self.cell else "physical"


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        text = open(path).read()
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if not header:
            raise PatchError(f"netlist: no module header in {path}")
        self.head = text[:header.end()]
        body_end = text.rfind("endmodule")
        if body_end < header.end():
            raise PatchError(f"netlist: no endmodule in {path}")
        self.tail = text[body_end:]
        self.statements = []
        self.instances = {}
        self.ports = {}
        self.wires = {}
        self.drivers = {}
        self.loads = defaultdict(set)
        body = text[header.end():body_end]
        chunks = body.split(";")
        self.trailer = chunks.pop()
        for chunk in chunks:
            self.read_statement(chunk + ";")
        if self.trailer.strip():
            raise PatchError(f"netlist: text after the last statement: {self.trailer.strip()[:60]}")

    def read_statement(self, text):
        stripped = text.strip()[:-1].strip()
        index = len(self.statements)
        word = stripped.split(None, 1)[0] if stripped else ""
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", stripped, re.S)
            direction, high, low, names = match.groups()
            for name in [n.strip() for n in names.split(",")]:
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
                    if direction == "input":
                        self.set_driver(bit, ("port", bit))
                    else:
                        self.loads[bit].add(("port", bit))
            self.statements.append(["port", text])
            return
        if word == "wire":
            match = re.match(r"wire\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", stripped, re.S)
            if match.group(1):
                raise PatchError(f"netlist: bus wire {stripped[:60]} is not handled")
            names = [net_key(n.strip()) for n in match.group(2).split(",")]
            if len(names) != 1:
                raise PatchError(f"netlist: several wires in one statement: {stripped[:60]}")
            self.wires[names[0]] = index
            self.statements.append(["wire", text, names[0]])
            return
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", stripped, re.S)
        if not match:
            raise PatchError(f"netlist: unparsed statement: {stripped[:80]}")
        master, name, pin_text = match.groups()
        cell = self.cells.get(master)
        if cell is None and not PHYSICAL.match(master):
            raise PatchError(f"netlist: {plain(name)} is a {master}, which no Liberty file holds")
        name = plain(name)
        if name in self.instances:
            raise PatchError(f"netlist: instance {name} appears twice")
        instance = Instance(name, master, cell)
        for pin, connection in parse_pins(pin_text):
            nets = parse_connection(connection)
            if cell is None:
                raise PatchError(f"netlist: physical cell {name} has connections")
            if pin in cell.buses:
                direction, high, low = cell.buses[pin]
                if len(nets) != high - low + 1:
                    raise PatchError(f"netlist: {name}.{pin} has {len(nets)} bits, {master} has {high - low + 1}")
                bits = [(f"{pin}[{bit}]", direction) for bit in range(high, low - 1, -1)]
            elif pin in cell.outputs:
                bits = [(pin, "output")]
            elif pin in cell.inputs:
                bits = [(pin, "input")]
            else:
                raise PatchError(f"netlist: {master} has no pin {pin} ({name})")
            if len(nets) > 1 and len(bits) == 1:
                raise PatchError(f"netlist: {name}.{pin} has several nets")
            for (bit, direction), net in zip(bits, nets):
                instance.pins[bit] = net
                if direction == "output":
                    self.set_driver(net, (name, bit))
                else:
                    self.loads[net].add((name, bit))
        self.instances[name] = instance
        self.statements.append(["instance", text, name])

    def set_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise PatchError(f"netlist: net {net} has several drivers")
        self.drivers[net] = driver

    def is_output(self, instance, pin):
        cell = instance.cell
        if pin in cell.outputs:
            return True
        bus = pin.split("[")[0]
        return bus in cell.buses and cell.buses[bus][0] == "output"

    def outputs(self, instance):
        return [(pin, net) for pin, net in instance.pins.items() if self.is_output(instance, pin)]

    def inputs(self, instance):
        return [(pin, net) for pin, net in instance.pins.items() if not self.is_output(instance, pin)]

    def driver_instance(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        return self.instances[driver[0]]


# edits, each kept as one action line

class Patch:
    def __init__(self, netlist):
        self.netlist = netlist
        self.removed = {}
        self.added = {}
        self.reconnected = {}
        self.new_nets = []
        self.constants = {}
        self.former_driver = {}
        self.order = []

    def remove(self, instance, reason):
        netlist = self.netlist
        pins = ",".join(f"{pin}={plain(net)}" for pin, net in sorted(instance.pins.items()))
        for pin, net in instance.pins.items():
            if netlist.is_output(instance, pin):
                del netlist.drivers[net]
                self.former_driver[net] = instance.name
            else:
                netlist.loads[net].discard((instance.name, pin))
        del netlist.instances[instance.name]
        self.reconnected.pop(instance.name, None)
        if instance.name in self.added:
            del self.added[instance.name]
        else:
            self.removed[instance.name] = (instance.master, pins, reason)
            self.order.append(("removed", instance.name))

    def reconnect(self, instance, pin, net, reason):
        netlist = self.netlist
        old = instance.pins.get(pin)
        if old is not None:
            netlist.loads[old].discard((instance.name, pin))
        instance.pins[pin] = net
        netlist.loads[net].add((instance.name, pin))
        if instance.name in self.added:
            return
        if instance.name not in self.reconnected:
            self.reconnected[instance.name] = {}
            self.order.append(("reconnected", instance.name))
        first = self.reconnected[instance.name].get(pin, (old, net, reason))[0]
        self.reconnected[instance.name][pin] = (first, net, reason)

    def add_tie(self, name, value, net, stands_for, note):
        netlist = self.netlist
        master, pin = TIE[value]
        if name in netlist.instances:
            raise PatchError(f"patch: instance {name} exists")
        instance = Instance(name, master, netlist.cells[master])
        instance.pins[pin] = net
        netlist.instances[name] = instance
        netlist.set_driver(net, (name, pin))
        self.added[name] = (master, stands_for, note)
        self.order.append(("added", name))
        return instance

    def new_net(self, name):
        if name in self.netlist.drivers or self.netlist.loads.get(name) or name in self.netlist.wires:
            raise PatchError(f"patch: net {name} exists")
        self.new_nets.append(name)
        return name


def tie_name(cell):
    name = register_name(cell)
    word = re.sub(r"\W+", "_", name)
    return PREFIX + "tie_" + (word if word == name else word.strip("_"))


# constants through the logic they reach

def truth_column(position, width):
    block = (1 << (1 << position)) - 1
    pattern = 0
    for start in range(1 << position, width, 2 << position):
        pattern |= block << start
    return pattern


def evaluate_with_constants(instance, constants):
    cell = instance.cell
    free = [pin for pin in cell.inputs if instance.pins.get(pin) not in constants]
    width = 1 << len(free)
    mask = (1 << width) - 1
    values = []
    for pin in cell.inputs:
        net = instance.pins.get(pin)
        if net is None:
            raise PatchError(f"patch: input {pin} of {instance.name} is unconnected")
        if net in constants:
            values.append(mask if constants[net] else 0)
        else:
            values.append(truth_column(free.index(pin), width))
    results = cell.evaluate(values, mask)
    return {pin: (0 if value == 0 else 1 if value == mask else None) for pin, value in results.items()}


def propagate(patch, seeds):
    netlist = patch.netlist
    constants = patch.constants
    pending = list(seeds)
    while pending:
        net = pending.pop()
        for name, _ in sorted(netlist.loads.get(net, ())):
            if name == "port" or name not in netlist.instances:
                continue
            instance = netlist.instances[name]
            if instance.kind != "logic":
                continue
            results = evaluate_with_constants(instance, constants)
            for pin, value in results.items():
                output = instance.pins.get(pin)
                if value is not None and output is not None and output not in constants:
                    constants[output] = value
                    pending.append(output)
            if all(value is not None or instance.pins.get(pin) is None for pin, value in results.items()):
                patch.remove(instance, "constant output")


def place_ties(patch):
    netlist = patch.netlist
    for net, value in sorted(patch.constants.items()):
        if net in netlist.drivers:
            continue
        loads = netlist.loads.get(net, set())
        if not loads:
            continue
        stands_for = patch.former_driver.get(net)
        if stands_for is None:
            raise PatchError(f"patch: constant net {net} has no removed driver")
        patch.add_tie(tie_name(stands_for), value, net, stands_for, f"constant {value} of the removed cell")


def sweep(patch):
    netlist = patch.netlist
    changed = True
    while changed:
        changed = False
        for instance in list(netlist.instances.values()):
            if instance.kind not in ("logic", "tie"):
                continue
            if any(netlist.loads.get(net) for _, net in netlist.outputs(instance)):
                continue
            patch.remove(instance, "drives nothing")
            changed = True


# registers

def register_name(instance_name):
    return instance_name.split("$")[0]


def read_register_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) == 3 and fields[1] == "removed" and fields[2] in ("0", "1"):
            entries.append((fields[0], "removed", int(fields[2])))
        elif len(fields) == 2 and fields[1] == "rectified":
            entries.append((fields[0], "rectified", None))
        else:
            raise PatchError(f"{path}:{number}: expected 'NAME removed 0|1' or 'NAME rectified'")
    return entries


def registers_of(netlist):
    return {register_name(name): instance for name, instance in netlist.instances.items()
            if instance.kind == "register"}


def chain_successors(netlist, net):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in sorted(netlist.loads.get(current, ())):
            if name == "port":
                if pin.startswith("scan_out"):
                    found.append((None, pin, inversions))
                continue
            instance = netlist.instances[name]
            if instance.kind == "register" and pin == "SI":
                found.append((instance, pin, inversions))
            elif instance.kind == "logic" and len(instance.cell.inputs) == 1 and len(instance.cell.outputs) == 1:
                (output_pin, value), = instance.cell.evaluate([0b10], 0b11).items()
                output = instance.pins.get(output_pin)
                if output is not None and value in (0b10, 0b01):
                    frontier.append((output, inversions + (value == 0b01)))
    return found


def remove_register(patch, instance, value):
    netlist = patch.netlist
    qn = instance.pins.get("QN")
    if qn is None or set(instance.cell.outputs) != {"QN"}:
        raise PatchError(f"patch: {instance.name} is no flop with a single QN output")
    if "SI" in instance.cell.inputs:
        scan_in = instance.pins.get("SI")
        if scan_in is None:
            raise PatchError(f"patch: {instance.name} has no scan input")
        successors = chain_successors(netlist, qn)
        if len(successors) != 1:
            raise PatchError(f"patch: {instance.name} has {len(successors)} chain successors")
        successor, pin, inversions = successors[0]
        if inversions:
            raise PatchError(f"patch: the chain after {instance.name} runs through an inverter")
        if successor is None:
            # the last flop of a chain: the buffer before scan_out takes the flop's scan input
            driver = netlist.driver_instance(pin)
            if driver is None or len(driver.cell.inputs) != 1:
                raise PatchError(f"patch: {pin} after {instance.name} is not driven by a buffer")
            patch.reconnect(driver, driver.cell.inputs[0], scan_in, "scan chain")
        else:
            patch.reconnect(successor, "SI", scan_in, "scan chain")
    patch.remove(instance, "register removed")
    patch.constants[qn] = 1 - value
    return qn


# fan-in cones and the rectification of a changed register

def cone(netlist, net):
    gates = []
    leaves = {}
    visited = set()
    placed = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            instance = netlist.instances[netlist.drivers[current][0]]
            if instance.name not in placed:
                placed.add(instance.name)
                gates.append(instance)
            continue
        if current in visited:
            continue
        visited.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            raise PatchError(f"cone: net {current} has no driver")
        if driver[0] == "port":
            leaves[current] = ("port", driver[1])
            continue
        instance = netlist.instances[driver[0]]
        if instance.kind not in ("logic", "tie"):
            leaves[current] = (register_name(instance.name), driver[1])
            continue
        stack.append((current, True))
        for _, input_net in netlist.inputs(instance):
            if input_net not in visited:
                stack.append((input_net, False))
    return gates, leaves


def simulate(gates, leaf_values, mask, override=None):
    values = dict(leaf_values)
    for instance in gates:
        inputs = []
        for pin in instance.cell.inputs:
            if override and override[0] == (instance.name, pin):
                inputs.append(mask if override[1] else 0)
            else:
                inputs.append(values[instance.pins[pin]])
        for pin, value in instance.cell.evaluate(inputs, mask).items():
            if pin in instance.pins:
                values[instance.pins[pin]] = value
    return values


def exclusive_cone(netlist, gates, root_loads):
    members = set()
    for instance in reversed(gates):
        loads = [load for _, net in netlist.outputs(instance) for load in netlist.loads.get(net, ())]
        if loads and all(load in root_loads or load[0] in members for load in loads):
            members.add(instance.name)
    return members


def rectify(patch, reference, register, log):
    netlist = patch.netlist
    old_register = registers_of(netlist).get(register)
    new_register = registers_of(reference).get(register)
    if old_register is None or new_register is None:
        raise PatchError(f"rectify: {register} is missing from one of the netlists")
    root = old_register.pins["D"]
    old_gates, old_leaves = cone(netlist, root)
    new_gates, new_leaves = cone(reference, new_register.pins["D"])

    variables = sorted(set(old_leaves.values()) | set(new_leaves.values()))
    only_new = sorted(set(new_leaves.values()) - set(old_leaves.values()))
    log.append(f"rectify {register}: old cone {len(old_gates)} gates, {len(old_leaves)} inputs; "
               f"new cone {len(new_gates)} gates, {len(new_leaves)} inputs; {len(variables)} inputs in all")
    if only_new:
        log.append(f"rectify {register}: inputs of the new cone only: {only_new}")

    if len(variables) <= 20:
        width = 1 << len(variables)
        patterns = {variable: truth_column(position, width) for position, variable in enumerate(variables)}
        method = f"exhaustive over {width} input combinations"
    else:
        width = 1 << 16
        generator = random.Random(11)
        patterns = {variable: generator.getrandbits(width) for variable in variables}
        method = f"{width} random input vectors"
    mask = (1 << width) - 1

    old_inputs = {net: patterns[leaf] for net, leaf in old_leaves.items()}
    new_inputs = {net: patterns[leaf] for net, leaf in new_leaves.items()}
    target = simulate(new_gates, new_inputs, mask)[new_register.pins["D"]]
    before = simulate(old_gates, old_inputs, mask)[root]
    if before == target:
        log.append(f"rectify {register}: the old cone already gives the new function")
        return None

    members = exclusive_cone(netlist, old_gates, {(old_register.name, "D")})
    candidates = []
    for instance in old_gates:
        if instance.name not in members:
            continue
        for pin in instance.cell.inputs:
            for value in (0, 1):
                result = simulate(old_gates, old_inputs, mask, ((instance.name, pin), value))[root]
                if result == target:
                    candidates.append((instance, pin, value))
    log.append(f"rectify {register}: {len(members)} gates feed only its D pin; checked {method}")
    if not candidates:
        raise PatchError(f"rectify: no single pin of the cone of {register} gives the new function")

    # the pin whose own fan-in is swept furthest, then the one nearest the register
    depth = {instance.name: index for index, instance in enumerate(old_gates)}
    freed = {}
    for instance, pin, _ in candidates:
        pin_gates, _ = cone(netlist, instance.pins[pin])
        freed[instance.name, pin] = len(exclusive_cone(netlist, pin_gates, {(instance.name, pin)}))
    for instance, pin, value in candidates:
        log.append(f"rectify {register}: tying {instance.name}.{pin} ({instance.master}) to {value} "
                   f"gives the new function and frees {freed[instance.name, pin]} cells")
    instance, pin, value = max(candidates, key=lambda item: (freed[item[0].name, item[1]],
                                                             depth[item[0].name]))
    net = patch.new_net(tie_name(register) + "_net")
    stands_for = f"{instance.name}.{pin}"
    patch.add_tie(tie_name(register), value, net, "", f"rectification of {register} at {stands_for}")
    patch.reconnect(instance, pin, net, f"rectification of {register}")
    patch.constants[net] = value
    log.append(f"rectify {register}: tied {stands_for} to {value}")
    return net


# output

def write_netlist(patch, path):
    netlist = patch.netlist
    live = set(netlist.drivers) | {net for net, loads in netlist.loads.items() if loads}
    undriven = sorted(net for net, loads in netlist.loads.items() if loads and net not in netlist.drivers)
    if undriven:
        raise PatchError(f"patch: nets without a driver: {undriven[:5]}")
    out = [netlist.head]
    last_wire = max((index for index, item in enumerate(netlist.statements) if item[0] == "wire"), default=-1)
    for index, item in enumerate(netlist.statements):
        kind, text = item[0], item[1]
        if kind == "wire" and item[2] not in live:
            continue
        if kind == "instance":
            name = item[2]
            if name not in netlist.instances:
                continue
            if name in patch.reconnected:
                for pin, (_, net, _) in patch.reconnected[name].items():
                    pattern = re.compile(r"(\.%s\s*\()[^()]*(\))" % re.escape(pin))
                    text, count = pattern.subn(lambda match: match.group(1) + net_text(net) + match.group(2), text)
                    if count != 1:
                        raise PatchError(f"patch: pin {pin} of {name} not found in its statement")
        out.append(text)
        if index == last_wire:
            for net in patch.new_nets:
                out.append(f"\n wire {net_text(net)};")
    for name, (master, _, _) in patch.added.items():
        instance = netlist.instances[name]
        pins = ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in instance.pins.items())
        out.append(f"\n {master} {name} ({pins});")
    out.append(netlist.trailer)
    out.append(netlist.tail)
    with open(path, "w") as stream:
        stream.write("".join(out))


def write_actions(patch, path):
    netlist = patch.netlist
    lines = ["action\tinstance\tmaster\tstands for\tpins\tnote"]
    for kind, name in patch.order:
        if kind == "removed" and name in patch.removed:
            master, pins, reason = patch.removed[name]
            lines.append(f"removed\t{name}\t{master}\t\t{pins}\t{reason}")
        elif kind == "added" and name in patch.added:
            master, stands_for, note = patch.added[name]
            pins = ",".join(f"{pin}={plain(net)}" for pin, net in netlist.instances[name].pins.items())
            lines.append(f"added\t{name}\t{master}\t{stands_for}\t{pins}\t{note}")
        elif kind == "reconnected" and name in patch.reconnected and name in netlist.instances:
            master = netlist.instances[name].master
            for pin, (old, new, reason) in patch.reconnected[name].items():
                lines.append(f"reconnected\t{name}\t{master}\t\t{pin}={plain(old) if old else '-'}->{plain(new)}\t{reason}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines[1:]


def functional_loads(netlist, instance):
    return [load for _, net in netlist.outputs(instance) for load in netlist.loads.get(net, ())
            if load[1] != "SI"]


def write_summary(patch, actions, notes, path, source):
    netlist = patch.netlist
    counts = defaultdict(int)
    masters = defaultdict(lambda: defaultdict(int))
    for line in actions:
        kind, _, master, _, _, note = line.split("\t")
        reason = "tie" if kind == "added" else note.split(" of ")[0]
        counts[kind, reason] += 1
        if kind != "reconnected":
            masters[kind][re.sub(r"_ASAP7_75t_\w+$", "", master)] += 1
    lines = [f"Netlist patch of {source}", "", f"{'action':<12} {'reason':<16} {'cells':>5}"]
    for (kind, reason), count in sorted(counts.items(), key=lambda item: ("rar".find(item[0][0][2]), item[0])):
        lines.append(f"{kind:<12} {reason:<16} {count:>5}")
    lines.append("")
    for kind in ("removed", "added"):
        lines.append(f"{kind} by master: " + ", ".join(f"{master} {count}" for master, count in
                                                     sorted(masters[kind].items())))

    # what the patch leaves behind
    tied = []
    for name in sorted(patch.added):
        tie = netlist.instances[name]
        for pin_net in tie.pins.values():
            for load, pin in sorted(netlist.loads.get(pin_net, ())):
                instance = netlist.instances.get(load)
                master = instance.master if instance else "port"
                tied.append(f"  {load}.{pin} ({master}) tied to {TIE_VALUE[tie.master]} by {name}")
    lines.append("")
    lines.append(f"cells left with a tied input: {len(tied)}")
    lines.extend(tied)
    lines.append("")
    lines.extend(notes)
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_chains(table_in, removed, table_out, report_out):
    chains = defaultdict(list)
    rows = []
    for line in open(table_in):
        if line.startswith("#"):
            rows.append(line.rstrip("\n"))
            continue
        fields = line.split()
        if len(fields) != 4:
            raise PatchError(f"chains: unparsed line {line.strip()}")
        chains[int(fields[0])].append(fields[2])
    report = []
    notes = []
    taken = set()
    for chain in sorted(chains):
        end = chains[chain][-1]
        if not end.startswith("scan_out"):
            raise PatchError(f"chains: chain {chain} does not end on scan_out")
        flops = [flop for flop in chains[chain][:-1] if flop.replace("\\", "") not in removed]
        gone = [flop.replace("\\", "") for flop in chains[chain][:-1] if flop.replace("\\", "") in removed]
        taken.update(gone)
        for position, flop in enumerate(flops + [end]):
            rows.append(f"{chain} {position} {flop} {'inverted' if position % 2 else 'true'}")
        report.append(f"scan: chain {chain} has {len(flops)} flops, ends on {flops[-1]}")
        if gone:
            notes.append(f"chain {chain}: {len(chains[chain]) - 1} to {len(flops)} flops, without {', '.join(gone)}")
    missing = removed - taken
    if missing:
        raise PatchError(f"chains: removed flops in no chain: {sorted(missing)}")
    with open(table_out, "w") as stream:
        stream.write("\n".join(rows) + "\n")
    with open(report_out, "w") as stream:
        stream.write("\n".join(report) + "\n")
    return notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the closed 1.0 netlist")
    parser.add_argument("--reference", required=True, help="the synthesized 1.1 netlist")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--actions", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--chains", help="the 1.0 chain table")
    parser.add_argument("--chain-table")
    parser.add_argument("--chain-report")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = Netlist(args.netlist, cells)
        reference = Netlist(args.reference, cells)
        entries = read_register_list(args.registers)
        log = []

        # removed and changed registers against both netlists
        old_registers = registers_of(netlist)
        new_registers = registers_of(reference)
        removed = {}
        rectified = []
        for pattern, change, value in entries:
            wildcard = re.compile(re.escape(pattern).replace(r"\*", ".*"))
            matches = sorted(name for name in old_registers if wildcard.fullmatch(name))
            if not matches:
                raise PatchError(f"registers: {pattern} matches no register of {args.netlist}")
            for name in matches:
                if change == "removed":
                    if name in new_registers:
                        raise PatchError(f"registers: {name} is listed as removed but the 1.1 netlist has it")
                    removed[name] = value
                else:
                    if name not in new_registers:
                        raise PatchError(f"registers: {name} is listed as rectified but the 1.1 netlist lacks it")
                    rectified.append(name)
        unlisted = sorted(set(old_registers) - set(new_registers) - set(removed))
        if unlisted:
            raise PatchError(f"registers: the 1.1 netlist lacks registers that the list leaves: {unlisted[:8]}")
        added = sorted(set(new_registers) - set(old_registers))
        if added:
            raise PatchError(f"registers: the 1.1 netlist has registers that 1.0 lacks: {added[:8]}")

        # removal, constants and sweep
        patch = Patch(netlist)
        loaded = {name for name, instance in netlist.instances.items()
                  if instance.kind == "register" and functional_loads(netlist, instance)}
        seeds = []
        for name in sorted(removed):
            seeds.append(remove_register(patch, old_registers[name], removed[name]))
        propagate(patch, seeds)
        sweep(patch)
        place_ties(patch)

        # changed next-state functions
        for name in rectified:
            net = rectify(patch, reference, name, log)
            if net:
                propagate(patch, [net])
                sweep(patch)
                place_ties(patch)
                sweep(patch)

        unloaded = sorted(name for name in loaded
                          if name in netlist.instances and not functional_loads(netlist, netlist.instances[name]))
        log.append("")
        log.append(f"registers kept with no functional load left: {len(unloaded)}")
        log.extend(f"  {name}" for name in unloaded)
        if args.chains:
            flops = {old_registers[name].name for name in removed if "SI" in old_registers[name].cell.inputs}
            log.append("")
            log.extend(write_chains(args.chains, flops, args.chain_table, args.chain_report))

        write_netlist(patch, args.out)
        actions = write_actions(patch, args.actions)
        write_summary(patch, actions, log, args.summary, args.netlist)
        for line in log:
            print(line)
        print(f"patch: {sum(1 for line in actions if line.startswith('removed'))} removed, "
              f"{sum(1 for line in actions if line.startswith('added'))} added, "
              f"{sum(1 for line in actions if line.startswith('reconnected'))} reconnected")
    except PatchError as error:
        print(f"patch_netlist: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
