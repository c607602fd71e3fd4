#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

FANOUT = 8
DEPTH_LIMIT = 6
SIZE_MARGIN = 1.25
REPEATER_PREFIX = "repeater_"
WIDE_NET = 64
TEST_PORTS = ("scan_en", "test_mode")
DELAY_CELL = re.compile(r"dlygate")

# instance name prefixes of the layout steps
CAUSES = (
    "partition_antenna", "max_length", "load_slew", "max_cap", "rebuffer", "fanout",
    "clkload", "clkbuf", "ANTENNA", "remap", "output", "input", "hold", "tree", "tie",
)
ADDED_KINDS = ("buffer", "inverter", "tie", "diode")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|\\[ \t]*\r?\n)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<word>(?:[^\s{}();:,"\[\\/]|/(?![*/])|\[[^\]]*\])+)'
    r'|(?P<punct>[{}();:,])'
    r'|(?P<other>.)',
    re.S,
)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def liberty_tokens(path, text):
    # each token carries whether a line ends before it, because a simple
    # attribute may end at the line's end without its ';'
    tokens = []
    newline = False
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            skipped = match.group()
            if "\n" in skipped and not skipped.startswith("\\"):
                newline = True
            continue
        if kind == "other":
            raise CheckError(f"{path}:{line_of(text, match.start())}: cannot read '{match.group()}'")
        tokens.append((match.group(), match.start(), newline))
        newline = False
    tokens.append(("", len(text), True))
    return tokens


def parse_liberty(path):
    text = read_text(path)
    tokens = liberty_tokens(path, text)
    position = 0

    def fail(message):
        raise CheckError(f"{path}:{line_of(text, tokens[position][1])}: {message}")

    def body(group):
        nonlocal position
        while True:
            token = tokens[position][0]
            if token == "}":
                position += 1
                return
            if token in ("", "{", "(", ")", ":", ";", ","):
                fail(f"unexpected '{token or 'end of file'}' in {group.kind}")
            name = token
            position += 1
            token = tokens[position][0]
            if token == ":":
                position += 1
                values = []
                while tokens[position][0] != ";":
                    if tokens[position][0] in ("", "{", "}") or (values and tokens[position][2]):
                        break
                    values.append(tokens[position][0])
                    position += 1
                else:
                    position += 1
                if not values:
                    fail(f"attribute {name} has no value")
                group.attributes[name] = unquote(" ".join(values))
            elif token == "(":
                position += 1
                args = []
                while tokens[position][0] != ")":
                    if tokens[position][0] in ("", "{", "}", ";"):
                        fail(f"{name} has no closing ')'")
                    if tokens[position][0] != ",":
                        args.append(unquote(tokens[position][0]))
                    position += 1
                position += 1
                if tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position][0] == ";":
                        position += 1
                    group.attributes.setdefault(name, args)
            else:
                fail(f"cannot read the statement at '{name}'")

    top = Group("file", [])
    while tokens[position][0] != "":
        if tokens[position + 1][0] != "(":
            fail(f"cannot read the statement at '{tokens[position][0]}'")
        kind = tokens[position][0]
        position += 2
        args = []
        while tokens[position][0] != ")":
            if tokens[position][0] == "":
                fail(f"{kind} has no closing ')'")
            if tokens[position][0] != ",":
                args.append(unquote(tokens[position][0]))
            position += 1
        position += 1
        if tokens[position][0] != "{":
            fail(f"{kind} has no body")
        position += 1
        group = Group(kind, args)
        body(group)
        top.groups.append(group)
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


class Pin:
    def __init__(self, name, direction, width, function, clock):
        self.name = name
        self.direction = direction
        self.width = width
        self.function = function
        self.clock = clock


class Cell:
    def __init__(self, name, area, pins, resets, source):
        self.name = name
        self.area = area
        self.pins = pins
        self.resets = resets
        self.source = source
        self.kind = classify(self)


def bare_function(text):
    text = text.replace(" ", "")
    while text.startswith("(") and text.endswith(")"):
        text = text[1:-1]
    return text


