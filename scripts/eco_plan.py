#!/usr/bin/env python3
"""Plans the stage-code-10 change of one level on its routed base: which
spare takes which gate, and which pins move to which nets.

Reads the placement and connections that flow/eco.tcl dumps from the base
database and the nets that scripts/eco_nets.py found, and writes the edits
as Tcl for flow/eco.tcl, the map of used spares and a short report.
"""

import argparse
import math
import re
import sys

# wire rule of each level, and the length over which a new net gets a spare
# repeater, which keeps a fifth of the rule for the router's detours
WIRE_RULE = {"gsd_partition": 1000.0, "gsd_top": 1500.0}
REPEAT_OVER = {"gsd_partition": 800.0, "gsd_top": 1200.0}

# a new run longer than this from a driver other than a repeater starts at a
# spare repeater, where one stands within the second distance of the driver
DRIVE_OVER = 400.0
BESIDE = 150.0

# a term joins the side input of a register's OR that has this much more
# setup slack than its worst input
SIDE = 0.5

# Liberty's fanout limit
FANOUT = 8

# an OR of one cell is taken before a nor2 and inverter that lie up to this
# much nearer
SINGLE = 60.0

# the spare kinds by function; the first free kind nearest the place is taken
KINDS = {
    "inv": ["sg13g2_inv_2"],
    "nand2": ["sg13g2_nand2_1"],
    "nor2": ["sg13g2_nor2_1"],
    "or2": ["sg13g2_or2_1"],
    "and2": ["sg13g2_and2_1"],
    "mux2": ["sg13g2_mux2_1"],
    "a21oi": ["sg13g2_a21oi_1"],
    "buf": ["sg13g2_buf_8"],
    "flop": ["sg13g2_sdfrbpq_1"],
}
OUTPUT = {"sg13g2_inv_2": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_or2_1": "X",
          "sg13g2_and2_1": "X", "sg13g2_mux2_1": "X", "sg13g2_a21oi_1": "Y", "sg13g2_buf_8": "X",
          "sg13g2_sdfrbpq_1": "Q"}


class Design:
    def __init__(self, path):
        self.insts = {}
        self.pins = {}
        self.by_inst = {}
        self.slack = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "I":
                    self.insts[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] == "P":
                    inst, pin, direction, net = fields[1:5]
                    self.pins[(inst, pin)] = net
                    self.by_inst.setdefault(inst, []).append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                elif fields[0] == "S":
                    self.slack[(fields[1], fields[2])] = float(fields[3]) if fields[3] not in ("INF", "inf") else 1e9
                elif fields[0] == "B":
                    self.ports[fields[2]] = fields[1]
                elif fields[0] == "E":
                    self.edges = [float(value) for value in fields[1:]]
                else:
                    sys.exit(f"eco_plan: unparsed dump line: {line.strip()}")

    def point(self, inst):
        return self.insts[inst][1:3]

    def register(self, name):
        found = [inst for inst in self.insts if re.sub(r"\$_[A-Z0-9_]+$", "", plain(inst)) == name]
        if len(found) != 1:
            sys.exit(f"eco_plan: register {name} matches {len(found)} instances")
        return found[0]


