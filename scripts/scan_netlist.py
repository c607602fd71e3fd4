import re

import spares

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.port_info = {}
        self.instances = {}
        self.order = []
        self.alias = {}

    def port_bits(self, direction=None):
        bits = []
        for name in self.ports:
            kind, msb, lsb = self.port_info[name]
            if direction is not None and kind != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        return bits

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def strip_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top(text, separator=","):
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
        index += 1
    parts.append(text[start:])
    return parts


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    current = []
    index = 0
    start = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            current.append(text[start:index].strip())
            start = index + 1
        index += 1
    current.append(text[start:].strip())
    return [statement for statement in current if statement]


PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


def read_netlists(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        module = None
        for statement in statements(text):
            match = re.match(r"^module\s+(\S+)\s*\((.*)\)$", statement, re.S)
            if match:
                module = Module(match.group(1))
                modules[module.name] = module
                continue
            if statement == "endmodule":
                module = None
                continue
            if module is None:
                raise NetlistError(f"text outside a module in {path}: {statement[:60]}")
            match = PORT_DECLARATION.match(statement)
            if match:
                kind, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = strip_name(name)
                    module.ports.append(name)
                    module.port_info[name] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
                continue
            if re.match(r"^(wire|supply0|supply1|tri)\b", statement):
                continue
            match = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                left, right = strip_name(match.group(1)), strip_name(match.group(2))
                if not re.match(r"^\d+'", right):
                    module.alias.setdefault(left, right)
                continue
            match = INSTANCE.match(statement)
            if match:
                cell, name, body = match.groups()
                pins = {}
                for part in split_top(body):
                    part = part.strip()
                    if not part:
                        continue
                    pin = re.match(r"^\.(\w+)\s*\((.*)\)$", part, re.S)
                    if not pin:
                        raise NetlistError(f"unparsed connection in {path}: {part[:60]}")
                    pins[pin.group(1)] = pin.group(2).strip()
                name = strip_name(name)
                module.instances[name] = (cell, pins)
                module.order.append(name)
                continue
            raise NetlistError(f"unparsed line in {path}: {statement[:80]}")
    return modules


def connection_bits(modules, cell, pin, connection):
    """Nets of a pin connection, first bit the highest index."""
    connection = connection.strip()
    if connection == "":
        return []
    if connection.startswith("{"):
        return [strip_name(item) for item in split_top(connection[1:-1])]
    width = 1
    if cell in modules and pin in modules[cell].port_info:
        kind, msb, lsb = modules[cell].port_info[pin]
        if msb is not None:
            width = abs(msb - lsb) + 1
    net = strip_name(connection)
    if width == 1:
        return [net]
    return [f"{net}[{index}]" for index in range(width - 1, -1, -1)]


def is_flop(cell):
    return cell.startswith("sg13g2_sdf")


def passes(cell):
    if cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate"):
        return 0
    if cell.startswith("sg13g2_inv_"):
        return 1
    return None


class Design:
    """A netlist hierarchy with every net's pins, for tracing the scan chains."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.sinks = {}
        self.drivers = {}
        self.pin_net = {}
        self.problems = []
        self.traced = {}
        for name, module in modules.items():
            self.index(module)

    def index(self, module):
        sinks = {}
        drivers = {}
        pin_net = {}
        for name in module.order:
            cell, pins = module.instances[name]
            for pin, connection in pins.items():
                bits = connection_bits(self.modules, cell, pin, connection)
                sub = self.modules.get(cell)
                if len(bits) == 1 and not (sub and sub.port_info.get(pin, (None, None))[1] is not None):
                    keyed = [(pin, bits[0])]
                else:
                    keyed = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                for pin_bit, net in keyed:
                    if re.match(r"^\d+'", net):
                        pin_net[(name, pin_bit)] = net
                        continue
                    net = module.net(net)
                    pin_net[(name, pin_bit)] = net
                    if sub is not None:
                        base = pin_bit.split("[")[0]
                        output = sub.port_info.get(base, ("input",))[0] == "output"
                    else:
                        output = pin_bit.split("[")[0] in OUTPUT_PINS
                    if output:
                        drivers.setdefault(net, []).append(f"{name}/{pin_bit}")
                    else:
                        sinks.setdefault(net, []).append((name, pin_bit))
        for bit in module.port_bits("input"):
            drivers.setdefault(module.net(bit), []).append(bit)
        outputs = {}
        for bit in module.port_bits("output"):
            outputs.setdefault(module.net(bit), []).append(bit)
        self.sinks[module.name] = sinks
        self.drivers[module.name] = drivers
        self.pin_net[module.name] = pin_net
        module.outputs = outputs

    def scan_points(self, module_name, net):
        module = self.modules[module_name]
        sinks = self.sinks[module_name]
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            drivers = self.drivers[module_name].get(net, [])
            if len(drivers) > 1:
                problem = f"{module_name}: net {net} has {len(drivers)} drivers"
                if problem not in self.problems:
                    self.problems.append(problem)
            for port in module.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity))
            for name, pin in sinks.get(net, []):
                cell = module.instances[name][0]
                if is_flop(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", name, pin, parity))
                elif passes(cell) is not None and pin == "A":
                    for output in ("X", "Y"):
                        if (name, output) in self.pin_net[module_name]:
                            queue.append((self.pin_net[module_name][(name, output)], parity ^ passes(cell)))
        return found

    def trace(self, module_name, port):
        """Flops of one chain from scan_in to scan_out, nearest scan_in first.

        Returns the scan_out port reached, the total inversion, and for each
        flop its path and the inversion between scan_in and its SCD pin."""
        key = (module_name, port)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        net = module.net(port)
        parity = 0
        flops = []
        limit = len(module.order) + 1
        while True:
            points = self.scan_points(module_name, net)
            if not points:
                raise NetlistError(f"{module_name}: the chain from {port} ends at net {net} after {len(flops)} flops")
            if len(points) > 1:
                raise NetlistError(f"{module_name}: the chain from {port} forks at net {net}")
            point = points[0]
            if point[0] == "port":
                result = (point[1], parity ^ point[2], flops)
                self.traced[key] = result
                return result
            if point[0] == "flop":
                name = point[1]
                parity ^= point[2]
                flops.append(((name,), parity))
                if (name, "Q") not in self.pin_net[module_name]:
                    raise NetlistError(f"{module_name}: flop {name} has no Q net")
                net = self.pin_net[module_name][(name, "Q")]
            else:
                name, pin, inverts = point[1], point[2], point[3]
                cell = module.instances[name][0]
                end, inner_parity, inner = self.trace(cell, pin)
                parity ^= inverts
                flops.extend(((name,) + path, parity ^ flop_parity) for path, flop_parity in inner)
                parity ^= inner_parity
                if (name, end) not in self.pin_net[module_name]:
                    raise NetlistError(f"{module_name}: {name}/{end} is not connected")
                net = self.pin_net[module_name][(name, end)]
            if len(flops) > limit * 4:
                raise NetlistError(f"{module_name}: the chain from {port} loops")

    def chains(self):
        """Every chain of the top, by index."""
        module = self.modules[self.top]
        if "scan_in" not in module.port_info:
            raise NetlistError(f"{self.top} has no scan_in port")
        chains = []
        for bit in module.port_bits("input"):
            match = re.match(r"^scan_in\[(\d+)\]$", bit)
            if not match:
                continue
            index = int(match.group(1))
            end, parity, flops = self.trace(self.top, bit)
            if end != f"scan_out[{index}]":
                raise NetlistError(f"{self.top}: {bit} reaches {end}")
            if not flops:
                raise NetlistError(f"{self.top}: chain {index} holds no flop")
            chains.append(Chain(index, bit, end, parity, flops))
        chains.sort(key=lambda chain: chain.index)
        return chains

    def spare_cells(self, module_name):
        """The spare cells of one module."""
        module = self.modules[module_name]
        instances = {name: (module.instances[name][0], {}) for name in module.order}
        for (name, pin), net in self.pin_net[module_name].items():
            if spares.named(name) and not re.match(r"^\d+'", net):
                instances[name][1][pin] = net
        loads = {net: [name for name, _ in sinks] for net, sinks in self.sinks[module_name].items()}
        for net in module.outputs:
            loads.setdefault(net, []).append("port")
        return spares.Spares(instances, loads)

    def module_of(self, path):
        """The module that holds the last instance of a path."""
        module_name = self.top
        for name in path[:-1]:
            module_name = self.modules[module_name].instances[name][0]
        return module_name

    def all_flops(self, module_name=None, prefix=()):
        module_name = module_name or self.top
        module = self.modules[module_name]
        found = []
        for name in module.order:
            cell = module.instances[name][0]
            if is_flop(cell):
                found.append(prefix + (name,))
            elif cell in self.modules:
                found.extend(self.all_flops(cell, prefix + (name,)))
        return found


class Chain:
    def __init__(self, index, scan_in, scan_out, parity, flops):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.parity = parity
        self.paths = [path for path, _ in flops]
        self.in_parity = [flop_parity for _, flop_parity in flops]

    @property
    def length(self):
        return len(self.paths)

    def out_parity(self, position):
        return self.parity ^ self.in_parity[position]


def verilog_path(path, root="dut"):
    """A hierarchical reference to an instance, with escaped names where needed."""
    parts = [root]
    for name in path:
        if re.match(r"^[A-Za-z_][\w$]*$", name):
            parts.append(name)
        else:
            parts.append("\\" + name + " ")
    return ".".join(parts)


def display_path(path):
    return "/".join(path)
