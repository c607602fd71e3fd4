"""Full-scan capture model of a final netlist, for stuck-at test generation.

The model is combinational: every scan flip-flop's output is a pseudo input
and the value that it captures is a pseudo output.  It is written as a bench
file for the test generator and used by the fault simulator in atpg_grade.py.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
SRAM_OUTPUTS = ("A_DOUT", "B_DOUT")
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PORTS = ("scan_in", "scan_out")


class ModelError(Exception):
    pass


# liberty

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            inner = body[pin.end():]
            direction = re.search(r'direction\s*:\s*"?(\w+)', inner).group(1)
            function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', inner, re.S)
            if pin.group(1) not in pins:
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
        cells[name] = pins
    return cells


def parse_function(text):
    """Liberty function to a nested tuple: ('var', name), ('const', v),
    ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!*+^&|()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = expression()
            if take() != ")":
                raise ModelError("unbalanced function " + text)
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, primary())
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = ("xor", value, term())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, xor_term())
        return value

    tree = expression()
    if position[0] != len(tokens):
        raise ModelError("cannot parse function " + text)
    return tree


def cell_kind(name):
    if name.startswith("sg13g2_sdfrbpq"):
        return "flop"
    if name.startswith("sg13g2_slgcp"):
        return "clock_gate"
    if name.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap", "sg13g2_tap")):
        return "physical"
    if name == SRAM:
        return "sram"
    return "logic"


# netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")


def tokenize(text):
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokenize(strip_comments(open(path).read()))
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ";":
                    position += 1
            position += 1
            while tokens[position] != "endmodule":
                statement = []
                while tokens[position] != ";":
                    statement.append(tokens[position])
                    position += 1
                position += 1
                read_statement(module, statement)
            modules[module.name] = module
            position += 1
    return modules


def read_statement(module, statement):
    if not statement:
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        width = (0, 0)
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            module.widths[name] = width
            if keyword != "wire":
                module.directions[name] = keyword
                module.ports.append(name)
        return
    if keyword == "assign":
        equal = statement.index("=")
        module.assigns.append((statement[1:equal], statement[equal + 1:]))
        return
    cell, name = statement[0], statement[1]
    connections = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            end = position + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = statement[position + 3:end]
            position = end + 1
        else:
            position += 1
    module.instances.append((cell, name, connections))


def bits_of(module, tokens):
    """Expression tokens to a list of net bit names, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(bits_of(module, part))
                part = []
                continue
            if token in ("{", "["):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            part.append(token)
        bits.extend(bits_of(module, part))
        return bits
    if re.match(r"\d+'", tokens[0]):
        size, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
    name = tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[":
        if len(tokens) >= 6 and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return ["%s[%s]" % (name, tokens[2])]
    width = module.widths.get(name, (0, 0))
    if name in module.widths and width != (0, 0) or (name in module.widths and module.widths[name] != (0, 0)):
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def port_bits(module, name):
    high, low = module.widths[name]
    if (high, low) == (0, 0) and not re.search(r"\[", name):
        if name in module.widths and module.widths[name] == (0, 0):
            return [name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class Flat:
    """Flattened instances: (cell, path, {pin bit: net})."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.alias = {}
        self.instances = []
        self.blocks = {}
        self.expand(self.top, "", None)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def expand(self, module, prefix, bindings):
        def net(name):
            if name.startswith("1'b"):
                return name
            return prefix + name

        if bindings is not None:
            for local, outer in bindings.items():
                self.join(net(local), outer)
        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                self.join(net(a), net(b))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                inner = {}
                for pin, tokens in connections.items():
                    outer = [net(bit) for bit in bits_of(module, tokens)]
                    local = port_bits(child, pin)
                    if len(local) != len(outer):
                        raise ModelError("width of %s.%s" % (prefix + name, pin))
                    inner.update(zip(local, outer))
                self.blocks[prefix + name] = (cell, dict(inner))
                self.expand(child, prefix + name + "/", inner)
                continue
            pins = {}
            for pin, tokens in connections.items():
                bits = [net(bit) for bit in bits_of(module, tokens)]
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, width - 1 - index)] = bit
            self.instances.append((cell, prefix + name, pins))