def plain(name):
    """A database name without the escapes of its brackets."""
    return re.sub(r"\\(.)", r"\1", name)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Plan:
    def __init__(self, design, level, west_only):
        self.design = design
        self.level = level
        self.edits = []
        self.touched = set()
        self.used = {}
        self.map = []
        self.new_nets = {}
        self.west_only = west_only
        self.longer_chain = None
        self.new_loads = []
        self.free = {}
        for inst, (master, x, y) in design.insts.items():
            if inst.startswith("spare_") and self.unused(inst):
                if west_only is not None and x > west_only:
                    continue
                self.free.setdefault(master, []).append(inst)

    def unused(self, inst):
        for pin, direction, net in self.design.by_inst.get(inst, []):
            if direction == "OUTPUT":
                continue
            driver = self.design.drivers.get(net)
            if driver is None or not driver[0].startswith("spare_") or "tielo" not in self.design.insts[driver[0]][0]:
                return False
        return True

    def where(self, net):
        """The place of a net's driver, or of the gate that drives a new net."""
        if net in self.new_nets:
            return self.design.point(self.new_nets[net])
        driver = self.design.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_plan: net {net} has no driver")
        return self.design.point(driver[0])

    def take(self, kind, place, required=True, within=None):
        best = None
        for master in KINDS[kind]:
            for inst in self.free.get(master, []):
                gap = math.hypot(self.design.point(inst)[0] - place[0], self.design.point(inst)[1] - place[1])
                if within is not None and gap > within:
                    continue
                if best is None or gap < best[0]:
                    best = (gap, inst, master)
        if best is None:
            if required:
                sys.exit(f"eco_plan: no free spare of kind {kind} left")
            return None
        self.free[best[2]].remove(best[1])
        return best[1]

    def connect(self, inst, pin, net):
        old = self.design.pins.get((inst, pin))
        if old is not None:
            self.touched.add(old)
        self.touched.add(net)
        self.edits.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        self.design.pins[(inst, pin)] = net
        if pin != OUTPUT.get(self.design.insts[inst][0]):
            self.new_loads.append((net, inst))

    def gate(self, name, kind, inputs, function, place=None, loads=(), required=True, within=None):
        """A spare gate with inputs {pin: net}; returns its new output net."""
        if place is None:
            place = centroid([self.where(net) for net in inputs.values()] + [self.design.point(load) for load in loads])
        inst = self.take(kind, place, required, within)
        if inst is None:
            return None
        master = self.design.insts[inst][0]
        output = f"eco_{name}"
        self.new_nets[output] = inst
        for pin, net in inputs.items():
            self.connect(inst, pin, net)
        self.connect(inst, OUTPUT[master], output)
        self.used[inst] = name
        self.map.append((inst, "function", function))
        return output

    def nearest(self, kind, place):
        best = None
        for master in KINDS[kind]:
            for inst in self.free.get(master, []):
                gap = math.hypot(self.design.point(inst)[0] - place[0], self.design.point(inst)[1] - place[1])
                if best is None or gap < best[0]:
                    best = (gap, inst)
        return best

    def or_gate(self, name, first, second, function, place):
        """first | second from the nearest of an or2, a mux2 whose select and
        A1 both take the second input, or a nor2 with an inverter."""
        options = []
        for kind, bonus in (("or2", 0.0), ("mux2", 0.0), ("nor2", SINGLE)):
            found = self.nearest(kind, place)
            if found is not None and (kind != "nor2" or self.nearest("inv", self.design.point(found[1]))):
                options.append((found[0] + bonus, kind))
        if not options:
            sys.exit(f"eco_plan: no spare left for {name}")
        kind = min(options)[1]
        if kind == "or2":
            return self.gate(name, "or2", {"A": first, "B": second}, function, place=place)
        if kind == "mux2":
            return self.gate(name, "mux2", {"A0": first, "A1": second, "S": second}, function, place=place)
        inverted = self.gate(f"{name}_n", "nor2", {"A": first, "B": second}, f"~({function})", place=place)
        return self.gate(name, "inv", {"A": inverted}, function, place=self.where(inverted))

    def repeat(self):
        """Spare repeaters on every new connection longer than the repeat
        length: each hop takes the free repeater within that length of the
        last one that lies nearest the load."""
        for net, load in list(self.new_loads):
            source = self.where(net)
            target = self.design.point(load)
            if distance(source, target) <= DRIVE_OVER:
                continue
            pin = [pin for (inst, pin), name in self.design.pins.items() if inst == load and name == net][0]
            previous = net
            index = 0

            # a long run from a small driver starts at a repeater beside it
            driver = self.new_nets.get(net) or self.design.drivers[net][0]
            beside = self.nearest("buf", source)
            if (self.design.insts[driver][0] not in KINDS["buf"] and beside is not None
                    and beside[0] <= BESIDE and distance(self.design.point(beside[1]), target) < distance(source, target)):
                inst = beside[1]
                self.free[KINDS["buf"][0]].remove(inst)
                index += 1
                output = f"{plain(net)}_repeated{index}"
                self.new_nets[output] = inst
                self.connect(inst, "A", previous)
                self.connect(inst, "X", output)
                self.used[inst] = output
                self.map.append((inst, "function", f"repeater of {plain(net)}"))
                previous = output
                source = self.design.point(inst)
            while distance(source, target) > REPEAT_OVER[self.level]:
                hops = [(distance(self.design.point(inst), target), inst)
                        for inst in self.free.get(KINDS["buf"][0], [])
                        if distance(self.design.point(inst), source) <= REPEAT_OVER[self.level]
                        and distance(self.design.point(inst), target) < distance(source, target)]
                if not hops:
                    sys.exit(f"eco_plan: no repeater within reach on the way from {net} to {load}")
                inst = min(hops)[1]
                self.free[KINDS["buf"][0]].remove(inst)
                index += 1
                output = f"{plain(net)}_repeated{index}"
                self.new_nets[output] = inst
                self.connect(inst, "A", previous)
                self.connect(inst, "X", output)
                self.used[inst] = output
                self.map.append((inst, "function", f"repeater of {plain(net)}"))
                previous = output
                source = self.design.point(inst)
            self.new_loads.remove((net, load))
            self.connect(load, pin, previous)

    def drive(self, net, function):
        """A spare repeater beside the driver of a net that runs far."""
        source = self.where(net)
        found = self.nearest("buf", source)
        if found is None:
            sys.exit(f"eco_plan: no repeater left to drive {net}")
        inst = found[1]
        self.free[KINDS["buf"][0]].remove(inst)
        output = f"{plain(net)}_driven"
        self.new_nets[output] = inst
        self.connect(inst, "A", net)
        self.connect(inst, "X", output)
        self.used[inst] = output
        self.map.append((inst, "function", f"repeater of {function}"))
        return output

    def or_into(self, inst, pin, term, function):
        """Joins a term to the input of a register by OR. Where the cell that
        drives the input is an OR whose other input has more setup slack by
        SIDE and no other load, the term joins that input instead, off the
        register's worst path."""
        net = self.design.pins[(inst, pin)]
        driver = self.design.drivers[net][0]
        target_inst, target_pin = inst, pin
        if re.fullmatch(r"sg13g2_or[23]_\d", self.design.insts[driver][0]):
            inputs = [(self.design.slack.get((driver, name), -1e9), name, source)
                      for name, direction, source in self.design.by_inst[driver] if direction != "OUTPUT"]
            worst = min(inputs)[0]
            for slack, name, source in sorted(inputs, reverse=True):
                if slack - worst >= SIDE and len(self.design.loads.get(source, [])) == 1:
                    target_inst, target_pin = driver, name
                    break
        old = self.design.pins[(target_inst, target_pin)]
        output = self.or_gate(f"{plain(target_inst)}_{target_pin}".replace(".", "_").replace("[", "_").replace("]", ""),
                              old, term, function, self.design.point(target_inst))
        self.connect(target_inst, target_pin, output)
        return output

    def fanout(self):
        """Keeps every net that the change loads at the fanout limit: the
        loads over it move to a spare repeater at their centre."""
        loads = {}
        for net, load in self.new_loads:
            loads.setdefault(net, set())
        for (inst, pin), net in self.design.pins.items():
            if net in loads and pin != OUTPUT.get(self.design.insts[inst][0]) and \
                    (net not in self.design.drivers or self.design.drivers[net] != (inst, pin)):
                loads[net].add((inst, pin))
        for net, pins in loads.items():
            if len(pins) <= FANOUT:
                continue
            source = self.where(net)
            ordered = sorted(pins, key=lambda item: distance(source, self.design.point(item[0])))
            moved = ordered[FANOUT - 1:]
            place = centroid([self.design.point(item[0]) for item in moved])
            inst = self.take("buf", place, required=False)
            output = f"{plain(net)}_split"
            if inst is not None:
                self.new_nets[output] = inst
                self.connect(inst, "A", net)
                self.connect(inst, "X", output)
                self.used[inst] = output
                self.map.append((inst, "function", f"repeater of {plain(net)}"))
            else:
                # with no repeater left, two inverters in series
                first = self.take("inv", place)
                second = self.take("inv", self.design.point(first))
                self.new_nets[f"{output}_n"] = first
                self.new_nets[output] = second
                self.connect(first, "A", net)
                self.connect(first, "Y", f"{output}_n")
                self.connect(second, "A", f"{output}_n")
                self.connect(second, "Y", output)
                for inst in (first, second):
                    self.used[inst] = output
                    self.map.append((inst, "function", f"repeater of {plain(net)} (inverter pair)"))
            for load, pin in moved:
                if (net, load) in self.new_loads:
                    self.new_loads.remove((net, load))
                self.connect(load, pin, output)


