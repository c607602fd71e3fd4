import os
import re

ITEM = re.compile(r"^  (?:(always|assign|reg|wire|input|output|initial)\b|([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\()")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CONSTANT = re.compile(r"^(\d+)'([hbd])([0-9a-fA-F_xz]+)$")


class RtlError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Register:
    def __init__(self, name, msb, lsb):
        self.name = name
        self.msb = msb
        self.lsb = lsb
        self.clock = None
        self.reset = None
        self.reset_value = {}
        self.source = {}

    def bits(self):
        if self.msb is None:
            return [self.name]
        low, high = min(self.msb, self.lsb), max(self.msb, self.lsb)
        return [f"{self.name}[{index}]" for index in range(low, high + 1)]

    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1


class Elaborated:
    """One flat module as the synthesis elaborator writes it for simulators."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.registers = {}
        self.assigns = {}
        self.instances = {}
        self.combinational = set()
        with open(path) as handle:
            lines = handle.read().split("\n")
        items = []
        for line in lines:
            if ITEM.match(line) or line.startswith("endmodule"):
                items.append([line])
            elif items:
                items[-1].append(line)
        for item in items:
            self.read_item("\n".join(item))

    def read_item(self, text):
        head = text.strip()
        match = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.*?);\s*$", head, re.S)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in names.split(","):
                self.ports[clean(name)] = (kind, None if msb is None else int(msb), None if lsb is None else int(lsb))
            return
        match = re.match(rf"^reg\s+(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*;\s*$", head, re.S)
        if match:
            msb, lsb, name = match.groups()
            name = clean(name)
            self.registers[name] = Register(name, None if msb is None else int(msb), None if lsb is None else int(lsb))
            return
        if re.match(rf"^reg\s+{NAME}\s*=", head):
            return
        if head.startswith("wire") or head.startswith("initial") or head.startswith("endmodule"):
            return
        match = re.match(rf"^assign\s+({NAME})\s*=\s*(.*);\s*$", head, re.S)
        if match:
            self.assigns[clean(match.group(1))] = " ".join(match.group(2).split())
            return
        if head.startswith("assign"):
            return
        if head.startswith("always"):
            self.read_always(head)
            return
        match = re.match(rf"^([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\);\s*$", head, re.S)
        if match:
            cell, name, body = match.groups()
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
                pins[pin] = " ".join(connection.split())
            self.instances[clean(name)] = (cell, pins)
            return
        raise RtlError(f"unparsed item in {self.path}: {head[:80]}")

    def read_always(self, text):
        match = re.match(rf"^always\s+@\(\s*posedge\s+({NAME})\s*(?:,\s*negedge\s+({NAME})\s*)?\)(.*)$", text, re.S)
        if not match:
            if re.match(r"^always\s+@\*", text):
                for name in re.findall(rf"({NAME})\s*(?:\[[^\]]*\])?\s*=(?!=)", text[9:]):
                    self.combinational.add(clean(name))
                return
            raise RtlError(f"unparsed always block in {self.path}: {text[:80]}")
        clock, reset, body = match.groups()
        clock = clean(clock)
        reset = clean(reset) if reset else None
        in_reset = reset is not None
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            words = statement
            while True:
                stripped = re.sub(r"^(?:if\s*\(\s*!\s*" + NAME + r"\s*\)|begin|end)\s*", "", words)
                if stripped.startswith("else"):
                    in_reset = False
                    stripped = stripped[4:].lstrip()
                if stripped == words:
                    break
                words = stripped
            if not words:
                continue
            match = re.match(rf"^({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?\s*<=\s*(.*)$", words)
            if not match:
                raise RtlError(f"unparsed statement in {self.path}: {words[:80]}")
            name, high, low, value = match.groups()
            name = clean(name)
            if name not in self.registers:
                raise RtlError(f"{self.path}: {name} is assigned but not declared")
            register = self.registers[name]
            bits = self.select_bits(register, high, low)
            if register.clock is None:
                register.clock = clock
                register.reset = reset
            elif (register.clock, register.reset) != (clock, reset):
                raise RtlError(f"{self.path}: {name} is assigned in two processes")
            if in_reset:
                for bit, level in zip(bits, self.constant_bits(value, len(bits))):
                    register.reset_value[bit] = level
            else:
                for bit, source in zip(bits, self.source_bits(value, len(bits))):
                    register.source[bit] = source

    def select_bits(self, register, high, low):
        bits = register.bits()
        if high is None:
            return bits
        high = int(high)
        low = high if low is None else int(low)
        base = min(register.msb, register.lsb)
        return bits[low - base:high - base + 1]

    def constant_bits(self, text, width):
        match = CONSTANT.match(text.strip())
        if not match:
            raise RtlError(f"{self.path}: reset value {text} is not a constant")
        size, radix, digits = match.groups()
        value = int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[radix])
        return [(value >> index) & 1 for index in range(width)]

    def width_of(self, name):
        if name in self.registers:
            return self.registers[name].width()
        if name in self.ports:
            kind, msb, lsb = self.ports[name]
            return 1 if msb is None else abs(msb - lsb) + 1
        return None

    def bit_name(self, name, index):
        if name in self.registers:
            register = self.registers[name]
            return name if register.msb is None else f"{name}[{index}]"
        kind, msb, lsb = self.ports[name]
        return name if msb is None else f"{name}[{index}]"

    def source_bits(self, text, width):
        """Where each bit of a plain copy comes from, lowest bit first; None elsewhere."""
        text = text.strip()
        items = [text]
        if text.startswith("{") and text.endswith("}"):
            items = [item.strip() for item in text[1:-1].split(",")]
        sources = []
        for item in reversed(items):
            match = re.match(rf"^({NAME})\s*(?:\[(\d+)\])?$", item)
            if not match:
                return [None] * width
            name, index = clean(match.group(1)), match.group(2)
            item_width = self.width_of(name)
            if item_width is None:
                return [None] * width
            kind = "register" if name in self.registers else "input"
            if kind == "input" and self.ports[name][0] != "input":
                return [None] * width
            if index is not None:
                sources.append((kind, self.bit_name(name, int(index))))
            else:
                if name in self.registers:
                    bits = self.registers[name].bits()
                else:
                    _, msb, lsb = self.ports[name]
                    bits = [name] if msb is None else [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
                sources.extend((kind, bit) for bit in bits)
        if len(sources) != width:
            return [None] * width
        return sources

    def clock_port(self, net):
        """The input port behind a clock net, through clock gates."""
        seen = set()
        while net not in self.ports:
            if net in seen:
                raise RtlError(f"{self.path}: clock net {net} loops")
            seen.add(net)
            if net in self.assigns and re.match(rf"^{NAME}$", self.assigns[net]):
                net = clean(self.assigns[net])
                continue
            gates = [pins for cell, pins in self.instances.values()
                     if cell.startswith("sg13g2_slgcp") and clean(pins.get("GCLK", "")) == net]
            if len(gates) != 1:
                raise RtlError(f"{self.path}: cannot trace clock net {net}")
            net = clean(gates[0]["CLK"])
        return net

    def reset_port(self, net, test_mode):
        """The input port that reaches a reset net with test_mode held at the given level."""
        seen = set()
        while net not in self.ports:
            if net in seen or net not in self.assigns:
                raise RtlError(f"{self.path}: cannot trace reset net {net}")
            seen.add(net)
            value = self.assigns[net]
            match = re.match(rf"^test_mode\s*\?\s*({NAME})\s*:\s*(.+)$", value)
            if match:
                if not test_mode:
                    return None
                net = clean(match.group(1))
            elif re.match(rf"^{NAME}$", value):
                net = clean(value)
            else:
                raise RtlError(f"{self.path}: reset net {net} is {value}")
        return net

    def output_sources(self):
        """Output ports that a register drives directly, bit by bit."""
        sources = {}
        for port, (kind, msb, lsb) in self.ports.items():
            if kind != "output" or port not in self.assigns:
                continue
            value = self.assigns[port]
            if not re.match(rf"^{NAME}$", value) or clean(value) not in self.registers:
                continue
            register = self.registers[clean(value)]
            bits = [port] if msb is None else [f"{port}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
            if len(bits) != register.width():
                continue
            for port_bit, register_bit in zip(bits, register.bits()):
                sources[port_bit] = register_bit
        return sources


class RegisterBit:
    def __init__(self, path, clock, reset, reset_value, source):
        self.path = path
        self.clock = clock
        self.reset = reset
        self.reset_value = reset_value
        self.source = source

    @property
    def inverted(self):
        # every flop clears to 0, so a bit that resets to 1 is held inverted
        return self.reset_value == 1


def connection_bit(view, connection, width, index):
    """The net of one bit of an instance connection, or None."""
    connection = connection.strip()
    if connection.startswith("{") and connection.endswith("}"):
        items = [item.strip() for item in connection[1:-1].split(",")]
        if len(items) != width:
            return None
        connection = items[width - 1 - index]
    match = re.match(rf"^({NAME})\s*(?:\[(\d+)\])?$", connection)
    if not match:
        return None
    name = clean(match.group(1))
    if match.group(2) is not None:
        return (name, int(match.group(2))) if width == 1 else None
    name_width = view.width_of(name)
    if width == 1 and name_width in (1, None):
        return (name, None)
    if name_width != width:
        return None
    return (name, index)


def register_bits(top, partition=None, partition_module="gsd_partition"):
    """Every register bit of the RTL, keyed by its hierarchical path.

    reset is the top port that clears the bit in test mode, or None, and
    source is the register bit or input of a plain copy. For the top, the
    partition's registers appear under each instance."""
    bits = {}

    def add(view, prefix, clock_map, reset_map, input_map):
        for register in view.registers.values():
            if register.clock is None and register.name in view.combinational:
                continue
            if register.clock is None:
                raise RtlError(f"{view.path}: {register.name} is never assigned")
            clock = clock_map(view.clock_port(register.clock))
            reset = None
            if register.reset is not None:
                reset = reset_map(view.reset_port(register.reset, test_mode=True))
            for bit in register.bits():
                level = register.reset_value.get(bit) if register.reset is not None else None
                if register.reset is not None and level is None:
                    raise RtlError(f"{view.path}: {bit} has no reset value")
                source = register.source.get(bit)
                if source is not None:
                    kind, name = source
                    source = (kind, prefix + (name,)) if kind == "register" else input_map(name)
                bits[prefix + (bit,)] = RegisterBit(prefix + (bit,), clock, reset, level, source)

    def same(name):
        return name

    add(top, (), same, same, lambda name: ("input", name))
    if partition is None:
        return bits
    for instance, (cell, pins) in top.instances.items():
        if cell != partition_module:
            continue

        def port_net(port, pins=pins, instance=instance):
            if port not in pins:
                raise RtlError(f"{top.path}: {instance}.{port} is not connected")
            net = connection_bit(top, pins[port], 1, 0)
            if net is None:
                raise RtlError(f"{top.path}: {instance}.{port} is {pins[port]}")
            return net[0] if net[1] is None else f"{net[0]}[{net[1]}]"

        def input_map(port_bit, pins=pins):
            match = re.match(r"^(\w+)(?:\[(\d+)\])?$", port_bit)
            base, index = match.group(1), int(match.group(2) or 0)
            if base not in pins:
                return None
            net = connection_bit(top, pins[base], partition.width_of(base), index)
            if net is None:
                return None
            name, bit = net
            if name in top.assigns and bit is None:
                value = top.assigns[name]
                if re.match(rf"^{NAME}$", value):
                    name = clean(value)
            full = name if bit is None else top.bit_name(name, bit) if name in top.registers or name in top.ports else None
            if full is None:
                return None
            if name in top.registers:
                return ("register", (full,))
            if name in top.ports and top.ports[name][0] == "input":
                return ("input", full)
            return None

        add(partition, (instance,),
            lambda port, port_net=port_net: top.clock_port(port_net(port)),
            lambda port, port_net=port_net: top.reset_port(port_net(port), test_mode=True),
            input_map)
    return bits


