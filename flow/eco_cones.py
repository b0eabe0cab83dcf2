#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed register cones between two synthesized netlists
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfrbpq?|dll\w*|dlh\w*|s?lgcp|sighold)_\d+|RM_\w+)$")
BUFFER = re.compile(r"^(sg13g2_(buf|dlygate4sd\d)_\d+|\$_BUF_)$")
GENERIC_OUTPUTS = {"Y", "Q"}
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}

# Yosys names a register after its signal and appends its flop type, which a
# change of enable or reset alters
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def family(master):
    return re.sub(r"_\d+$", "", master)


def read_directions(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?')
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cell = pin = None
        for match in group.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
            elif kind in ("pin", "bus"):
                pin = re.sub(r"\[.*$", "", name)
            elif direction and cell and pin:
                (outputs if direction == "output" else inputs)[cell].add(pin)
    return outputs, inputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.#=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        if match.group(1) is not None:
            yield ("\\", match.group(1))
        else:
            yield ("", match.group(0))


def read_netlist(path):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position][1]

    def expect(value):
        token = take()
        if token[1] != value:
            raise SystemExit(f"{path}: expected '{value}', read '{token[1]}' at token {position}")

    def signal_bits(module):
        # One bit or a list of bits, most significant first
        kind, text = take()
        if text == "{" and not kind:
            bits = []
            while True:
                bits.extend(signal_bits(module))
                separator = take()[1]
                if separator == "}":
                    return bits
        if not kind and re.match(r"\d+'", text):
            width, value = text.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [("const", int(digit)) for digit in digits]
        name = text if not kind else "\\" + text
        if peek() == "[":
            take()
            high = int(take()[1])
            low = high
            if peek() == ":":
                take()
                low = int(take()[1])
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take()[1] != "module":
            continue
        module = Module(take()[1])
        expect("(")
        while peek() != ")":
            token = take()
            if token[1] != ",":
                module.ports.append(token[1] if not token[0] else "\\" + token[1])
        expect(")")
        expect(";")
        while peek() != "endmodule":
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    span = (high, low)
                while True:
                    kind, name = take()
                    name = name if not kind else "\\" + name
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take()[1] == ";":
                        break
            elif keyword == "assign":
                left = signal_bits(module)
                expect("=")
                right = signal_bits(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                kind, instance = take()
                connections = {}
                expect("(")
                while peek() != ")":
                    if peek() == ",":
                        take()
                        continue
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    bits = [] if peek() == ")" else signal_bits(module)
                    expect(")")
                    connections[pin] = bits
                expect(")")
                expect(";")
                module.cells.append((keyword, instance, connections))
        take()
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Flat graph
# ----------------------------------------------------------------------------

class Flat:
    """Flat cells and nets; a net is a set of aliased bits."""

    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self.outputs = outputs
        self.boundary_names = defaultdict(list)
        self._flatten(modules, modules[top], "", None)
        # Nets on a kept module's ports, named by the lowest port bit
        self.boundary = {}
        for key, names in self.boundary_names.items():
            root = self.find(key)
            if not isinstance(root, tuple):
                self.boundary[root] = min(names + ([self.boundary[root]] if root in self.boundary else []))
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin.split("[")[0] in outputs.get(master, GENERIC_OUTPUTS if master.startswith("$_") else ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            net = self.find(net)
            self.ports[port] = (direction, net)
            if direction == "input":
                self.driver[net] = ("port", port)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if isinstance(second, tuple):
            first, second = second, first
        if first != second:
            self.parent[second] = first

    def _flatten(self, modules, module, prefix, bindings):
        def key(bit):
            if isinstance(bit, tuple):
                return bit
            return prefix + "|" + bit

        if bindings is None:
            for port in module.ports:
                direction = module.directions[port]
                if port in module.ranges:
                    high, low = module.ranges[port]
                    step = -1 if high >= low else 1
                    for index in range(high, low + step, step):
                        self.ports[f"{port}[{index}]"] = (direction, key(f"{port}[{index}]"))
                else:
                    self.ports[port.lstrip("\\")] = (direction, key(port))
        else:
            for port, bits in bindings.items():
                if port in module.ranges:
                    high, low = module.ranges[port]
                    step = -1 if high >= low else 1
                    names = [f"{port}[{index}]" for index in range(high, low + step, step)]
                else:
                    names = [port]
                for name, bit in zip(names, bits):
                    self.join(bit, key(name))
                    self.boundary_names[key(name)].append(prefix + name.lstrip("\\"))

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(key(first), key(second))

        for master, instance, connections in module.cells:
            name = prefix + instance.lstrip("\\")
            pins = {}
            for pin, bits in connections.items():
                bits = [key(bit) for bit in bits]
                if master in modules:
                    pins[pin] = bits
                elif len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if master in modules:
                self._flatten(modules, modules[master], name + "/", pins)
            else:
                self.cells[name] = (master, pins)


# ----------------------------------------------------------------------------
# Structural signatures
# ----------------------------------------------------------------------------

class Signatures:
    """Numbers each distinct cone structure, shared between netlists.

    Registers, ports and the nets on kept modules' ports are the leaves, so
    that each of them is compared on its own cone."""

    def __init__(self):
        self.numbers = {}

    def number(self, signature):
        return self.numbers.setdefault(signature, len(self.numbers))

    def of_netlist(self, flat, alias=None):
        alias = alias or {}
        memo = {}
        for start in list(flat.driver) + [net for _, (_, net) in flat.ports.items()]:
            self._fill(flat, start, memo, alias)
        return memo

    def _fill(self, flat, start, memo, alias):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            signature, pending = self._signature(flat, net, memo, alias, True)
            if pending:
                stack.extend(pending)
                continue
            # A buffer's output carries its input's number
            memo[net] = signature[1] if signature[0] == "same" else self.number(signature)
            stack.pop()

    def driver_number(self, flat, net, memo, alias=None):
        """Number of a net's own cone, when the net is itself a leaf."""
        if isinstance(net, tuple):
            return self.number(("const", net[1]))
        signature, pending = self._signature(flat, net, memo, alias or {}, False)
        for other in pending:
            self._fill(flat, other, memo, alias or {})
        if pending:
            signature, _ = self._signature(flat, net, memo, alias or {}, False)
        return signature[1] if signature[0] == "same" else self.number(signature)

    def _signature(self, flat, net, memo, alias, boundary_leaf):
        if isinstance(net, tuple):
            return ("const", net[1]), []
        source = flat.driver.get(net)
        # A module port that a register, a port or a tie drives stands for it
        if boundary_leaf and net in flat.boundary and source is not None and source[0] != "port" and \
                not SEQUENTIAL.match(flat.cells[source[0]][0]) and flat.cells[source[0]][0] not in TIE:
            return ("boundary", flat.boundary[net]), []
        if source is None:
            return ("undriven", net), []
        cell, pin = source
        if cell == "port":
            return ("port", pin), []
        master, pins = flat.cells[cell]
        if master in TIE:
            return ("const", TIE[master]), []
        if SEQUENTIAL.match(master):
            key = register_key(cell)
            return ("register", alias.get(key, key), pin), []
        inputs = sorted((name, value) for name, value in pins.items()
                        if (name, value) != (pin, net) and flat.driver.get(value) != (cell, name))
        pending = [value for _, value in inputs if value not in memo and not isinstance(value, tuple)]
        if pending:
            return None, pending
        if BUFFER.match(master):
            value = inputs[0][1]
            return ("same", memo[value] if not isinstance(value, tuple) else
                    self.number(("const", value[1]))), []
        parts = tuple((name, memo[value] if not isinstance(value, tuple) else self.number(("const", value[1])))
                      for name, value in inputs)
        return ("gate", family(master), pin, parts), []


def first_driver(flat, net):
    """The cell behind a net's buffers: (cell, pin), ("port", name) or None."""
    while not isinstance(net, tuple):
        source = flat.driver.get(net)
        if source is None or source[0] == "port":
            return source
        master, pins = flat.cells[source[0]]
        if not BUFFER.match(master):
            return source
        net = next(value for name, value in pins.items() if name != source[1])
    return None


# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

def nearest_registers(flat, start, outputs, limit=5000):
    """Registers that a search through gates reaches, its loads first."""
    found = registers_reached(flat, start, outputs, limit, forward_only=True)
    return found + registers_reached(flat, start, outputs, limit, forward_only=False)


def registers_reached(flat, start, outputs, limit, forward_only):
    found = []
    seen = {start}
    queue = [start]
    while queue and len(seen) < limit:
        cell = queue.pop(0)
        master, pins = flat.cells[cell]
        for pin, net in pins.items():
            if isinstance(net, tuple) or (pin == "CLK" or pin == "RESET_B"):
                continue
            if forward_only and flat.driver.get(net) != (cell, pin):
                continue
            neighbours = [load for load, _ in flat.loads.get(net, [])]
            source = flat.driver.get(net)
            if source and source[0] != "port" and not forward_only:
                neighbours.append(source[0])
            for other in neighbours:
                if other in seen:
                    continue
                seen.add(other)
                if SEQUENTIAL.match(flat.cells[other][0]):
                    found.append(other)
                else:
                    queue.append(other)
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Cone copy plan between two netlists")
    parser.add_argument("--before", required=True, help="synthesized netlist of the closed database")
    parser.add_argument("--after", required=True, help="synthesized netlist of the change")
    parser.add_argument("--generic-before", required=True, help="generic-gate netlist of the closed sources")
    parser.add_argument("--generic-after", required=True, help="generic-gate netlist of the changed sources")
    parser.add_argument("--closed", required=True, help="netlist written from the closed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    outputs, _ = read_directions(arguments.liberty)
    before = Flat(read_netlist(arguments.before), arguments.top, outputs)
    after = Flat(read_netlist(arguments.after), arguments.top, outputs)

    closed = set()
    with open(arguments.closed) as handle:
        for line in handle:
            match = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", line)
            if match:
                closed.add(match.group(2).lstrip("\\"))

    generic_before = Flat(read_netlist(arguments.generic_before), arguments.top, outputs)
    generic_after = Flat(read_netlist(arguments.generic_after), arguments.top, outputs)

    registers_before = {register_key(name): name for name, (master, _) in before.cells.items()
                        if SEQUENTIAL.match(master)}
    registers_after = {register_key(name): name for name, (master, _) in after.cells.items()
                       if SEQUENTIAL.match(master)}
    generic_registers_before = {register_key(name): name for name, (master, _) in generic_before.cells.items()
                                if SEQUENTIAL.match(master)}
    generic_registers_after = {register_key(name): name for name, (master, _) in generic_after.cells.items()
                               if SEQUENTIAL.match(master)}
    for side, mapped, plain in (("closed", registers_before, generic_registers_before),
                                ("changed", registers_after, generic_registers_after)):
        if set(mapped) != set(plain):
            difference = sorted(set(mapped) ^ set(plain))
            raise SystemExit(f"the {side} mapped and generic netlists differ in registers: {difference[:10]}")

    missing = [name for name in registers_before.values() if name not in closed]
    if missing:
        raise SystemExit(f"registers of the closed netlist missing from the closed database: {missing[:10]}")

    # Yosys names a register after the signal that it drives, so a register
    # whose output the change names anew comes under another name. A new
    # register takes the name of a vanished one when their inputs read the
    # same, its own output standing for the vanished one's.
    alias = {}
    vanished = sorted(key for key in registers_before if key not in registers_after)
    for key in sorted(key for key in registers_after if key not in registers_before):
        master, pins = generic_after.cells[generic_registers_after[key]]
        for old_key in vanished:
            old_master, old_pins = generic_before.cells[generic_registers_before[old_key]]
            if old_master != master or set(old_pins) != set(pins) or old_key in alias.values():
                continue
            pairing = Signatures()
            same = all(pairing.driver_number(generic_after, pins[pin], {}, {key: old_key}) ==
                       pairing.driver_number(generic_before, old_pins[pin], {})
                       for pin in pins if pin.split("[")[0] not in outputs.get(master, ()))
            if same:
                alias[key] = old_key
                break

    signatures = Signatures()
    numbers_before = signatures.of_netlist(before)
    numbers_after = signatures.of_netlist(after, alias)

    # ABC maps each module as a whole, so unchanged logic can come out in
    # other gates. Registers, ports and module ports are compared on the
    # generic gates.
    generic = Signatures()
    generic_numbers_before = generic.of_netlist(generic_before)
    generic_numbers_after = generic.of_netlist(generic_after, alias)

    def generic_number(memo, net):
        if isinstance(net, tuple):
            return generic.number(("const", net[1]))
        return memo[net]

    def number_of(memo, net):
        if isinstance(net, tuple):
            return signatures.number(("const", net[1]))
        return memo[net]

    # Existing logic that the change can reuse: a net of the closed netlist
    # with the same cone, driven by a cell that the closed database still has
    reusable = {}
    for net, (cell, pin) in before.driver.items():
        if cell == "port":
            continue
        master = before.cells[cell][0]
        if BUFFER.match(master) or master in TIE or cell not in closed:
            continue
        reusable.setdefault(numbers_before[net], (cell, pin))

    def old_name(key):
        return registers_before[alias.get(key, key)]

    # Endpoints: every input of a register, clock gate or macro, every net
    # on a kept module's port and every output port
    changed = []
    new_registers = []
    for key, name in sorted(registers_after.items()):
        master, pins = after.cells[name]
        if alias.get(key, key) not in registers_before:
            new_registers.append(name)
            continue
        generic_pins = generic_after.cells[generic_registers_after[key]][1]
        generic_old_pins = generic_before.cells[generic_registers_before[alias.get(key, key)]][1]
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in outputs.get(master, ()):
                continue
            if pin not in generic_old_pins or pin not in generic_pins or \
                    generic_number(generic_numbers_after, generic_pins[pin]) != \
                    generic_number(generic_numbers_before, generic_old_pins[pin]):
                changed.append((old_name(key), pin, net))
    removed = sorted(name for key, name in registers_before.items()
                     if key not in registers_after and key not in alias.values())
    renamed = sorted((registers_after[key], registers_before[old]) for key, old in alias.items())

    boundary_after = {name: net for net, name in after.boundary.items()}
    boundary_before = {name: net for net, name in before.boundary.items()}
    generic_boundary_after = {name: net for net, name in generic_after.boundary.items()}
    generic_boundary_before = {name: net for net, name in generic_before.boundary.items()}
    changed_boundaries = []
    for name, net in sorted(generic_boundary_after.items()):
        if name not in generic_boundary_before:
            continue
        if generic.driver_number(generic_after, net, generic_numbers_after, alias) == \
                generic.driver_number(generic_before, generic_boundary_before[name], generic_numbers_before):
            continue
        if name not in boundary_after or name not in boundary_before:
            raise SystemExit(f"module port net {name} is missing from a mapped netlist")
        changed_boundaries.append((name, boundary_after[name]))

    changed_ports = []
    for port, (direction, net) in sorted(after.ports.items()):
        if direction != "output":
            continue
        if port not in before.ports:
            raise SystemExit(f"new output port {port}: the outline and pins are frozen")
        if generic.driver_number(generic_after, generic_after.ports[port][1], generic_numbers_after, alias) != \
                generic.driver_number(generic_before, generic_before.ports[port][1], generic_numbers_before):
            changed_ports.append((port, net))
    for port in before.ports:
        if port not in after.ports:
            raise SystemExit(f"port {port} removed: the outline and pins are frozen")

    def old_boundary(name):
        source = first_driver(before, boundary_before[name])
        if source is None:
            raise SystemExit(f"module port net {name} has no driver in the closed netlist")
        if source[0] == "port":
            return ("port", source[1])
        if source[0] not in closed:
            raise SystemExit(f"the driver {source[0]} of module port net {name} is missing from the closed database")
        return ("old",) + source

    # Copy of each changed cone, down to reusable nets, ports and registers
    new_cells = {}
    references = {}
    names = {}

    def reference(net, own_cone=False):
        """Reference to a net of the change; own_cone copies the net's own
        cone even where the net is a module port or has a reusable twin."""
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in references and not own_cone:
            return references[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references and not (own_cone and current == net):
                stack.pop()
                continue
            if current in after.boundary and after.boundary[current] in boundary_before and \
                    not (own_cone and current == net):
                references[current] = old_boundary(after.boundary[current])
                stack.pop()
                continue
            number = number_of(numbers_after, current)
            if number in reusable and not (own_cone and current == net):
                references[current] = ("old",) + reusable[number]
                stack.pop()
                continue
            source = after.driver.get(current)
            if source is None:
                raise SystemExit(f"undriven net in the changed cone: {current}")
            cell, pin = source
            if cell == "port":
                references[current] = ("port", pin)
                stack.pop()
                continue
            master, pins = after.cells[cell]
            if master in TIE:
                references[current] = ("const", TIE[master])
                stack.pop()
                continue
            if SEQUENTIAL.match(master):
                key = alias.get(register_key(cell), register_key(cell))
                if key in registers_before:
                    references[current] = ("old", registers_before[key], pin)
                else:
                    references[current] = ("new", cell, pin)
                stack.pop()
                continue
            inputs = [(name, value) for name, value in sorted(pins.items())
                      if name.split("[")[0] not in outputs.get(master, ())]
            pending = [value for _, value in inputs if not isinstance(value, tuple) and value not in references]
            if pending:
                stack.extend(pending)
                continue
            if BUFFER.match(master):
                if own_cone and current == net:
                    references[current] = reference(inputs[0][1], own_cone=True) \
                        if inputs[0][1] not in after.boundary else reference(inputs[0][1])
                else:
                    references[current] = reference(inputs[0][1])
                stack.pop()
                continue
            if cell not in names:
                names[cell] = f"eco_{len(names)}"
                new_cells[names[cell]] = (master, {name: reference(value) for name, value in inputs}, pin)
            references[current] = ("new", names[cell], pin)
            stack.pop()
        return references[net]

    endpoints = []
    for register, pin, net in changed:
        endpoints.append((register, pin, reference(net)))
    for port, net in changed_ports:
        endpoints.append(("port", port, reference(net)))

    # A changed module port net keeps its wire and loads in the database and
    # takes the copied cone's last gate as its driver, in place of the old one
    roots = set()
    for name, net in changed_boundaries:
        root = reference(net, own_cone=True)
        if root[0] != "new" or root[1] in roots:
            buffer = f"eco_{len(names)}"
            names[("buffer", name)] = buffer
            new_cells[buffer] = ("sg13g2_buf_1", {"A": root}, "X")
            root = ("new", buffer, "X")
        roots.add(root[1])
        endpoints.append(("boundary", name, root, old_boundary(name)))

    # New registers are scanned ahead of a register of the same clock, found
    # through the cells that they feed or are fed by
    clock_of = {}
    for key, name in registers_after.items():
        pins = after.cells[name][1]
        if "CLK" in pins:
            clock_of[name] = number_of(numbers_after, pins["CLK"])
    registers = []
    taken = set()
    for name in new_registers:
        master, pins = after.cells[name]
        if master not in SCAN_TWIN:
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin here")
        neighbours = nearest_registers(after, name, outputs)
        neighbours += sorted(registers_after.values())
        sibling = next((cell for cell in neighbours
                        if alias.get(register_key(cell), register_key(cell)) in registers_before
                        and old_name(register_key(cell)) not in taken
                        and "SCD" not in after.cells[cell][1]
                        and clock_of.get(cell) == clock_of.get(name)), None)
        if sibling is None:
            raise SystemExit(f"no register of the same clock found for the new register {name}")
        sibling_pins = after.cells[sibling][1]
        sibling = old_name(register_key(sibling))
        taken.add(sibling)
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin.split("[")[0] in outputs.get(master, ()):
                continue
            if pin in sibling_pins and number_of(numbers_after, net) == number_of(numbers_after, sibling_pins[pin]):
                connections[pin] = ("pin", sibling, pin)
            else:
                connections[pin] = reference(net)
        registers.append((name, SCAN_TWIN[master], sibling, connections))

    # Plan for the ECO stage
    def word(ref):
        return "{" + " ".join(tcl_word(str(part)) for part in ref) + "}"

    with open(arguments.plan, "w") as handle:
        handle.write("# Cone copy plan, written by flow/eco_cones.py\n")
        handle.write("set eco_cells {\n")
        for name, (master, pins, output) in new_cells.items():
            handle.write(f"    {{{name} {master} {output} {{" +
                         " ".join(f"{tcl_word(pin)} {word(ref)}" for pin, ref in pins.items()) + "}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, master, sibling, pins in registers:
            handle.write(f"    {{{tcl_word(name)} {master} {tcl_word(sibling)} {{" +
                         " ".join(f"{tcl_word(pin)} {word(ref)}" for pin, ref in pins.items()) + "}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for owner, pin, ref, *old in endpoints:
            handle.write(f"    {{{tcl_word(owner)} {tcl_word(pin)} {word(ref)}" +
                         "".join(f" {word(item)}" for item in old) + "}\n")
        handle.write("}\nset eco_removed_registers {\n")
        for name in removed:
            handle.write(f"    {tcl_word(name)}\n")
        handle.write("}\n")

    lines = [
        f"{'registers before':34} {len(registers_before):8d}",
        f"{'registers after':34} {len(registers_after):8d}",
        f"{'changed register inputs':34} {len(changed):8d}",
        f"{'changed output ports':34} {len(changed_ports):8d}",
        f"{'changed module port nets':34} {len(changed_boundaries):8d}",
        f"{'renamed registers':34} {len(renamed):8d}",
        f"{'new registers':34} {len(new_registers):8d}",
        f"{'removed registers':34} {len(removed):8d}",
        f"{'cells copied from the change':34} {len(new_cells):8d}",
        "",
    ]
    lines += [f"changed  {owner}/{pin}" for owner, pin, _ in changed]
    lines += [f"port     {port}" for port, _ in changed_ports]
    lines += [f"module   {name}" for name, _ in changed_boundaries]
    lines += [f"renamed  {old} as {new}" for new, old in renamed]
    lines += [f"new      {name} ahead of {sibling}" for name, _, sibling, _ in registers]
    lines += [f"removed  {name}" for name in removed]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    sys.exit(main())