def partition(design, found, plan):
    registers = lambda name: design.pins[(design.register(name), "Q")]
    kinds = [registers(f"u_control.kind_2[{bit}]") for bit in (0, 1)]
    lanes = [[design.register(f"lane[{lane}].u_lane.count_3[{bit}]") for bit in range(7)] for lane in (0, 1)]
    dark = plan.or_gate("dark", kinds[0], kinds[1], "dark = |kind_2 (both lanes)",
                        centroid([design.point(flop) for lane in lanes for flop in lane]))
    for lane in (0, 1):
        high = registers(f"u_control.sample_2[{16 * lane + 15}]")
        low = registers(f"u_control.sample_2[{16 * lane + 14}]")
        code = plan.gate(f"lane{lane}_code_ten", "mux2", {"A0": high, "S": low},
                         f"lane[{lane}].u_lane: stage == 2'b10 (A1 stays tied low)")
        broken = plan.gate(f"lane{lane}_broken", "and2", {"A": code, "B": dark},
                           f"lane[{lane}].u_lane.broken", loads=lanes[lane])
        for bit, flop in enumerate(lanes[lane]):
            old = design.pins[(flop, "D")]
            function = f"lane[{lane}].u_lane.count_next[{bit}] = count_step[{bit}] | broken"
            inst_net = plan.or_gate(f"lane{lane}_count{bit}", old, broken, function, design.point(flop))
            plan.connect(flop, "D", inst_net)