def classify(cell):
    inputs = [pin for pin in cell.pins.values() if pin.direction == "input"]
    outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
    others = [pin for pin in cell.pins.values() if pin.direction not in ("input", "output")]
    if others or any(pin.width != 1 for pin in inputs + outputs):
        return "logic"
    if not inputs and len(outputs) == 1 and bare_function(outputs[0].function or "") in ("0", "1"):
        return "tie"
    if len(inputs) == 1 and not outputs:
        return "diode"
    if len(inputs) == 1 and len(outputs) == 1:
        function = bare_function(outputs[0].function or "")
        name = inputs[0].name
        if function == name:
            return "buffer"
        if function in (f"!{name}", f"{name}'", f"!({name})"):
            return "inverter"
    return "logic"


def bus_width(bus, types, path, cell):
    type_name = bus.value("bus_type")
    if type_name is None or type_name not in types:
        raise CheckError(f"{path}: bus {bus.args} of {cell} has no known bus_type")
    return types[type_name]


def read_types(group, path):
    types = {}
    for child in group.groups:
        if child.kind != "type" or not child.args:
            continue
        try:
            width = int(child.value("bit_width"))
        except (TypeError, ValueError):
            raise CheckError(f"{path}: type {child.args[0]} has no bit_width")
        types[child.args[0]] = width
    return types


def reset_pins(group):
    pins = set()
    for expression in (group.value("clear"), group.value("preset")):
        if isinstance(expression, str):
            pins.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    return pins


def read_liberty(path, cells):
    library = parse_liberty(path)
    library_types = read_types(library, path)
    count = 0
    for group in library.groups:
        if group.kind != "cell":
            continue
        if len(group.args) != 1:
            raise CheckError(f"{path}: cell group with arguments {group.args}")
        name = group.args[0]
        if name in cells:
            raise CheckError(f"cell {name} is in both {cells[name].source} and {path}")
        try:
            area = float(group.value("area"))
        except (TypeError, ValueError):
            raise CheckError(f"{path}: cell {name} has no area")
        types = dict(library_types)
        types.update(read_types(group, path))
        pins = {}
        resets = set()
        for child in group.groups:
            if child.kind in ("pin", "bus"):
                width = 1 if child.kind == "pin" else bus_width(child, types, path, name)
                direction = unquote(child.value("direction", ""))
                if direction not in ("input", "output", "inout", "internal"):
                    raise CheckError(f"{path}: pin {child.args} of {name} has no direction")
                if direction == "internal":
                    continue
                clock = child.value("clock", "false") == "true" or any(
                    sub.kind == "pin" and sub.value("clock", "false") == "true" for sub in child.groups
                )
                for pin_name in child.args:
                    pins[pin_name] = Pin(pin_name, direction, width, child.value("function"), clock)
            elif child.kind == "ff":
                resets |= reset_pins(child)
        cells[name] = Cell(name, area, pins, resets, path)
        count += 1
    if count == 0:
        raise CheckError(f"{path}: no cell")


# Verilog netlist

VERILOG_TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)"
    r"|(?P<punct>[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S,
)
DECLARATIONS = ("input", "output", "inout", "wire")