# model

class Model:
    """Signals are integers. Gates are evaluated in the order of self.gates:
    (output signal, operation, input signals, owner), where owner names the
    standard cell pins that the inputs stand for."""

    def __init__(self, design, netlists, mode="test"):
        self.design = design
        self.mode = mode
        self.library = read_liberty(CELL_LIBERTY)
        flat = Flat(read_netlists(netlists), design)
        self.top = flat.top
        self.blocks = {name: (cell, {pin: flat.find(net) for pin, net in pins.items()})
                       for name, (cell, pins) in flat.blocks.items()}
        self.names = []
        self.index = {}
        self.gates = []
        self.inputs = []
        self.input_names = []
        self.pseudo_inputs = []
        self.outputs = []
        self.output_names = []
        self.constants = {}
        self.x_sources = set()
        self.faults = []
        self.build(flat)

    def signal(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def build(self, flat):
        # drivers and loads of every net
        drivers = {}
        loads = {}
        cells = []
        for cell, path, pins in flat.instances:
            kind = cell_kind(cell)
            if kind == "physical":
                continue
            if kind == "sram":
                directions = {pin: ("output" if pin.split("[")[0] in SRAM_OUTPUTS else "input") for pin in pins}
            else:
                if cell not in self.library:
                    raise ModelError("cell %s of %s is not in the library" % (cell, path))
                directions = {pin: self.library[cell][pin][0] for pin in pins}
            for pin, bit in pins.items():
                net = flat.find(bit)
                pins[pin] = net
                if directions[pin] == "output":
                    if net in drivers:
                        raise ModelError("net %s has two drivers" % net)
                    drivers[net] = (path, pin)
                else:
                    loads.setdefault(net, []).append((path, pin))
            cells.append((cell, kind, path, pins, directions))
        self.cells = {path: (cell, kind, pins, directions) for cell, kind, path, pins, directions in cells}

        ports_in = []
        ports_out = []
        for name in self.top.ports:
            for bit in port_bits(self.top, name):
                net = flat.find(bit)
                if self.top.directions[name] == "input":
                    drivers.setdefault(net, ("port", bit))
                    ports_in.append((bit, net))
                else:
                    loads.setdefault(net, []).append(("port", bit))
                    ports_out.append((bit, net))
        self.drivers = drivers
        self.loads = loads
        self.set_spares_aside(flat, cells)

        # clock network
        clock_nets = {}
        frontier = [(flat.find(bit), bit) for bit, net in ports_in if bit in CLOCK_PORTS]
        frontier = [(net, bit) for bit, net in ports_in if bit in CLOCK_PORTS]
        self.clock_cells = set()
        self.gating = {}
        while frontier:
            net, root = frontier.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = root
            for path, pin in loads.get(net, []):
                if path == "port":
                    raise ModelError("clock net %s reaches port %s" % (net, pin))
                cell, kind, pins, directions = self.cells[path]
                if kind == "flop" and pin == "CLK" or kind == "sram" and pin.endswith("_CLK"):
                    continue
                if kind == "clock_gate" and pin == "CLK":
                    frontier.append((pins["GCLK"], root))
                    continue
                outputs = [p for p, d in directions.items() if d == "output"]
                if kind == "logic" and len(pins) == 2 and len(outputs) == 1:
                    self.clock_cells.add(path)
                    frontier.append((pins[outputs[0]], root))
                    continue
                raise ModelError("clock net %s reaches %s of %s" % (net, pin, path))
        self.clock_nets = clock_nets

        # clock gates between each flop and its clock port
        def gates_of(net):
            chain = []
            for step in range(64):
                path, pin = drivers[net]
                if path == "port":
                    return chain
                cell, kind, pins, directions = self.cells[path]
                inputs = [p for p, d in directions.items() if d == "input"]
                if kind == "clock_gate":
                    chain.append(path)
                    net = pins["CLK"]
                elif inputs:
                    net = pins[inputs[0]]
                else:
                    raise ModelError("clock path ends at %s of %s" % (cell, path))
            raise ModelError("clock path of %s does not end" % net)

        # constants of the mode
        # resets stay released in a capture, and are pulsed only by the
        # reset patterns, which have no clock edge
        fixed = {}
        if self.mode == "test":
            fixed = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "ring_rst_n": 1}
        elif self.mode == "reset":
            fixed = {"test_mode": 1, "scan_en": 0}
        for bit, net in ports_in:
            if bit in CLOCK_PORTS:
                continue
            base = bit.split("[")[0]
            if bit in fixed:
                self.constants[self.signal(net)] = fixed[bit]
            elif base == "scan_in" and self.mode != "struct":
                self.constants[self.signal(net)] = 0
            else:
                self.inputs.append(self.signal(net))
                self.input_names.append(bit)
        self.port_outputs = []
        for bit, net in ports_out:
            if bit.split("[")[0] == "scan_out":
                continue
            self.port_outputs.append((bit, self.signal(net)))

        # gates
        pending = []
        self.flops = []
        for cell, kind, path, pins, directions in cells:
            if path in self.clock_cells:
                continue
            if kind == "tie":
                output = [p for p, d in directions.items() if d == "output"][0]
                self.constants[self.signal(pins[output])] = 1 if "hi" in cell else 0
            elif kind == "sram":
                for pin, direction in directions.items():
                    if direction == "output":
                        signal = self.signal(pins[pin])
                        if self.mode != "struct":
                            self.x_sources.add(signal)
                            self.constants[signal] = 0
                        else:
                            self.inputs.append(signal)
                            self.input_names.append(path + "/" + pin)
                if self.mode == "struct":
                    for pin, direction in directions.items():
                        if direction == "input" and not pin.endswith("_CLK") and pins[pin] not in clock_nets:
                            self.port_outputs.append((path + "/" + pin, self.signal(pins[pin])))
            elif kind == "logic":
                for pin, direction in directions.items():
                    if direction == "output":
                        tree = parse_function(self.library[cell][pin][1])
                        inputs = [p for p, d in directions.items() if d == "input"]
                        pending.append((self.signal(pins[pin]), ("cell", cell, pin, tree, inputs),
                                        [self.signal(pins[p]) for p in inputs], (path, inputs)))
            elif kind == "flop":
                if "CLK" not in pins or pins["CLK"] not in clock_nets:
                    raise ModelError("flop %s has no clock from a clock port" % path)
                state = self.signal(path + "/state")
                self.pseudo_inputs.append(state)
                chain = gates_of(pins["CLK"])
                domain = clock_nets[pins["CLK"]]
                self.flops.append({"path": path, "state": state, "domain": domain, "gates": chain,
                                   "q": self.signal(pins["Q"])})
                pending.append((self.signal(pins["Q"]), ("qeff",),
                                [state, self.signal(pins["RESET_B"])], (path, ["state", "RESET_B"])))
            elif kind == "clock_gate":
                pending.append((self.signal(path + "/enable"), ("or2",),
                                [self.signal(pins["GATE"]), self.signal(pins["SCE"])], (path, ["GATE", "SCE"])))
        for flop in self.flops:
            cell, kind, pins, directions = self.cells[flop["path"]]
            flop["next"] = self.signal(flop["path"] + "/next")
            if self.mode == "reset":
                pending.append((flop["next"], ("hold",), [self.signal(pins["RESET_B"]), flop["state"]],
                                (flop["path"], ["RESET_B", "state"])))
                continue
            enables = [self.signal(gate + "/enable") for gate in flop["gates"]]
            inputs = [self.signal(pins[p]) for p in ("D", "SCD", "SCE", "RESET_B")] + enables + [flop["state"]]
            pending.append((flop["next"], ("capture", len(enables)), inputs,
                            (flop["path"], ["D", "SCD", "SCE", "RESET_B"] + flop["gates"] + ["state"])))
        self.order(pending)

    def set_spares_aside(self, flat, cells):
        """Unused spare cells leave the model and keep their faults apart.
        Spare tie cells stay as constants."""
        instances = {path: (cell, pins) for cell, kind, path, pins, directions in cells}
        names = {net: [path for path, _ in net_loads] for net, net_loads in self.loads.items()}
        self.spares = spares.Spares(instances, names)
        self.spare_cells = {}
        for path in sorted(self.spares.unused):
            cell, kind, pins, directions = self.cells[path]
            if kind == "tie":
                continue
            self.spare_cells[path] = self.cells.pop(path)
            for pin, net in pins.items():
                if directions[pin] == "output":
                    del self.drivers[net]
                else:
                    self.loads[net] = [load for load in self.loads[net] if load[0] != path]
        cells[:] = [entry for entry in cells if entry[2] not in self.spare_cells]

    def order(self, pending):
        produced = {}
        for gate in pending:
            if gate[0] in produced:
                raise ModelError("signal %s is driven twice" % self.names[gate[0]])
            produced[gate[0]] = gate
        ready = set(self.inputs) | set(self.pseudo_inputs) | set(self.constants)
        for signal in produced:
            if signal in ready:
                raise ModelError("signal %s is an input and driven" % self.names[signal])
        users = {}
        missing = {}
        for gate in pending:
            count = 0
            for signal in set(gate[2]):
                if signal not in ready:
                    if signal not in produced:
                        raise ModelError("signal %s has no driver" % self.names[signal])
                    users.setdefault(signal, []).append(gate)
                    count += 1
            missing[gate[0]] = count
        queue = [gate for gate in pending if missing[gate[0]] == 0]
        while queue:
            gate = queue.pop()
            self.gates.append(gate)
            for user in users.get(gate[0], []):
                missing[user[0]] -= 1
                if missing[user[0]] == 0:
                    queue.append(user)
        if len(self.gates) != len(pending):
            stuck = [self.names[g[0]] for g in pending if missing[g[0]] > 0][:5]
            raise ModelError("combinational loop through %s" % stuck)
        self.level = {}
        for signal in list(self.inputs) + list(self.pseudo_inputs) + list(self.constants):
            self.level[signal] = 0
        for gate in self.gates:
            self.level[gate[0]] = 1 + max([self.level[s] for s in gate[2]] + [0])

    # observation

    def observe(self):
        """Observed signals of the capture: outputs and pseudo outputs, less
        those reached from a memory's read data (unknown in test) and, in
        test, captures across the two clocks."""
        x_cone = set(self.x_sources)
        memory_cone = set(self.x_sources)
        support = {}
        domain_of = {flop["state"]: flop["domain"] for flop in self.flops}
        for signal in self.pseudo_inputs:
            support[signal] = {domain_of[signal]}
        for gate in self.gates:
            if any(s in x_cone for s in gate[2]):
                x_cone.add(gate[0])
            if any(s in memory_cone for s in gate[2]):
                memory_cone.add(gate[0])
            domains = set()
            for s in gate[2]:
                domains |= support.get(s, set())
            if len(domains) > 1:
                domains = {"mixed"} | domains
            support[gate[0]] = domains if len(domains) < 3 else {"mixed"}
        self.x_cone = x_cone
        self.memory_cone = memory_cone
        self.observed = []
        self.observed_names = []
        self.masked = {}
        for name, signal in self.port_outputs:
            if self.mode != "struct" and signal in x_cone:
                self.masked[name] = self.unknown_cause(signal)
                continue
            self.observed.append(signal)
            self.observed_names.append(name)
        for flop in self.flops:
            signal = flop["next"]
            if self.mode == "test" and signal in x_cone:
                self.masked[flop["path"]] = self.unknown_cause(signal)
                continue
            foreign = support.get(signal, set()) - {flop["domain"]}
            if self.mode == "test" and foreign:
                self.masked[flop["path"]] = "clock crossing"
                continue
            self.observed.append(signal)
            self.observed_names.append(flop["path"])

    def unknown_cause(self, signal):
        return "memory read data" if signal in self.memory_cone else "non-scan flop"

    # faults

    def fault_list(self):
        """Every standard cell pin stuck at 0 and 1, with its place in the
        model, then collapsed by equivalence."""
        self.producer = {gate[0]: index for index, gate in enumerate(self.gates)}
        sites = {}
        for index, gate in enumerate(self.gates):
            path, pins = gate[3]
            for position, pin in enumerate(pins):
                sites.setdefault((path, pin), []).append((index, position))
        faults = []
        for path, (cell, kind, pins, directions) in sorted(self.cells.items()):
            if kind in ("tie", "physical", "sram"):
                continue
            for pin in sorted(pins):
                for value in (0, 1):
                    fault = {"path": path, "cell": cell, "pin": pin, "value": value}
                    if path in self.clock_cells or pin in ("CLK", "GCLK"):
                        fault["site"] = "clock"
                    elif kind == "flop" and pin == "Q" or directions[pin] == "output":
                        fault["site"] = ("net", self.signal(pins[pin]))
                    elif (path, pin) in sites:
                        fault["site"] = ("pins", sites[(path, pin)])
                    elif self.mode == "reset" and kind == "flop":
                        fault["site"] = None
                    else:
                        raise ModelError("pin %s of %s has no place in the model" % (pin, path))
                    faults.append(fault)
        # every pin of an unused spare, connected or not
        for path, (cell, kind, pins, directions) in sorted(self.spare_cells.items()):
            inputs, outputs = spares.PINS[self.spares.cells[path][1]]
            for pin in sorted(inputs + outputs):
                for value in (0, 1):
                    faults.append({"path": path, "cell": cell, "pin": pin, "value": value, "site": "spare"})
        self.faults = faults
        self.collapse()

    def collapse(self):
        parent = list(range(len(self.faults)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(i, j):
            i, j = find(i), find(j)
            if i != j:
                parent[max(i, j)] = min(i, j)

        by_pin = {(f["path"], f["pin"], f["value"]): n for n, f in enumerate(self.faults)}

        # within a logic cell, faults with the same faulty function
        tables = {}
        whole = {path: (cell, kind, pins, {pin: direction[0] for pin, direction in self.library[cell].items()})
                 for path, (cell, kind, pins, directions) in self.spare_cells.items()}
        whole.update(self.cells)
        for path, (cell, kind, pins, directions) in whole.items():
            if kind != "logic" or path in self.clock_cells:
                continue
            outputs = [p for p, d in directions.items() if d == "output"]
            if len(outputs) != 1:
                continue
            if cell not in tables:
                tables[cell] = self.cell_fault_tables(cell, outputs[0])
            for group in tables[cell]:
                members = [by_pin[(path, pin, value)] for pin, value in group]
                for member in members[1:]:
                    union(members[0], member)

        # a net with one load: the driver's output fault is the load's
        for net, net_loads in self.loads.items():
            if len(net_loads) != 1 or net not in self.drivers:
                continue
            driver_path, driver_pin = self.drivers[net]
            load_path, load_pin = net_loads[0]
            if "port" in (driver_path, load_path):
                continue
            for value in (0, 1):
                a = by_pin.get((driver_path, driver_pin, value))
                b = by_pin.get((load_path, load_pin, value))
                if a is not None and b is not None and self.faults[a]["site"] != "clock" \
                        and self.faults[b]["site"] != "clock":
                    union(a, b)
        self.representative = [find(i) for i in range(len(self.faults))]

    def cell_fault_tables(self, cell, output):
        tree = parse_function(self.library[cell][output][1])
        inputs = sorted(p for p, d in self.library[cell].items() if d[0] == "input")
        rows = range(1 << len(inputs))

        def table(stuck_pin=None, stuck_value=0):
            values = []
            for row in rows:
                env = {pin: (row >> k) & 1 for k, pin in enumerate(inputs)}
                if stuck_pin in env:
                    env[stuck_pin] = stuck_value
                if stuck_pin == output:
                    values.append(stuck_value)
                else:
                    values.append(evaluate_tree(tree, env))
            return tuple(values)

        groups = {}
        for pin in [output] + inputs:
            for value in (0, 1):
                groups.setdefault(table(pin, value), []).append((pin, value))
        return [group for group in groups.values() if len(group) > 1]


def evaluate_tree(tree, env, mask=1):
    operation = tree[0]
    if operation == "var":
        return env[tree[1]]
    if operation == "const":
        return mask if tree[1] else 0
    if operation == "not":
        return mask ^ evaluate_tree(tree[1], env, mask)
    a = evaluate_tree(tree[1], env, mask)
    b = evaluate_tree(tree[2], env, mask)
    if operation == "and":
        return a & b
    if operation == "or":
        return a | b
    return a ^ b


def tree_code(tree, names):
    operation = tree[0]
    if operation == "var":
        return names[tree[1]]
    if operation == "const":
        return "M" if tree[1] else "0"
    if operation == "not":
        return "(M ^ %s)" % tree_code(tree[1], names)
    symbol = {"and": "&", "or": "|", "xor": "^"}[operation]
    return "(%s %s %s)" % (tree_code(tree[1], names), symbol, tree_code(tree[2], names))


# simulation

class Simulator:
    """Bit-parallel two-valued simulation of a model, one pattern per bit."""

    def __init__(self, model):
        self.model = model
        self.functions = []
        cache = {}
        for gate in model.gates:
            operation = gate[1]
            if operation[0] == "cell":
                key = (operation[1], operation[2])
                if key not in cache:
                    names = {pin: "v[%d]" % k for k, pin in enumerate(operation[4])}
                    cache[key] = eval("lambda v, M: " + tree_code(operation[3], names))
                self.functions.append(cache[key])
            elif operation[0] == "qeff":
                self.functions.append(lambda v, M: v[0] & v[1])
            elif operation[0] == "or2":
                self.functions.append(lambda v, M: v[0] | v[1])
            elif operation[0] == "hold":
                self.functions.append(lambda v, M: v[0] & v[1])
            else:
                self.functions.append(capture_function(operation[1]))
        self.users = {}
        for index, gate in enumerate(model.gates):
            for signal in set(gate[2]):
                self.users.setdefault(signal, []).append(index)
        self.observed = set(model.observed)

    def run(self, assignment, mask):
        values = [0] * len(self.model.names)
        for signal, value in self.model.constants.items():
            values[signal] = mask if value else 0
        for signal, value in assignment.items():
            values[signal] = value
        for function, gate in zip(self.functions, self.model.gates):
            values[gate[0]] = function([values[s] for s in gate[2]], mask)
        self.values = values
        self.mask = mask
        return values

    def detects(self, site, value):
        """Patterns (bits) that detect the fault, after run()."""
        import heapq
        good = self.values
        mask = self.mask
        stuck = mask if value else 0
        faulty = {}
        forced = {}
        heap = []
        queued = set()
        if site[0] == "net":
            signal = site[1]
            if good[signal] == stuck:
                return 0
            faulty[signal] = stuck
            for user in self.users.get(signal, []):
                if user not in queued:
                    queued.add(user)
                    heapq.heappush(heap, user)
        else:
            for gate, position in site[1]:
                forced.setdefault(gate, {})[position] = stuck
                if gate not in queued:
                    queued.add(gate)
                    heapq.heappush(heap, gate)
        gates = self.model.gates
        while heap:
            index = heapq.heappop(heap)
            gate = gates[index]
            inputs = [faulty.get(s, good[s]) for s in gate[2]]
            for position, forced_value in forced.get(index, {}).items():
                inputs[position] = forced_value
            new = self.functions[index](inputs, mask)
            output = gate[0]
            if new != good[output]:
                faulty[output] = new
                for user in self.users.get(output, []):
                    if user not in queued:
                        queued.add(user)
                        heapq.heappush(heap, user)
        detected = 0
        for signal, new in faulty.items():
            if signal in self.observed:
                detected |= new ^ good[signal]
        return detected


def capture_function(enables):
    def function(v, M):
        d, scd, sce, reset = v[0], v[1], v[2], v[3]
        selected = (sce & scd) | ((M ^ sce) & d)
        enable = M
        for k in range(enables):
            enable &= v[4 + k]
        held = (enable & selected) | ((M ^ enable) & v[-1])
        return reset & held
    return function


# bench

def gate_tree(gate):
    """Any gate of the model as a function tree over its inputs v0, v1, ..."""
    operation = gate[1]
    if operation[0] == "cell":
        return operation[3], list(operation[4])
    names = ["v%d" % k for k in range(len(gate[2]))]
    v = [("var", n) for n in names]
    if operation[0] in ("qeff", "hold"):
        return ("and", v[0], v[1]), names
    if operation[0] == "or2":
        return ("or", v[0], v[1]), names
    d, scd, sce, reset = v[:4]
    enables = v[4:-1]
    state = v[-1]
    selected = ("or", ("and", sce, scd), ("and", ("not", sce), d))
    if enables:
        enable = enables[0]
        for other in enables[1:]:
            enable = ("and", enable, other)
        selected = ("or", ("and", enable, selected), ("and", ("not", enable), state))
    return ("and", reset, selected), names


def simplify(tree, constants):
    operation = tree[0]
    if operation == "var":
        return ("const", constants[tree[1]]) if tree[1] in constants else tree
    if operation == "const":
        return tree
    if operation == "not":
        inner = simplify(tree[1], constants)
        return ("const", 1 - inner[1]) if inner[0] == "const" else ("not", inner)
    a = simplify(tree[1], constants)
    b = simplify(tree[2], constants)
    if b[0] == "const":
        a, b = b, a
    if a[0] == "const":
        value = a[1]
        if b[0] == "const":
            return ("const", evaluate_tree((operation, a, b), {}))
        if operation == "and":
            return b if value else ("const", 0)
        if operation == "or":
            return ("const", 1) if value else b
        return ("not", b) if value else b
    return (operation, a, b)


def write_bench(model, path, values=None):
    """The model as a bench file. Given the constant values of its signals
    under the test constants, constant logic and logic that reaches no
    observed signal are left out, so that the test generator spends no
    effort on faults that no capture can show."""
    lines = ["# generated by scripts/atpg_model.py: capture model of %s (%s mode)" % (model.design, model.mode)]
    name = lambda s: "n%d" % s
    gates = model.gates
    constants = dict(model.constants)
    if values is not None:
        producer = {gate[0]: gate for gate in model.gates}
        needed = set()
        frontier = list(model.observed)
        while frontier:
            signal = frontier.pop()
            if signal in needed:
                continue
            needed.add(signal)
            if signal in producer and values.get(signal) is None:
                frontier.extend(producer[signal][2])
        gates = []
        for gate in model.gates:
            if gate[0] not in needed:
                continue
            if values.get(gate[0]) is not None:
                constants[gate[0]] = values[gate[0]]
                continue
            tree, names = gate_tree(gate)
            fixed = {n: values[s] for n, s in zip(names, gate[2]) if values.get(s) is not None}
            gates.append((gate[0], ("cell", "simplified", "Y", simplify(tree, fixed), names), gate[2], gate[3]))
        used = {s for gate in gates for s in gate[2]} | set(model.observed)
        constants = {s: v for s, v in constants.items() if s in used}
    for signal in model.inputs + model.pseudo_inputs:
        lines.append("INPUT(%s)" % name(signal))
    for signal in model.observed:
        lines.append("OUTPUT(%s)" % name(signal))
    for signal, value in sorted(constants.items()):
        lines.append("%s = BUFF(%s)" % (name(signal), "vdd" if value else "gnd"))
    counter = [0]

    def fresh():
        counter[0] += 1
        return "t%d" % counter[0]

    def emit(tree, names, target=None):
        operation = tree[0]
        if operation == "var":
            if target is None:
                return names[tree[1]]
            lines.append("%s = BUFF(%s)" % (target, names[tree[1]]))
            return target
        if operation == "const":
            value = "vdd" if tree[1] else "gnd"
            if target is None:
                return value
            lines.append("%s = BUFF(%s)" % (target, value))
            return target
        out = target or fresh()
        if operation == "not":
            lines.append("%s = NOT(%s)" % (out, emit(tree[1], names)))
        else:
            symbol = {"and": "AND", "or": "OR", "xor": "XOR"}[operation]
            lines.append("%s = %s(%s, %s)" % (out, symbol, emit(tree[1], names), emit(tree[2], names)))
        return out

    for gate in gates:
        output = name(gate[0])
        operation = gate[1]
        inputs = [name(s) for s in gate[2]]
        if operation[0] == "cell":
            emit(operation[3], dict(zip(operation[4], inputs)), output)
        elif operation[0] == "qeff":
            lines.append("%s = AND(%s, %s)" % (output, inputs[0], inputs[1]))
        elif operation[0] == "or2":
            lines.append("%s = OR(%s, %s)" % (output, inputs[0], inputs[1]))
        elif operation[0] == "hold":
            lines.append("%s = AND(%s, %s)" % (output, inputs[0], inputs[1]))
        else:
            d, scd, sce, reset = inputs[:4]
            enables = inputs[4:-1]
            state = inputs[-1]
            selected = fresh()
            lines.append("%s = MUX(%s, %s, %s)" % (selected, sce, scd, d))
            if enables:
                enable = enables[0]
                if len(enables) > 1:
                    enable = fresh()
                    lines.append("%s = AND(%s)" % (enable, ", ".join(enables)))
                held = fresh()
                lines.append("%s = MUX(%s, %s, %s)" % (held, enable, selected, state))
                selected = held
            lines.append("%s = AND(%s, %s)" % (output, reset, selected))
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def read_quaigh_patterns(path, width):
    patterns = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        bits = line.split(":")[-1].split()[0]
        if len(bits) != width:
            raise ModelError("pattern of %d bits where %d are due" % (len(bits), width))
        patterns.append(bits)
    return patterns


def pack(model, patterns):
    """Patterns over inputs and pseudo inputs to one integer per signal."""
    order = model.inputs + model.pseudo_inputs
    assignment = {}
    for position, signal in enumerate(order):
        value = 0
        for bit, pattern in enumerate(patterns):
            if pattern[position] == "1":
                value |= 1 << bit
        assignment[signal] = value
    return assignment, (1 << len(patterns)) - 1


def ternary(model, constants):
    """Constant value of every signal given some constant signals, None where
    it depends on a free input."""
    values = {}
    for signal in model.inputs + model.pseudo_inputs:
        values[signal] = None
    for signal in model.constants:
        values[signal] = constants.get(signal)
    for gate in model.gates:
        inputs = [values.get(s) for s in gate[2]]
        values[gate[0]] = ternary_gate(gate, inputs)
    return values


def ternary_gate(gate, inputs):
    free = [k for k, v in enumerate(inputs) if v is None]
    if len(free) > 12:
        return None
    results = set()
    for row in range(1 << len(free)):
        trial = list(inputs)
        for k, position in enumerate(free):
            trial[position] = (row >> k) & 1
        results.add(gate_value(gate, trial))
        if len(results) > 1:
            return None
    return results.pop()


def gate_value(gate, inputs):
    operation = gate[1]
    if operation[0] == "cell":
        return evaluate_tree(operation[3], dict(zip(operation[4], inputs)))
    if operation[0] == "qeff":
        return inputs[0] & inputs[1]
    if operation[0] == "or2":
        return inputs[0] | inputs[1]
    if operation[0] == "hold":
        return inputs[0] & inputs[1]
    return capture_function(operation[1])(inputs, 1)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: atpg_model.py DESIGN BENCH NETLIST...")
    try:
        capture = Model(sys.argv[1], sys.argv[3:])
        capture.observe()
        known = {s: v for s, v in capture.constants.items() if s not in capture.x_sources}
        values = ternary(capture, known)
        for signal in capture.x_cone:
            values[signal] = None
        write_bench(capture, sys.argv[2], values)
    except ModelError as error:
        sys.exit("atpg: %s" % error)
    print("atpg: %s model with %d inputs, %d pseudo inputs, %d observed, %d masked"
          % (sys.argv[1], len(capture.inputs), len(capture.pseudo_inputs), len(capture.observed), len(capture.masked)))