def elaborate(level, folder):
    """Register bits of the RTL of a level, elaborated by the ELABORATE command."""
    import subprocess
    command = os.environ.get("ELABORATE", "")
    if not command:
        raise RtlError("ELABORATE is not set")
    views = {}
    jobs = [("gsd_partition", None)]
    if level == "gsd_top":
        jobs.append(("gsd_top", "gsd_partition"))
    for top, black_box in jobs:
        path = os.path.join(folder, f"{top}.sv")
        log = os.path.join(folder, f"{top}.log")
        os.makedirs(folder, exist_ok=True)
        with open(log, "w") as handle:
            status = subprocess.run(command.split() + [top, path] + ([black_box] if black_box else []),
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(path):
            raise RtlError(f"elaborating {top} failed, see {log}")
        views[top] = Elaborated(path)
    if level == "gsd_top":
        return register_bits(views["gsd_top"], views["gsd_partition"]), views
    return register_bits(views["gsd_partition"]), views


def flop_bit(path):
    """The RTL bit that a netlist flop holds, by the name synthesis gave it."""
    name = path[-1]
    cut = name.rfind("$_")
    return path[:-1] + ((name[:cut] if cut > 0 else name),)


def map_flops(flops, bits):
    """Each netlist flop with its RTL bit; every flop must have one."""
    mapped = {}
    owners = {}
    for path in flops:
        key = flop_bit(path)
        if key not in bits:
            raise RtlError(f"flop {'/'.join(path)} holds no register bit of the RTL")
        if key in owners:
            raise RtlError(f"flops {'/'.join(owners[key])} and {'/'.join(path)} both hold {'/'.join(key)}")
        owners[key] = path
        mapped[path] = bits[key]
    unmapped = sorted("/".join(key) for key in bits if key not in owners)
    return mapped, owners, unmapped