class Instance:
    def __init__(self, cell, name, connections, line):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "other":
                raise CheckError(f"{path}:{line_of(self.text, match.start())}: cannot read '{match.group()}'")
            word = match.group()
            if kind == "escaped":
                kind = "name"
            self.tokens.append((kind, word, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.position = 0

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.line()}: {message}")

    def line(self):
        return line_of(self.text, self.tokens[self.position][2])

    def peek(self):
        return self.tokens[self.position][1]

    def take(self, expected=None, kind=None):
        token_kind, word, _ = self.tokens[self.position]
        if token_kind == "end":
            self.fail("the file ends inside a statement")
        if expected is not None and word != expected:
            self.fail(f"'{word}' where '{expected}' was expected")
        if kind is not None and token_kind != kind:
            self.fail(f"'{word}' where a {kind} was expected")
        self.position += 1
        return word

    def integer(self):
        word = self.take(kind="number")
        if not word.isdigit():
            self.fail(f"'{word}' where an index was expected")
        return int(word)

    def bit_range(self):
        self.take("[")
        first = self.integer()
        self.take(":")
        last = self.integer()
        self.take("]")
        return first, last

    def modules(self):
        modules = []
        while self.tokens[self.position][0] != "end":
            if self.peek() != "module":
                self.fail(f"cannot read the statement at '{self.peek()}' outside a module")
            modules.append(self.module())
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name"))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DECLARATIONS:
                    self.fail("ports declared in the header are not read")
                module.ports.append(self.take(kind="name"))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif self.tokens[self.position][0] == "name":
                self.instance(module)
            else:
                self.fail(f"cannot read the statement at '{word}'")

    def declaration(self, module):
        direction = self.take()
        if direction != "wire" and self.peek() == "wire":
            self.take()
        width = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.take(kind="name")
            if name in module.ranges and module.ranges[name] != width:
                self.fail(f"{name} is declared twice with different ranges")
            module.ranges[name] = width
            if direction != "wire":
                module.directions[name] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                    self.fail("replication is not read")
                parts.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        kind = self.tokens[self.position][0]
        if kind == "number":
            word = self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ?_]+)", word)
            if not match:
                self.fail(f"the constant '{word}' has no size")
            return [("constant", int(match.group(1)))]
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            first = self.integer()
            if self.peek() == ":":
                self.take(":")
                last = self.integer()
                self.take("]")
                return [(name, (first, last))]
            self.take("]")
            return [(name, first)]
        return [(name, None)]

    def assign(self, module):
        line = self.line()
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        module.assigns.append((target, source, line))

    def instance(self, module):
        line = self.line()
        cell = self.take(kind="name")
        if self.peek() == "#":
            self.fail(f"parameters of {cell} are not read")
        name = self.take(kind="name")
        if self.peek() == "[":
            self.fail(f"instance array {name} is not read")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name} has a connection by position")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            parts = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in connections:
                self.fail(f"{name} connects pin {pin} twice")
            connections[pin] = parts
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"'{self.peek()}' in the connections of {name}")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections, line))


def read_netlist(path):
    modules = VerilogReader(path).modules()
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = modules[0]
    for port in module.ports:
        if port not in module.directions:
            raise CheckError(f"{path}: port {port} has no direction")
    return module


# bits of a connection, most significant first, with None for a constant bit
def bits(module, parts, path, line):
    result = []
    for name, select in parts:
        if name == "constant":
            result.extend([None] * select)
            continue
        declared = module.ranges.get(name)
        if declared is None:
            if select is not None:
                raise CheckError(f"{path}:{line}: {name} is not a declared bus")
            result.append(name)
            continue
        low, high = min(declared), max(declared)
        if select is None:
            first, last = declared
        elif isinstance(select, tuple):
            first, last = select
        else:
            first = last = select
        for index in (first, last):
            if not low <= index <= high:
                raise CheckError(f"{path}:{line}: {name}[{index}] is outside its range")
        step = -1 if first > last else 1
        result.extend(f"{name}[{index}]" for index in range(first, last + step, step))
    return result


# connectivity

