#!/usr/bin/env python3
"""Flip-flops of a flat gate-level netlist by unit: synchronous reset, clock gating and clock domain."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

MACRO_PREFIX = "RM_IHPSG13"
X = 2
CONSTANT_ZERO, CONSTANT_ONE, CONSTANT_X = 0, 1, 2
NO_DOMAIN = "none"

LIBERTY_TOKEN = re.compile(
    r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|([!'&*|+^()]))")
NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
BIT_NAME = re.compile(r"(.*?)\s*\[(\d+)\]")
DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1")


class Failure(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ").strip()
    return token


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token in ("\\\n", "\\\r\n"):
            continue
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: unreadable Liberty text: {text[position:position + 40]!r}")
    return tokens


def read_group_body(tokens, index, group):
    while tokens[index] != "}":
        name = tokens[index]
        follow = tokens[index + 1]
        if follow == ":":
            group.attributes[name] = unquote(tokens[index + 2])
            index += 3
        elif follow == "(":
            index += 2
            arguments = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(unquote(tokens[index]))
                index += 1
            index += 1
            if tokens[index] == "{":
                child = Group(name, arguments)
                index = read_group_body(tokens, index + 1, child)
                group.children.append(child)
                continue
        else:
            raise Failure(f"Liberty statement not understood at '{name} {follow}'")
        if tokens[index] == ";":
            index += 1
    return index + 1


def read_liberty(path):
    tokens = liberty_tokens(path)
    top = Group("file", [])
    try:
        end = read_group_body(tokens + ["}"], 0, top)
    except IndexError:
        raise Failure(f"{path}: Liberty ends inside a group") from None
    if end != len(tokens) + 1:
        raise Failure(f"{path}: unbalanced braces in the Liberty")
    libraries = [group for group in top.children if group.kind == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups; one was expected")
    return {group.arguments[0]: group for group in libraries[0].children if group.kind == "cell"}


# Liberty functions

def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: unparsable function '{text}'")
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("constant", int(match.group(2))))
        else:
            tokens.append(("symbol", match.group(3)))

    # space as AND
    spaced = []
    for token in tokens:
        starts = token[0] != "symbol" or token[1] in "(!"
        if starts and spaced and (spaced[-1][0] != "symbol" or spaced[-1][1] in ")'"):
            spaced.append(("symbol", "&"))
        spaced.append(token)
    tokens = spaced + [("end", None)]
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def either():
        node = both()
        while peek() in (("symbol", "|"), ("symbol", "+")):
            take()
            node = ("|", node, both())
        return node

    def both():
        node = exclusive()
        while peek() in (("symbol", "&"), ("symbol", "*")):
            take()
            node = ("&", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("^", node, unary())
        return node

    def unary():
        if peek() == ("symbol", "!"):
            take()
            return ("!", unary())
        kind, value = take()
        if kind == "name":
            node = ("name", value)
        elif kind == "constant":
            node = ("constant", value)
        elif (kind, value) == ("symbol", "("):
            node = either()
            if take() != ("symbol", ")"):
                raise Failure(f"{where}: unparsable function '{text}'")
        else:
            raise Failure(f"{where}: unparsable function '{text}'")
        while peek() == ("symbol", "'"):
            take()
            node = ("!", node)
        return node

    tree = either()
    if peek()[0] != "end":
        raise Failure(f"{where}: unparsable function '{text}'")
    return tree


def names_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "name":
        found.add(tree[1])
    elif tree[0] != "constant":
        for branch in tree[1:]:
            names_of(branch, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "!":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "&":
        return left & right
    if kind == "|":
        return left | right
    return left ^ right


def ternary_table(tree, inputs):
    # X inputs and internal state enumerated: an output is known when every completion agrees
    free = sorted(names_of(tree) - set(inputs))
    names = list(inputs) + free
    binary = []
    for code in range(1 << len(names)):
        binary.append(evaluate(tree, {name: (code >> i) & 1 for i, name in enumerate(names)}))
    table = []
    for code in range(3 ** len(inputs)):
        digits = [(code // 3 ** i) % 3 for i in range(len(inputs))]
        fixed = sum(digit << i for i, digit in enumerate(digits) if digit != X)
        open_bits = [i for i, digit in enumerate(digits) if digit == X]
        open_bits += range(len(inputs), len(names))
        seen = set()
        for completion in range(1 << len(open_bits)):
            bits = fixed
            for j, bit in enumerate(open_bits):
                if (completion >> j) & 1:
                    bits |= 1 << bit
            seen.add(binary[bits])
            if len(seen) == 2:
                break
        table.append(seen.pop() if len(seen) == 1 else X)
    return table


# cell models

class Cell:
    def __init__(self, name, group):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.others = set()
        self.flop = None
        self.gate = "clock_gating_integrated_cell" in group.attributes
        self.gate_clock = None
        self.follower = None
        self.tables = {}
        for child in group.children:
            if child.kind in ("bus", "bundle"):
                raise Failure(f"cell {name}: bus and bundle pins are not supported")
            if child.kind != "pin":
                continue
            direction = child.attributes.get("direction", "")
            for pin in child.arguments:
                if direction == "input":
                    self.inputs.add(pin)
                elif direction == "output":
                    self.outputs[pin] = child
                else:
                    self.others.add(pin)
                if child.attributes.get("clock_gate_clock_pin") == "true":
                    self.gate_clock = pin
        if self.gate and self.gate_clock is None:
            raise Failure(f"cell {name}: clock gate without a clock_gate_clock_pin")

        # output functions
        self.functions = {}
        for pin, child in self.outputs.items():
            text = child.attributes.get("function")
            if text is not None and "three_state" not in child.attributes:
                self.functions[pin] = parse_function(text, f"cell {name} pin {pin}")

        # flip-flop
        flops = [child for child in group.children if child.kind == "ff"]
        if len(flops) > 1:
            raise Failure(f"cell {name}: {len(flops)} ff groups")
        if flops:
            attributes = flops[0].attributes
            where = f"cell {name} ff"
            if "next_state" not in attributes or "clocked_on" not in attributes:
                raise Failure(f"{where}: next_state or clocked_on missing")
            clock = names_of(parse_function(attributes["clocked_on"], where))
            if len(clock) != 1 or not clock <= self.inputs:
                raise Failure(f"{where}: clocked_on '{attributes['clocked_on']}' is not one input pin")
            next_state = parse_function(attributes["next_state"], where)
            asynchronous = [parse_function(attributes[key], where)
                            for key in ("clear", "preset") if key in attributes]
            self.flop = (next_state, clock.pop(), asynchronous)

        # buffer or inverter
        if len(self.functions) == 1 and len(self.outputs) == 1:
            tree = next(iter(self.functions.values()))
            used = names_of(tree)
            if len(used) == 1 and used <= self.inputs:
                pin = next(iter(used))
                if ternary_table(tree, [pin])[:2] in ([0, 1], [1, 0]):
                    self.follower = pin

    def table(self, key, tree):
        if key not in self.tables:
            inputs = sorted(names_of(tree) & self.inputs)
            self.tables[key] = (inputs, ternary_table(tree, inputs))
        return self.tables[key]


# netlist

class Netlist:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.keys = {"1'b0": CONSTANT_ZERO, "1'b1": CONSTANT_ONE, "1'bx": CONSTANT_X}
        self.names = ["1'b0", "1'b1", "1'bx"]
        self.vectors = {}
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def where(self, token):
        return f"{self.path}:{self.text.count(chr(10), 0, token[2]) + 1}"

    def net(self, key):
        index = self.keys.get(key)
        if index is None:
            index = self.keys[key] = len(self.names)
            self.names.append(key)
        return index

    def declare(self, name, bounds):
        if bounds is None:
            self.vectors[name] = None
            return [self.net(name)]
        high, low = bounds
        step = -1 if high >= low else 1
        self.vectors[name] = bounds
        return [self.net(f"{name} [{i}]") for i in range(high, low + step, step)]


def display(key):
    return key.lstrip("\\").replace(" [", "[")


def identifier(token):
    text = token[1]
    if token[0] == "escaped":
        text = text[1:]
        return text if SIMPLE_NAME.fullmatch(text) else "\\" + text
    return text


def netlist_tokens(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group(), match.start()))
    return text, tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        if not digits.isdigit():
            raise Failure(f"constant {text} not understood")
        bits = bin(int(digits))[2:]
    else:
        digit_bits = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * digit_bits
            else:
                bits += bin(int(digit, 16))[2:].zfill(digit_bits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] == "x" else "0")
    return [{"0": CONSTANT_ZERO, "1": CONSTANT_ONE}.get(bit, CONSTANT_X) for bit in bits]


class NetlistParser:
    def __init__(self, path, top):
        self.path = path
        self.text, self.tokens = netlist_tokens(path)
        self.tokens.append(("end", "end of file", len(self.text)))
        self.index = 0
        self.top = top

    def fail(self, message, token=None):
        token = token or self.tokens[self.index]
        line = self.text.count("\n", 0, token[2]) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(f"'{value}' expected, found '{token[1]}'", token)
        return token

    def name(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.fail(f"name expected, found '{token[1]}'", token)
        return identifier(token)

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"integer expected, found '{token[1]}'", token)
        return int(token[1])

    def parse(self):
        found = None
        while self.peek()[0] != "end":
            start = self.peek()
            if start[1] != "module":
                self.fail(f"unparsed statement starting '{start[1]}'")
            self.take()
            name = self.name()
            module = self.module()
            if name == self.top:
                if found is not None:
                    self.fail(f"module {name} defined twice", start)
                found = module
        if found is None:
            raise Failure(f"{self.path}: no module {self.top}")
        return found

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    def module(self):
        netlist = Netlist(self.path, self.text)
        if self.peek()[1] == "#":
            self.fail("module parameters are not supported")
        if self.peek()[1] == "(":
            self.take()
            direction = None
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    direction = self.take()[1]
                    if self.peek()[1] in NET_TYPES:
                        self.take()
                    bounds = self.range()
                name = self.name()
                netlist.port_order.append(name)
                if direction is not None:
                    netlist.ports[name] = direction
                    netlist.declare(name, bounds)
                if self.peek()[1] == ",":
                    self.take()
                elif self.peek()[1] != ")":
                    self.fail(f"unparsed port list at '{self.peek()[1]}'")
            self.take()
        self.expect(";")

        while True:
            token = self.peek()
            word = token[1] if token[0] == "name" else None
            if word == "endmodule":
                self.take()
                break
            if token[0] == "end":
                self.fail("module has no endmodule")
            if word in DIRECTIONS:
                self.declaration(netlist, self.take()[1])
            elif word in NET_TYPES:
                self.declaration(netlist, None)
            elif word == "assign":
                self.take()
                self.assignments(netlist)
            elif token[0] in ("name", "escaped") and (self.peek(1)[0] in ("name", "escaped")
                                                      or self.peek(1)[1] == "#"):
                self.instances(netlist)
            else:
                self.fail(f"unparsed statement starting '{token[1]}'")

        for name in netlist.port_order:
            if name not in netlist.ports:
                raise Failure(f"{self.path}: port {display(name)} has no direction")
        return netlist

    def declaration(self, netlist, direction):
        supply = None
        if direction is not None:
            if self.peek()[1] in NET_TYPES:
                self.take()
        else:
            kind = self.take()[1]
            if kind in ("supply0", "supply1"):
                supply = CONSTANT_ONE if kind == "supply1" else CONSTANT_ZERO
        bounds = self.range()
        while True:
            start = self.peek()
            name = self.name()
            if direction is not None:
                if name not in netlist.port_order:
                    self.fail(f"{display(name)} is not in the port list", start)
                netlist.ports[name] = direction
            if name in netlist.vectors and netlist.vectors[name] != bounds:
                self.fail(f"{display(name)} declared with two widths", start)
            bits = netlist.declare(name, bounds)
            if supply is not None:
                netlist.assigns.append((bits, [supply] * len(bits), start))
            if self.peek()[1] == "=":
                self.take()
                netlist.assigns.append((bits, self.expression(netlist), start))
            if self.take()[1] == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail("unparsed declaration", self.tokens[self.index - 1])

    def assignments(self, netlist):
        while True:
            start = self.peek()
            left = self.expression(netlist)
            self.expect("=")
            netlist.assigns.append((left, self.expression(netlist), start))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(f"unparsed assign at '{token[1]}'", token)

    def instances(self, netlist):
        cell = identifier(self.take())
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {display(cell)} are not supported")
        while True:
            start = self.peek()
            name = self.name()
            if self.peek()[1] == "[":
                self.fail("instance arrays are not supported")
            self.expect("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] != ".":
                    self.fail(f"instance {display(name)}: connections by position are not supported")
                self.take()
                pin = self.name()
                self.expect("(")
                bits = [] if self.peek()[1] == ")" else self.expression(netlist)
                self.expect(")")
                if pin in pins:
                    self.fail(f"instance {display(name)}: pin {pin} connected twice")
                pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take()
                elif self.peek()[1] != ")":
                    self.fail(f"instance {display(name)}: unparsed connection at '{self.peek()[1]}'")
            self.take()
            netlist.instances.append((cell, name, pins, start))
            token = self.take()
            if token[1] == ";":
                return
            if token[1] != ",":
                self.fail(f"unparsed instance statement at '{token[1]}'", token)

    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(netlist)
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(netlist)
                following = self.take()
                if following[1] == "}":
                    return bits
                if following[1] != ",":
                    self.fail(f"unparsed concatenation at '{following[1]}'", following)
        if token[0] == "number":
            self.take()
            if "'" not in token[1]:
                self.fail(f"unsized constant {token[1]} is not supported", token)
            return constant_bits(token[1])
        name = self.name()
        if name not in netlist.vectors:
            self.fail(f"undeclared net {display(name)}", token)
        bounds = netlist.vectors[name]
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
            self.expect("]")
            if bounds is None:
                self.fail(f"{display(name)} is a scalar and takes no index", token)
            step = -1 if high >= low else 1
            indices = range(high, low + step, step)
            top, bottom = max(bounds), min(bounds)
            if any(i < bottom or i > top for i in indices):
                self.fail(f"index out of the range of {display(name)}", token)
            return [netlist.keys[f"{name} [{i}]"] for i in indices]
        if bounds is None:
            return [netlist.keys[name]]
        high, low = bounds
        step = -1 if high >= low else 1
        return [netlist.keys[f"{name} [{i}]"] for i in range(high, low + step, step)]


def find_net(netlist, text):
    name = text.strip().lstrip("\\").strip()
    candidates = [name, "\\" + name]
    match = BIT_NAME.fullmatch(name)
    if match:
        base = match.group(1).lstrip("\\")
        candidates += [f"{base} [{match.group(2)}]", f"\\{base} [{match.group(2)}]"]
    for key in candidates:
        if netlist.vectors.get(key) is not None:
            raise Failure(f"reset net {text} is a vector; name one bit")
        if netlist.keys.get(key, CONSTANT_X) > CONSTANT_X:
            return netlist.keys[key]
    raise Failure(f"reset net {text} does not exist in the netlist")


# design model

def unit_of(name):
    text = display(name)
    return text.split(".", 1)[0] if "." in text else "(top)"


def build(netlist, cells):
    drivers = {}
    evaluators = []
    flops = []
    gates = []
    macros = Counter()

    def drive(net, driver, start):
        if net <= CONSTANT_X:
            raise Failure(f"{netlist.where(start)}: a constant is driven")
        if net in drivers:
            raise Failure(f"{netlist.where(start)}: net {display(netlist.names[net])} has a second driver")
        drivers[net] = driver

    for name, direction in netlist.ports.items():
        if direction != "output":
            bounds = netlist.vectors[name]
            if bounds is None:
                bits = [netlist.keys[name]]
            else:
                high, low = bounds
                step = -1 if high >= low else 1
                bits = [netlist.keys[f"{name} [{i}]"] for i in range(high, low + step, step)]
            for net in bits:
                drive(net, ("port", net, name), ("name", name, 0))

    for left, right, start in netlist.assigns:
        if len(left) != len(right):
            raise Failure(f"{netlist.where(start)}: assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            drive(target, ("assign", source), start)
            evaluators.append((target, (source,), [0, 1, X]))

    for index, (cell_name, name, pins, start) in enumerate(netlist.instances):
        cell = cells.get(cell_name)
        if cell is None:
            if cell_name.startswith(MACRO_PREFIX):
                macros[cell_name] += 1
                continue
            raise Failure(f"{netlist.where(start)}: instance {display(name)}: cell {display(cell_name)} "
                          f"is neither in the Liberty nor a known macro")
        connected = {}
        for pin, bits in pins.items():
            if pin not in cell.inputs and pin not in cell.outputs and pin not in cell.others:
                raise Failure(f"{netlist.where(start)}: instance {display(name)}: "
                              f"cell {cell.name} has no pin {pin}")
            if len(bits) > 1:
                raise Failure(f"{netlist.where(start)}: instance {display(name)}: {len(bits)} bits on pin {pin}")
            if bits:
                connected[pin] = bits[0]
        for pin in cell.outputs:
            if pin in connected:
                drive(connected[pin], ("cell", index, pin), start)
        for pin, tree in cell.functions.items():
            if pin in connected:
                inputs, table = cell.table(pin, tree)
                evaluators.append((connected[pin], tuple(connected.get(p, CONSTANT_X) for p in inputs), table))
        if cell.flop:
            flops.append((index, cell, connected))
        if cell.gate:
            gates.append(index)
    return drivers, evaluators, flops, gates, macros


def simulate(count, evaluators, forced):
    values = [X] * count
    values[CONSTANT_ZERO], values[CONSTANT_ONE] = 0, 1
    for net in forced:
        values[net] = 0
    active = [e for e in evaluators if e[0] not in forced]
    producer = {e[0]: i for i, e in enumerate(active)}
    waiting = [0] * len(active)
    readers = defaultdict(list)
    for i, (_, inputs, _) in enumerate(active):
        for net in inputs:
            source = producer.get(net)
            if source is not None:
                waiting[i] += 1
                readers[source].append(i)
    queue = deque(i for i, n in enumerate(waiting) if n == 0)
    done = 0
    while queue:
        i = queue.popleft()
        done += 1
        output, inputs, table = active[i]
        code = 0
        weight = 1
        for net in inputs:
            code += values[net] * weight
            weight *= 3
        values[output] = table[code]
        for reader in readers.get(i, ()):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                queue.append(reader)
    return values, len(active) - done


def flop_value(cell, connected, values, key, tree):
    inputs, table = cell.table(key, tree)
    code = 0
    weight = 1
    for pin in inputs:
        code += values[connected.get(pin, CONSTANT_X)] * weight
        weight *= 3
    return table[code]


def trace_clock(net, netlist, drivers, cells):
    gated = False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            return driver[2], gated
        if driver[0] == "assign":
            net = driver[1]
            continue
        cell_name, _, pins, _ = netlist.instances[driver[1]]
        cell = cells[cell_name]
        if cell.follower:
            bits = pins.get(cell.follower, [])
        elif cell.gate:
            gated = True
            bits = pins.get(cell.gate_clock, [])
        else:
            break
        if not bits:
            break
        net = bits[0]
    return NO_DOMAIN, gated


# report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="NET")
    args = parser.parse_args()

    try:
        groups = read_liberty(args.liberty)
        netlist = NetlistParser(args.netlist, args.top).parse()
        cells = {name: Cell(name, group) for name, group in groups.items()}
        forced = []
        for name in args.reset:
            net = find_net(netlist, name)
            if net not in forced:
                forced.append(net)
        drivers, evaluators, flops, gates, macros = build(netlist, cells)
        if not flops:
            raise Failure(f"{args.netlist}: no flip-flops in {args.top}")
        values, looped = simulate(len(netlist.names), evaluators, set(forced))
        free_values, _ = simulate(len(netlist.names), evaluators, set())
    except (Failure, OSError) as error:
        sys.exit(f"FLOP-CLASSES-FAIL: {error}")

    # classify
    rows = defaultdict(Counter)
    domains = []
    asynchronous = 0
    constant = 0
    for index, cell, connected in flops:
        next_state, clock, clear_preset = cell.flop
        name = netlist.instances[index][1]
        unit = unit_of(name)
        value = flop_value(cell, connected, values, "next_state", next_state)
        if flop_value(cell, connected, free_values, "next_state", next_state) != X:
            constant += 1
        domain, gated = trace_clock(connected.get(clock, CONSTANT_X), netlist, drivers, cells)
        if domain not in domains:
            domains.append(domain)
        for row in (rows[unit], rows[None]):
            row["flops"] += 1
            row["reset" if value != X else "no reset"] += 1
            row["gated" if gated else "free"] += 1
            row[domain] += 1
        for number, tree in enumerate(clear_preset):
            if flop_value(cell, connected, values, f"asynchronous {number}", tree) != 0:
                asynchronous += 1
                break
    for index in gates:
        rows[unit_of(netlist.instances[index][1])]["clock gates"] += 1
        rows[None]["clock gates"] += 1

    # table
    order = {name: i for i, name in enumerate(netlist.port_order)}
    domains.sort(key=lambda domain: order.get(domain, len(order)))
    columns = ["flops", "reset", "no reset", "gated", "free"] + [display(d) for d in domains] + ["clock gates"]
    keys = ["flops", "reset", "no reset", "gated", "free"] + domains + ["clock gates"]
    units = sorted(unit for unit in rows if unit is not None)
    width = max(len("unit"), max(len(unit) for unit in units))
    print(f"flip-flops of {args.top} in {args.netlist}")
    print(f"reset nets forced to 0: {', '.join(display(netlist.names[net]) for net in forced)}")
    print()
    print(f"{'unit':{width}}  " + "  ".join(f"{column:>{max(len(column), 6)}}" for column in columns))
    for unit in units + [None]:
        if unit is None:
            print("-" * (width + sum(max(len(c), 6) + 2 for c in columns)))
        label = "all" if unit is None else unit
        print(f"{label:{width}}  " + "  ".join(
            f"{rows[unit][key]:>{max(len(column), 6)}}" for key, column in zip(keys, columns)))
    print()
    print(f"clock-gate cells: {rows[None]['clock gates']}")
    print(f"black boxes (outputs unknown): "
          + (", ".join(f"{count} {name}" for name, count in sorted(macros.items())) or "none"))
    print(f"flip-flops with a constant D even without reset (counted as reset): {constant}")
    print(f"flip-flops whose asynchronous clear or preset is not tied inactive: {asynchronous}")
    print(f"cell outputs left unknown in combinational loops: {looped}")


if __name__ == "__main__":
    main()