def top(design, found, plan):
    registers = lambda name: design.pins[(design.register(name), "Q")]

    def net_of(target, polarity):
        candidates = [net for name, sign, net in found if name == target and sign == polarity]
        if not candidates:
            sys.exit(f"eco_plan: no net with {polarity}{target}")
        return candidates

    # the ERRORS register's neighbourhood
    errors = [design.register(f"u_ring_bridge.errors[{bit}]") for bit in range(7)]
    home = centroid([design.point(flop) for flop in errors])
    nearest = lambda target, polarity: min(net_of(target, polarity), key=lambda net: distance(plan.where(net), home))
    accept = nearest("accept", "+")
    hit = nearest("hit_errors", "+")
    flop = plan.take("flop", home)
    state = "eco_errors7"
    plan.new_nets[state] = flop

    # The read-back of bit 7 joins the register's worst path, into
    # response_data[7], so its last gate is taken first, next to the register.
    response = design.register("u_ring_bridge.response_data[7]")
    plan.or_into(response, "D", "eco_read7", "response_data[7] next")
    read = plan.gate("read7_n", "nand2", {"A": state, "B": hit}, "~(errors[7] & hit_errors)", place=home)
    busy = plan.or_gate("write_or_wait", registers("u_ring_bridge.copy_write"), registers("u_ring_bridge.waiting"),
                        "copy_write | waiting", centroid([plan.where(registers("u_ring_bridge.copy_write")),
                                                          plan.where(registers("u_ring_bridge.waiting"))]))
    plan.gate("read7", "nor2", {"A": read, "B": busy}, "read_value[7] term of errors[7]")

    # per stream, code 10 in sample 0 or sample 1
    streams = []
    for stream in range(4):
        bits = {bit: registers(f"u_ingress.stream{stream}[{bit}]") for bit in (14, 15, 30, 31)}
        sample0 = plan.gate(f"stream{stream}_sample0", "mux2", {"A0": bits[15], "S": bits[14]},
                            f"u_ingress.stream{stream}: code_ten of sample 0 (A1 stays tied low)")
        high = plan.gate(f"stream{stream}_sample1_high_n", "inv", {"A": bits[31]},
                         f"u_ingress.stream{stream}: ~bit 31")
        sample1 = plan.gate(f"stream{stream}_sample1", "nor2", {"A": high, "B": bits[30]},
                            f"u_ingress.stream{stream}: code_ten of sample 1")
        streams.append(plan.or_gate(f"stream{stream}_code_ten", sample0, sample1, f"code_ten of stream {stream}",
                                    centroid([plan.where(sample0), plan.where(sample1)])))


    # The streams' flags are joined in two chains along the west column, from
    # stream 0 south to stream 1 and from stream 3 north to stream 2, and the
    # chains meet beside the register. A long run starts at a spare repeater.
    streams[0] = plan.drive(streams[0], "code_ten of stream 0")
    streams[3] = plan.drive(streams[3], "code_ten of stream 3")
    north = plan.or_gate("streams01", streams[0], streams[1], "code_ten of streams 0 and 1", plan.where(streams[1]))
    south = plan.or_gate("streams23", streams[2], streams[3], "code_ten of streams 2 and 3", plan.where(streams[2]))
    north = plan.drive(north, "code_ten of streams 0 and 1")
    south = plan.drive(south, "code_ten of streams 2 and 3")
    any_code = plan.or_gate("code_ten", north, south, "|code_ten", home)
    broken = plan.gate("broken_pixel", "and2", {"A": accept, "B": any_code}, "broken_pixel = accept & |code_ten", place=home)

    # ERRORS bit 7 in a spare flip-flop
    # The clear term's nand2 is the spare nearest the register's bits; its
    # write input comes from the copy of the write strobe whose driver lies
    # nearest that spare, through an inverter between the two, so that no
    # spare drives a long wire back (a spare inverter beside the strobe's far
    # copy had driven 800 um to the nand2 and cost the bit's D pin 1.3 ns).
    found_keep = plan.nearest("nand2", home)
    if found_keep is None:
        sys.exit("eco_plan: no free spare of kind nand2 left")
    keep_at = design.point(found_keep[1])
    write_n = min(net_of("write_errors", "-"), key=lambda net: distance(plan.where(net), keep_at))
    data7 = min(net_of("copy_data7", "+"), key=lambda net: distance(plan.where(net), keep_at))
    write = plan.gate("write_errors", "inv", {"A": write_n}, "register_write & hit_errors",
                      place=centroid([plan.where(write_n), keep_at]))
    keep = plan.gate("clear7_n", "nand2", {"A": write, "B": data7}, "~clear[7]", place=home)
    next_n = plan.gate("errors7_next_n", "a21oi", {"A1": state, "A2": keep, "B1": broken},
                       "~((errors[7] & ~clear[7]) | error[7])", place=home)
    following = plan.gate("errors7_next", "inv", {"A": next_n}, "(errors[7] & ~clear[7]) | error[7]", place=home)
    # the clock leaf of the register's own bits where one has room, else the
    # nearest leaf that clocks only the core's registers
    core = ("u_ring_bridge.", "u_sequencer.", "u_ingress.")
    # The clock leaf is the one with room whose buffer stands nearest the new
    # register, among leaves that clock only the core's flip-flops, so that
    # its added wire keeps the clock's slew within the limit.
    flops = lambda net: all(design.insts[inst][0].startswith("sg13g2_sdf") for inst, pin in design.loads.get(net, []))
    clock = pick_leaf(design, plan, design.point(flop), lambda net: re.fullmatch(r"clknet_leaf_\d+_clk", net) and flops(net)
                      and all(plain(inst).startswith(core + ("u_bad_count.",)) for inst, pin in design.loads.get(net, [])),
                      "CLK", by_driver=True)
    # the reset leaf of registers with an asynchronous reset, as the RTL's
    # errors[6:0] have; registers without one take a tie on RESET_B
    reset = pick_leaf(design, plan, home, lambda net: net in design.drivers
                      and "tie" not in design.insts[design.drivers[net][0]][0] and any(
        plain(inst).startswith(core) and re.search(r"\$_DFF_P[PN][01]_$", inst) and pin == "RESET_B"
        for inst, pin in design.loads.get(net, [])), "RESET_B")
    plan.connect(flop, "D", following)
    plan.connect(flop, "CLK", clock)
    plan.connect(flop, "RESET_B", reset)
    plan.connect(flop, "Q", state)
    plan.used[flop] = "errors[7]"
    plan.map.append((flop, "register", "u_ring_bridge.errors[7]"))

    # The new register joins a clk chain in metal: it takes the hop from a
    # flop of the core's registers to the next, nearest the register, whose
    # source net has room for one more load, and a scan enable leaf with room.
    hops = []
    for (inst, pin), net in design.pins.items():
        if pin != "SCD" or not design.insts[inst][0].startswith("sg13g2_sdf") or inst.startswith("spare_"):
            continue
        source = design.drivers.get(net)
        if source is None or source[1] != "Q" or not design.insts[source[0]][0].startswith("sg13g2_sdf"):
            continue
        if not (plain(inst).startswith(core) and plain(source[0]).startswith(core)):
            continue
        if any("ring_clk" in design.pins.get((end, "CLK"), "ring_clk") for end in (inst, source[0])):
            continue
        if len(design.loads.get(net, [])) >= FANOUT:
            continue
        hops.append((distance(design.point(inst), design.point(flop)) + distance(design.point(source[0]), design.point(flop)),
                     source[0], inst, net))
    if not hops:
        sys.exit("eco_plan: no chain hop with room near the new register")
    gap, previous, following_flop, chain_net = min(hops)
    # the following flop's scan enable; the fanout rule splits it when full
    enable = design.pins[(following_flop, "SCE")]
    plan.connect(flop, "SCD", chain_net)
    plan.connect(flop, "SCE", enable)
    plan.connect(following_flop, "SCD", state)
    plan.longer_chain = chain_of(design, following_flop)
    print(f"eco_plan: errors[7] joins the chain between {plain(previous)} and {plain(following_flop)}, scan enable {plain(enable)}")