class Design:
    def __init__(self, module, cells, synth_names, path):
        self.module = module
        self.cells = cells
        self.path = path
        self.parent = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = {}
        self.inputs = {}
        self.pins = {}
        self.link_assigns()
        self.link_ports()
        self.link_instances()
        # A buffer on a port's net is the port's cell: the root of an input's
        # tree, and a sink of the tree that reaches an output.
        port_nets = {net for net, drivers in self.drivers.items() if any(name == "port" for name, _ in drivers)}
        port_nets |= {net for net, loads in self.loads.items() if any(name == "port" for name, _ in loads)}
        self.tree_cells = set()
        self.delay_cells = set()
        self.port_cells = {}
        for instance in module.instances:
            cell = cells[instance.cell]
            if cell.kind == "buffer":
                nets = set(self.outputs[instance.name].values()) | set(self.inputs[instance.name])
                ports = [net for net in nets if net in port_nets]
                if ports:
                    self.port_cells[instance.name] = ports[0]
                    continue
            if cell.kind == "buffer" and DELAY_CELL.search(cell.name):
                self.delay_cells.add(instance.name)
            if cell.kind == "buffer" or (cell.kind == "inverter" and instance.name not in synth_names):
                self.tree_cells.add(instance.name)

    def find_spares(self):
        instances = {instance.name: (instance.cell, self.pins[instance.name]) for instance in self.module.instances}
        loads = {net: [name for name, _ in pins] for net, pins in self.loads.items()}
        self.spares = spares.Spares(instances, loads)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def link_assigns(self):
        for target, source, line in self.module.assigns:
            left = bits(self.module, target, self.path, line)
            right = bits(self.module, source, self.path, line)
            if len(left) != len(right):
                raise CheckError(f"{self.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for to, come in zip(left, right):
                if to is None or come is None:
                    raise CheckError(f"{self.path}:{line}: assign of a constant is not read")
                to, come = self.find(to), self.find(come)
                if to != come:
                    self.parent[to] = come

    def link_ports(self):
        for port in self.module.ports:
            direction = self.module.directions[port]
            if direction == "inout":
                raise CheckError(f"{self.path}: bidirectional port {port} is not read")
            for net in bits(self.module, [(port, None)], self.path, 0):
                if direction == "input":
                    self.drivers[self.find(net)].append(("port", net))
                else:
                    self.loads[self.find(net)].append(("port", net))

    def link_instances(self):
        names = set()
        for instance in self.module.instances:
            if instance.name in names:
                raise CheckError(f"{self.path}:{instance.line}: instance {instance.name} appears twice")
            names.add(instance.name)
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise CheckError(f"{self.path}:{instance.line}: cell {instance.cell} of {instance.name} is in no Liberty file")
            outputs = {}
            inputs = []
            pins = {}
            for pin_name, parts in instance.connections.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    raise CheckError(f"{self.path}:{instance.line}: {instance.cell} has no pin {pin_name}")
                if not parts:
                    continue
                nets = bits(self.module, parts, self.path, instance.line)
                if len(nets) != pin.width:
                    raise CheckError(f"{self.path}:{instance.line}: {len(nets)} bits on {pin.width}-bit pin {instance.name}/{pin_name}")
                if pin.direction == "inout":
                    raise CheckError(f"{self.path}:{instance.line}: bidirectional pin {instance.name}/{pin_name} is not read")
                for net in nets:
                    if net is None:
                        continue
                    net = self.find(net)
                    if pin.width == 1:
                        pins[pin_name] = net
                    if pin.direction == "output":
                        self.drivers[net].append((instance.name, pin_name))
                        outputs[pin_name] = net
                    else:
                        self.loads[net].append((instance.name, pin_name))
                        inputs.append(net)
            self.outputs[instance.name] = outputs
            self.inputs[instance.name] = inputs
            self.pins[instance.name] = pins
        self.instances = {instance.name: instance for instance in self.module.instances}
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                named = ", ".join(f"{name}/{pin}" for name, pin in drivers[:4])
                raise CheckError(f"{self.path}: net {net} has {len(drivers)} drivers ({named})")
        for net, loads in self.loads.items():
            if not self.drivers.get(net):
                raise CheckError(f"{self.path}: net {net} has {len(loads)} loads and no driver")

    def cell_of(self, name):
        return self.cells[self.instances[name].cell]


def fanout_minimum(sinks):
    minimum, groups = 0, sinks
    while groups > FANOUT:
        groups = math.ceil(groups / FANOUT)
        minimum += groups
    return minimum


class Tree:
    def __init__(self, net, driver, cell, kind):
        self.net = net
        self.driver = driver
        self.cell = cell
        self.kind = kind
        self.sinks = 0
        self.cells = 0
        self.delays = 0
        self.repeaters = 0
        self.depth = 0
        self.clock = False
        self.reset = False
        self.minimum = 0
        self.port = None
        self.members = []
        self.spare = False

    def ratio(self):
        return self.cells / self.minimum if self.minimum else 0.0

    def describe(self):
        delays = f" (and {self.delays} delay cells)" if self.delays else ""
        delays += f" (and {self.repeaters} repeaters)" if self.repeaters else ""
        return (f"net {self.net}  driver {self.driver} ({self.cell})  {self.sinks} sinks  "
                f"{self.cells} cells{delays}  minimum {self.minimum}  depth {self.depth}")


def walk_trees(design):
    trees = []
    reached = set()
    for net, drivers in design.drivers.items():
        driver, pin = drivers[0]
        if driver == "port":
            tree = Tree(net, pin, "input port", "port")
        elif driver in design.tree_cells:
            continue
        elif driver in design.port_cells:
            tree = Tree(net, driver, design.cell_of(driver).name, "port")
            tree.port = design.port_cells[driver]
        else:
            cell = design.cell_of(driver)
            tree = Tree(net, driver, cell.name, cell.kind)
        pending = [(net, 0)]
        while pending:
            current, level = pending.pop()
            for load, pin in design.loads.get(current, ()):
                if load == "port":
                    tree.sinks += 1
                    tree.depth = max(tree.depth, level)
                    continue
                if load in design.tree_cells:
                    if load in reached:
                        raise CheckError(f"tree cell {load} is reached twice")
                    reached.add(load)
                    tree.members.append(load)
                    # hold delay cells and the repeaters of the wire rule
                    # count in series, not in the tree's size
                    if load in design.delay_cells:
                        tree.delays += 1
                    elif load.lstrip("\\").startswith(REPEATER_PREFIX):
                        tree.repeaters += 1
                    else:
                        tree.cells += 1
                    for output in design.outputs[load].values():
                        pending.append((output, level + 1))
                    continue
                cell = design.cell_of(load)
                # antenna diodes load no logic, and the fanout limit leaves them aside
                if cell.kind == "diode":
                    continue
                tree.sinks += 1
                tree.depth = max(tree.depth, level)
                # a tie cell on a clock pin (the memories' BIST clocks) is
                # a constant net, not a clock tree
                if cell.pins[pin].clock and tree.kind != "tie":
                    tree.clock = True
                if pin in cell.resets:
                    tree.reset = True
        tree.minimum = fanout_minimum(tree.sinks)
        # A spare cluster's tie net may reach the cluster's buffers, delay
        # cell and inverters, as long as each of them is an unused spare.
        tree.spare = tree.kind == "tie" and net in design.spares.ties and \
            all(member in design.spares.unused for member in tree.members)
        trees.append(tree)
    stranded = sorted(design.tree_cells - reached)
    if stranded:
        raise CheckError(f"{len(stranded)} tree cells are on no tree from a driver or port "
                         f"(a loop or an unconnected input), first {stranded[0]}")
    return trees


# rules

RULES = ("constant", "tie fanout", "depth", "size", "explanation")


def read_explained(path, level):
    explained = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            raise CheckError(f"{path}:{number}: a line needs a level, a net and a reason")
        net = words[1].lstrip("\\")
        if words[0] == level:
            if net in explained:
                raise CheckError(f"{path}:{number}: {level} {net} is listed twice")
            explained[net] = (number, words[2])
    return explained


def depth_ruled(tree):
    if tree.sinks > WIDE_NET:
        return True
    named = tree.kind == "port" and (tree.net in TEST_PORTS or tree.port in TEST_PORTS)
    return (named or tree.reset) and tree.sinks > FANOUT


def over_size(tree):
    return tree.sinks > FANOUT and tree.cells > SIZE_MARGIN * tree.minimum


def judge(trees, level, explained, path):
    failures = []
    notes = []

    def fail(rule, subject, text):
        failures.append((rule, f"FAIL  {level}  {subject}  {rule}: {text}"))

    by_net = {tree.net.lstrip("\\"): tree for tree in trees if not tree.clock}
    for tree in trees:
        if tree.clock:
            continue
        if tree.kind == "tie" and tree.cells and not tree.spare:
            fail("constant", tree.describe(), f"{tree.cells} tree cells on a tie cell's net")
        # the cells on a spare tie net are its own loads
        pins = tree.sinks + (len(tree.members) if tree.spare else 0)
        if tree.kind == "tie" and pins > FANOUT:
            fail("tie fanout", tree.describe(), f"{pins} pins on one tie cell, over {FANOUT}")
        if depth_ruled(tree) and tree.depth > DEPTH_LIMIT:
            fail("depth", tree.describe(), f"{tree.depth} cells in series, over {DEPTH_LIMIT}")
        if over_size(tree) and tree.net.lstrip("\\") not in explained:
            fail("size", tree.describe(), f"{tree.cells} cells, over {SIZE_MARGIN:g} x {tree.minimum}")
    for net, (number, reason) in sorted(explained.items(), key=lambda item: item[1][0]):
        tree = by_net.get(net)
        if tree is None:
            fail("explanation", f"net {net}", f"{path}:{number} names no signal tree of {level}")
        elif not over_size(tree):
            fail("explanation", tree.describe(), f"{path}:{number} explains a tree within the size bound")
        else:
            notes.append(f"explained  {level}  {tree.describe()}  {reason}")
    return failures, notes


# cells added in layout

def cause_of(name, cell, spare_cells):
    if name in spare_cells:
        return "spare"
    if cell.kind == "tie":
        # The layout names a tie cell after the instance that it feeds, so the
        # name gives no cause.
        return "tie"
    bare = name.lstrip("\\")
    for cause in CAUSES:
        if bare.startswith(cause) and (len(bare) == len(cause) or not bare[len(cause)].isalpha()):
            return cause
    prefix = re.match(r"[^0-9]*", bare).group().rstrip("_")
    return prefix or "(numbered)"


def added_cells(design, synth_names):
    rows = defaultdict(Counter)
    areas = defaultdict(float)
    for instance in design.module.instances:
        cell = design.cells[instance.cell]
        if instance.name in synth_names or cell.kind not in ADDED_KINDS:
            continue
        cause = cause_of(instance.name, cell, design.spares.unused)
        rows[cause][cell.name] += 1
        areas[(cause, cell.name)] += cell.area
    return rows, areas


def rst_table(headings, lines, aligns):
    widths = [max(len(str(row[column])) for row in [headings] + lines) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = []
        for value, width, align in zip(row, widths, aligns):
            text = str(value)
            cells.append(text.rjust(width) if align == "right" else text.ljust(width))
        return "  ".join(cells).rstrip()

    return [rule, format_row(headings), rule] + [format_row(row) for row in lines] + [rule]


def cause_table(level, rows, areas, netlist, synth):
    order = sorted(rows, key=lambda cause: (-sum(rows[cause].values()), cause))
    totals = []
    details = []
    all_cells = 0
    all_area = 0.0
    for cause in order:
        count = sum(rows[cause].values())
        area = sum(areas[(cause, cell)] for cell in rows[cause])
        all_cells += count
        all_area += area
        totals.append([cause, count, f"{area:.1f}"])
        # every row names its cause, since a blank first column continues the
        # row above in a simple table
        for cell, cell_count in sorted(rows[cause].items(), key=lambda item: (-item[1], item[0])):
            details.append([cause, cell, cell_count, f"{areas[(cause, cell)]:.1f}"])
    totals.append(["total", all_cells, f"{all_area:.1f}"])
    lines = [
        f".. generated by scripts/buffer_trees.py from {netlist} and {synth}",
        "",
        f"Buffers, inverters, delay cells, tie cells and antenna diodes that layout added to {level}, by cause. "
        f"The spare clusters' cells of these kinds count under spare.",
        "",
    ]
    lines += rst_table(["Cause", "Cells", "Area (um2)"], totals, ["left", "right", "right"])
    lines += ["", f"The same cells of {level} by cause and cell.", ""]
    lines += rst_table(["Cause", "Cell", "Cells", "Area (um2)"], details, ["left", "left", "right", "right"])
    return lines


# report

def run(options):
    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    module = read_netlist(options.netlist)
    if module.name != options.level:
        raise CheckError(f"{options.netlist} holds module {module.name}, not {options.level}")
    synth = read_netlist(options.synth)
    if synth.name != options.level:
        raise CheckError(f"{options.synth} holds module {synth.name}, not {options.level}")
    synth_names = {instance.name for instance in synth.instances}
    explained = read_explained(options.explained, options.level) if options.explained else {}

    design = Design(module, cells, synth_names, options.netlist)
    design.find_spares()
    trees = walk_trees(design)
    failures, notes = judge(trees, options.level, explained, options.explained)

    level = options.level
    kinds = Counter(design.cell_of(name).kind for name in design.tree_cells)
    lines = [
        f"buffer_trees: {level}, {len(module.instances)} instances, {len(design.tree_cells)} tree cells "
        f"({kinds['buffer']} buffers, {kinds['inverter']} inverters not in the synthesized netlist, "
        f"{len(design.tree_cells & design.spares.unused)} of them spares), {len(trees)} trees",
    ]
    lines += [line for _, line in failures]
    lines += notes

    spare_trees = [tree for tree in trees if tree.spare]
    spare_kinds = Counter(design.cell_of(member).kind for tree in spare_trees for member in tree.members)
    delays = sum(tree.delays for tree in spare_trees)
    reach = ""
    if spare_trees:
        reach = (f"; {len(spare_trees)} spare tie nets reach {spare_kinds['buffer'] - delays} buffers, {delays} delay "
                 f"cells and {spare_kinds['inverter']} inverters of the clusters, at most "
                 f"{max(tree.sinks + len(tree.members) for tree in spare_trees)} pins a net")
    lines.append(f"spares  {level}  {design.spares.summary()}{reach}")
    for name in design.spares.loose + design.spares.stray:
        lines.append(f"spares  {level}  {name} ({design.cell_of(name).name}) is out of the spare state, "
                     f"checked as an ordinary cell")

    signal = [tree for tree in trees if not tree.clock]
    clocks = [tree for tree in trees if tree.clock]
    wide = [tree for tree in signal if tree.sinks > FANOUT]
    worst = sorted(wide, key=lambda tree: (-tree.ratio(), -tree.cells, tree.net))[:5]
    for tree in worst:
        lines.append(f"worst  {level}  {tree.describe()}  ratio {tree.ratio():.2f}")
    lines.append(f"clock  {level}  {len(clocks)} clock trees left out, {sum(tree.sinks for tree in clocks)} sinks, "
                 f"{sum(tree.cells for tree in clocks)} cells")

    ruled = [tree for tree in signal if depth_ruled(tree)]
    ties = [tree for tree in signal if tree.kind == "tie" and not tree.spare]
    lines.append(
        f"summary  {level}  {len(wide)} trees over {FANOUT} sinks with {sum(tree.cells for tree in wide)} cells "
        f"against a minimum of {sum(tree.minimum for tree in wide)}, largest depth "
        f"{max((tree.depth for tree in ruled), default=0)} on {len(ruled)} depth-rule trees, "
        f"{sum(tree.cells for tree in ties)} tree cells on constant nets, "
        f"at most {max((tree.sinks for tree in ties), default=0)} sinks on one of {len(ties)} tie cells "
        f"besides {len(spare_trees)} spare tie cells"
    )
    counts = Counter(rule for rule, _ in failures)
    lines.append(f"items  {level}  " + ", ".join(f"{rule} {counts[rule]}" for rule in RULES))

    if options.table:
        rows, areas = added_cells(design, synth_names)
        write_lines(options.table, cause_table(level, rows, areas, options.netlist, options.synth))
    return lines, len(failures)


def write_lines(path, lines):
    folder = os.path.dirname(path)
    try:
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error}")


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"buffer_trees: ERROR {message}")
        sys.exit(2)


def main():
    parser = Arguments(prog="scripts/buffer_trees.py")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--explained")
    parser.add_argument("--table")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        lines, failed = run(options)
        lines.append(f"buffer_trees: FAIL ({failed} items)" if failed else "buffer_trees: PASS")
        status = 1 if failed else 0
    except CheckError as error:
        lines, status = [f"buffer_trees: ERROR {error}"], 2
    except Exception as error:
        # a fault of the script itself must not read as a failing design
        traceback.print_exc()
        lines, status = [f"buffer_trees: ERROR {type(error).__name__}: {error}"], 2
    print("\n".join(lines))
    if options.report:
        try:
            write_lines(options.report, [f"# generated by scripts/buffer_trees.py from {options.netlist}"] + lines)
        except CheckError as error:
            print(f"buffer_trees: ERROR {error}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