def chain_of(design, flop):
    """The index of the chain of a flop, from its scan output forward to the
    next scan input, through buffers and inverters, until a scan_out port."""
    net = design.pins[(flop, "Q")]
    for step in range(100000):
        frontier = [net]
        following = None
        for depth in range(6):
            ahead = []
            for item in frontier:
                if item in design.ports:
                    found = re.fullmatch(r"scan_out\\?\[(\d+)\\?\]", design.ports[item])
                    if found:
                        return int(found.group(1))
                for inst, pin in design.loads.get(item, []):
                    master = design.insts[inst][0]
                    if pin == "SCD" and following is None:
                        following = design.pins[(inst, "Q")]
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv)_", master):
                        output = design.pins.get((inst, "X" if "buf" in master else "Y"))
                        if output is not None:
                            ahead.append(output)
            if following is not None:
                break
            frontier = ahead
        if following is None:
            break
        net = following
    sys.exit(f"eco_plan: the chain of {plain(flop)} reaches no scan output")


def pick_leaf(design, plan, place, wanted, pin, required=True, by_driver=False):
    """The nearest net of the wanted kind with fewer than eight loads."""
    best = None
    for net, loads in design.loads.items():
        if len(loads) >= 8 or not wanted(net) or net in plan.touched:
            continue
        if not all(load_pin == pin for inst, load_pin in loads):
            continue
        ends = [] if by_driver else [design.point(inst) for inst, load_pin in loads]
        if net in design.drivers:
            ends.append(design.point(design.drivers[net][0]))
        if not ends:
            continue
        gap = max(distance(end, place) for end in ends)
        if best is None or gap < best[0]:
            best = (gap, net)
    if best is None:
        if not required:
            return None
        sys.exit(f"eco_plan: no {pin} net with room near the register")
    return best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["gsd_partition", "gsd_top"])
    parser.add_argument("--dump", required=True)
    parser.add_argument("--found", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-out", required=True)
    args = parser.parse_args()

    design = Design(args.dump)
    names = {}
    for net in list(design.drivers) + list(design.loads):
        names[plain(net)] = net
    found = []
    with open(args.found) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            target, sign, net = line.rstrip("\n").split("\t")
            if plain(net) in names:
                found.append((target, sign, names[plain(net)]))
    west = design.edges[0] if args.level == "gsd_top" else None
    plan = Plan(design, args.level, west)
    (partition if args.level == "gsd_partition" else top)(design, found, plan)
    plan.fanout()
    plan.repeat()

    # every load that the change adds lies within the repeat length of its driver
    for net, load in plan.new_loads:
        gap = distance(plan.where(net), design.point(load))
        if gap > REPEAT_OVER[args.level]:
            sys.exit(f"eco_plan: net {net} reaches {load} at {gap:.0f} um, over {REPEAT_OVER[args.level]:.0f} um")
    longest = max(distance(plan.where(net), design.point(load)) for net, load in plan.new_loads)
    print(f"eco_plan: longest new connection {longest:.0f} um")

    with open(args.edits, "w") as handle:
        handle.write("# made by scripts/eco_plan.py\n")
        handle.write("\n".join(plan.edits) + "\n")
        handle.write("set eco_touched {" + " ".join("{" + net + "}" for net in sorted(plan.touched)) + "}\n")
    # the flow's chain report, with the chain that a new register joined one
    # flop longer
    lines = open(args.chains).read().splitlines()
    with open(args.chains_out, "w") as handle:
        for line in lines:
            if line.startswith("# generated by flow/scan_stitch.tcl"):
                line = line.replace("flow/scan_stitch.tcl", "flow/scan_stitch.tcl and scripts/eco_plan.py", 1)
            fields = line.split("\t")
            if plan.longer_chain is not None and fields[0] == str(plan.longer_chain):
                fields[2] = str(int(fields[2]) + 1)
                segments = fields[5].split()
                segments[-1] = str(int(segments[-1]) + 1)
                fields[5] = " ".join(segments)
            handle.write("\t".join(fields) + "\n")
    with open(args.map, "w") as handle:
        handle.write("# spare, kind, RTL register or function; made by scripts/eco_plan.py\n")
        for inst, kind, function in plan.map:
            handle.write(f"{inst}\t{kind}\t{function}\n")
    print(f"eco_plan: {args.level}: {len(plan.map)} spares used, {len(plan.touched)} nets touched")


if __name__ == "__main__":
    main()
