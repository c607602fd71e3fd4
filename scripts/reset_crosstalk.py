#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import heapq
import math
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
REPEATERS = re.compile(r'^sg13g2_(buf|inv|dlygate)')
INVERTING = re.compile(r'^sg13g2_inv_')
REGISTERS = re.compile(r'^sg13g2_s?dfrbp')
RESET_PINS = ('RESET_B',)
PORT_DRIVER = 'sg13g2_buf_8'
BUCKET = 20.0
SUPPLY = '(supply)'
MACRO = '(memory)'
REACH = 4.0
STEP = 2.0
# Share of a reset wire's open length that lies over the cells' own Metal1,
# or over a memory's Metal4, neither of which the routed DEF holds. It is
# taken to switch at the design's fastest transition.
HIDDEN_COVERAGE = 0.5

CORNERS = {
    'slow': {'models': 'mos_ss', 'supply': 1.08, 'temperature': 125},
    'typ': {'models': 'mos_tt', 'supply': 1.20, 'temperature': 25},
    'fast': {'models': 'mos_ff', 'supply': 1.32, 'temperature': -40},
}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


def section(text, name):
    start = re.search(r'^%s\s+\d+\s*;' % name, text, re.M)
    end = re.search(r'^END %s\b' % name, text, re.M)
    if not start or not end:
        raise CheckError('no %s section' % name)
    return text[start.end():end.start()]


def read_def(path, prefix='', offset=(0.0, 0.0)):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    ports = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);', section(text, 'PINS'), re.M | re.S):
        direction = re.search(r'\+\s*DIRECTION\s+(\S+)', match.group(2))
        ports[plain(match.group(1))] = direction.group(1) if direction else 'INPUT'
    components = {}
    for match in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)(.*?);', section(text, 'COMPONENTS'), re.M | re.S):
        placed = re.search(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', match.group(3))
        location = None
        if placed:
            location = (int(placed.group(1)) / units + offset[0], int(placed.group(2)) / units + offset[1], placed.group(3))
        components[prefix + plain(match.group(1))] = (match.group(2), location)
    nets = {}
    body = section(text, 'NETS')
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);', body, re.M | re.S):
        name = prefix + plain(match.group(1))
        rest = match.group(2)
        head = rest.split('+', 1)[0]
        pins = []
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            pins.append(('PIN' if instance == 'PIN' else prefix + plain(instance), pin))
        use = re.search(r'\+\s*USE\s+(\S+)', rest)
        segments = []
        for part in re.split(r'\+\s*ROUTED|\bNEW\b', rest)[1:]:
            words = part.split()
            if not words or 'RECT' in part or words[0] not in LAYERS:
                continue
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', part)
            if len(points) < 2:
                continue
            previous = None
            path = []
            for x, y in points:
                x = previous[0] if x == '*' else int(x) / units + offset[0]
                y = previous[1] if y == '*' else int(y) / units + offset[1]
                path.append((x, y))
                previous = (x, y)
            for (x0, y0), (x1, y1) in zip(path, path[1:]):
                if (x0, y0) != (x1, y1):
                    segments.append((words[0], x0, y0, x1, y1))
        nets[name] = {'pins': pins, 'use': use.group(1) if use else 'SIGNAL', 'segments': segments}
    if not nets:
        raise CheckError('no nets in %s' % path)
    supply = []
    special = re.compile(r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+\s*SHAPE\s+\S+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)')
    for match in special.finditer(section(text, 'SPECIALNETS')):
        layer, width = match.group(1), int(match.group(2)) / units
        if layer not in LAYERS or width <= 0:
            continue
        x0, y0 = int(match.group(3)) / units + offset[0], int(match.group(4)) / units + offset[1]
        x1 = x0 if match.group(5) == '*' else int(match.group(5)) / units + offset[0]
        y1 = y0 if match.group(6) == '*' else int(match.group(6)) / units + offset[1]
        supply.append((layer, width, x0, y0, x1, y1))
    if not supply:
        raise CheckError('no supply wires in %s' % path)
    return components, nets, ports, supply


def read_widths(lef):
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == 'LAYER':
                layer = words[1]
            elif len(words) >= 2 and words[0] == 'WIDTH' and layer in LAYERS and layer not in widths:
                widths[layer] = float(words[1])
    missing = [layer for layer in LAYERS[:6] if layer not in widths]
    if missing:
        raise CheckError('no wire width for %s in %s' % (', '.join(missing), lef))
    return widths


# sidewall, overlap, fringe and substrate values of the kit's nominal
# extraction rules, in aF per um and um2
def read_capacitance_rules(path):
    names = {'allm%d' % (index + 1): layer for index, layer in enumerate(LAYERS)}
    sidewall = {}
    overlap = {}
    fringe = {}
    substrate = collections.defaultdict(lambda: [0.0, 0.0])
    nominal = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'variants':
                nominal = words[1:] == ['()']
                continue
            if not nominal or len(words) < 4:
                continue
            first = names.get(words[1].split(',')[0])
            second = names.get(words[3].split(',')[0]) if len(words) > 5 else None
            if first is None:
                continue
            if words[0] == 'defaultsidewall':
                sidewall[first] = (float(words[3]), float(words[4]) if len(words) > 4 else 0.0)
            elif words[0] == 'defaultareacap':
                substrate[first][0] = float(words[3])
            elif words[0] == 'defaultperimeter':
                substrate[first][1] = float(words[3])
            elif words[0] == 'defaultoverlap' and second:
                overlap[(first, second)] = float(words[5])
            elif words[0] == 'defaultsideoverlap' and second:
                fringe[(first, second)] = float(words[5])
    for layer in LAYERS[:6]:
        if layer not in sidewall or layer not in substrate:
            raise CheckError('no sidewall or substrate value for %s in %s' % (layer, path))
    return (sidewall, overlap, fringe), dict(substrate)


class Geometry:
    def __init__(self, widths):
        self.widths = widths
        self.buckets = collections.defaultdict(list)
        self.shapes = []

    def rectangle(self, layer, x0, y0, x1, y1):
        half = self.widths[layer] / 2
        return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

    def add(self, net, layer, box, horizontal):
        index = len(self.shapes)
        self.shapes.append((net, layer, box, horizontal))
        for key in self.keys(layer, box, 0.0):
            self.buckets[key].append(index)

    def keys(self, layer, box, margin):
        for i in range(int(math.floor((box[0] - margin) / BUCKET)), int(math.floor((box[2] + margin) / BUCKET)) + 1):
            for j in range(int(math.floor((box[1] - margin) / BUCKET)), int(math.floor((box[3] + margin) / BUCKET)) + 1):
                yield (layer, i, j)

    def near(self, layer, box, margin):
        found = set()
        for key in self.keys(layer, box, margin):
            found.update(self.buckets.get(key, ()))
        return found


def uncovered(intervals, low, high):
    pieces = [(low, high)]
    for a, b in intervals:
        pieces = [piece for x, y in pieces for piece in ((x, min(y, a)), (max(x, b), y)) if piece[1] > piece[0]]
    return pieces


def coupling(geometry, rules, victims, segments_of, substrate):
    sidewall, overlap, fringe = rules
    result = {}
    for victim in victims:
        totals = collections.defaultdict(float)
        hidden = 0.0
        for layer, x0, y0, x1, y1 in segments_of[victim]:
            box = geometry.rectangle(layer, x0, y0, x1, y1)
            horizontal = y0 == y1
            level = LAYERS.index(layer)
            width = geometry.widths[layer]

            # same layer, side by side, the nearest wire shielding those behind it
            value, shift = sidewall[layer]
            sides = {1: [], -1: []}
            for index in geometry.near(layer, box, REACH):
                net, _, other, other_horizontal = geometry.shapes[index]
                if other_horizontal != horizontal:
                    continue
                if horizontal:
                    above = other[1] >= box[3]
                    gap = other[1] - box[3] if above else box[1] - other[3]
                    low, high = max(box[0], other[0]), min(box[2], other[2])
                else:
                    above = other[0] >= box[2]
                    gap = other[0] - box[2] if above else box[0] - other[2]
                    low, high = max(box[1], other[1]), min(box[3], other[3])
                if gap > 0 and gap <= REACH and high > low:
                    sides[1 if above else -1].append((gap, low, high, net))
            for candidates in sides.values():
                covered = []
                for gap, low, high, net in sorted(candidates):
                    run = sum(b - a for a, b in uncovered(covered, low, high))
                    covered.append((low, high))
                    if net != victim and run > 0:
                        totals[net] += run * value / (gap + shift)

            # layers above and below
            for other_level in range(max(0, level - 2), min(len(LAYERS), level + 3)):
                if other_level == level:
                    continue
                other_layer = LAYERS[other_level]
                upper, lower = (layer, other_layer) if level > other_level else (other_layer, layer)
                area_value = overlap.get((upper, lower), 0.0)
                victim_edge = fringe.get((layer, other_layer), 0.0)
                other_edge = fringe.get((other_layer, layer), 0.0)
                for index in geometry.near(other_layer, box, 0.0):
                    net, _, other, _ = geometry.shapes[index]
                    if net == victim:
                        continue
                    span_x = min(box[2], other[2]) - max(box[0], other[0])
                    span_y = min(box[3], other[3]) - max(box[1], other[1])
                    if span_x <= 0 or span_y <= 0:
                        continue
                    edges_victim = (2 * span_y if box[0] >= other[0] and box[2] <= other[2] else 0) + \
                        (2 * span_x if box[1] >= other[1] and box[3] <= other[3] else 0)
                    edges_other = (2 * span_y if other[0] >= box[0] and other[2] <= box[2] else 0) + \
                        (2 * span_x if other[1] >= box[1] and other[3] <= box[3] else 0)
                    totals[net] += span_x * span_y * area_value + edges_victim * victim_edge + edges_other * other_edge

            # length with no routed metal below, over the substrate, the
            # cells' own Metal1 or a memory, none of which the DEF holds
            length = abs(x1 - x0) + abs(y1 - y0)
            steps = max(1, int(length / STEP))
            open_length = 0.0
            memory_length = 0.0
            for step in range(steps):
                share = (step + 0.5) / steps
                x, y = x0 + share * (x1 - x0), y0 + share * (y1 - y0)
                point = (x, y, x, y)
                covered = False
                for lower_layer in LAYERS[:level]:
                    for index in geometry.near(lower_layer, point, 0.0):
                        other = geometry.shapes[index][2]
                        if other[0] <= x <= other[2] and other[1] <= y <= other[3]:
                            covered = True
                            break
                    if covered:
                        break
                if covered:
                    continue
                over_memory = any(geometry.shapes[index][2][0] <= x <= geometry.shapes[index][2][2] and
                                  geometry.shapes[index][2][1] <= y <= geometry.shapes[index][2][3]
                                  for index in geometry.near('macro', point, 0.0))
                if over_memory:
                    memory_length += length / steps
                else:
                    open_length += length / steps
            area_value, perimeter_value = substrate[layer]
            ground = open_length * (width * area_value + 2 * perimeter_value)
            if layer in ('Metal2', 'Metal3'):
                cells = open_length * (width * overlap.get((layer, 'Metal1'), 0.0) + 2 * fringe.get((layer, 'Metal1'), 0.0))
                hidden += HIDDEN_COVERAGE * cells
                ground *= 1 - HIDDEN_COVERAGE
            elif layer == 'Metal1':
                hidden += HIDDEN_COVERAGE * length * 2 * sidewall['Metal1'][0] / (0.18 + sidewall['Metal1'][1])
            if memory_length > 0 and level > LAYERS.index('Metal4'):
                memory = memory_length * (width * overlap.get((layer, 'Metal4'), 0.0) + 2 * fringe.get((layer, 'Metal4'), 0.0))
                hidden += HIDDEN_COVERAGE * memory
                ground += (1 - HIDDEN_COVERAGE) * memory
            totals[SUPPLY] += ground
        result[victim] = (dict(totals), hidden)
    return result


def read_spef_nets(path, wanted):
    nets = {}
    names = {}
    scale = 1.0
    resistance_scale = 1.0
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'^\*C_UNIT\s+(\S+)\s+(\S+)', text, re.M)
    factors = {'FF': 1e-3, 'PF': 1.0, 'NF': 1e3}
    if not unit or unit.group(2).upper() not in factors:
        raise CheckError('no capacitance unit in %s' % path)
    scale = float(unit.group(1)) * factors[unit.group(2).upper()]
    unit = re.search(r'^\*R_UNIT\s+(\S+)\s+(\S+)', text, re.M)
    resistance_scale = float(unit.group(1)) * {'OHM': 1.0, 'KOHM': 1e3}[unit.group(2).upper()]
    name_map = re.search(r'^\*NAME_MAP\s*$(.*?)^\*(?:PORTS|D_NET)', text, re.M | re.S)
    if name_map:
        for line in name_map.group(1).splitlines():
            words = line.split()
            if len(words) == 2:
                names[words[0]] = plain(words[1])

    def resolve(token):
        head, _, tail = token.partition(':')
        return names.get(head, plain(head)) + (':' + tail if tail else '')

    for match in re.finditer(r'^\*D_NET\s+(\S+)\s+(\S+)(.*?)^\*END', text, re.M | re.S):
        name = resolve(match.group(1))
        if name not in wanted:
            continue
        body = match.group(3)
        driver = None
        loads = []
        conn = re.search(r'^\*CONN\s*$(.*?)^\*(?:CAP|RES|END)', body, re.M | re.S)
        for line in (conn.group(1) if conn else '').splitlines():
            words = line.split()
            if len(words) >= 3 and words[0] in ('*I', '*P'):
                node = resolve(words[1])
                if words[2] == 'O' or (words[0] == '*P' and words[2] == 'I'):
                    driver = node
                else:
                    loads.append(node)
        graph = collections.defaultdict(list)
        res = re.search(r'^\*RES\s*$(.*?)(?=^\*|\Z)', body, re.M | re.S)
        for line in (res.group(1) if res else '').splitlines():
            words = line.split()
            if len(words) == 4:
                a, b, value = resolve(words[1]), resolve(words[2]), float(words[3]) * resistance_scale
                graph[a].append((b, value))
                graph[b].append((a, value))
        far = 0.0
        if driver is not None and graph:
            distance = {driver: 0.0}
            pending = [(0.0, driver)]
            while pending:
                length, node = heapq.heappop(pending)
                if length > distance.get(node, math.inf):
                    continue
                for other, value in graph[node]:
                    if length + value < distance.get(other, math.inf):
                        distance[other] = length + value
                        heapq.heappush(pending, (length + value, other))
            for load in loads:
                if load not in distance:
                    raise CheckError('load %s of %s is not connected in %s' % (load, name, path))
                far = max(far, distance[load])
        nets[name] = {'capacitance': float(match.group(2)) * scale, 'resistance': far}
    return nets


def read_net_loads(path):
    loads = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                raise CheckError('unparsed line in %s: %s' % (path, line.strip()))
            slew = None if words[1] == '-' else float(words[1])
            if slew is not None and not (math.isfinite(slew) and slew > 0):
                slew = None
            loads[plain(words[0])] = (slew, float(words[2]))
    if not loads:
        raise CheckError('no nets in %s' % path)
    return loads


OUTPUTS = {'Y', 'X', 'Q', 'Q_N', 'L_HI', 'L_LO'}


class Design:
    def __init__(self, top_def, partition_def, widths, macro_sizes):
        self.components, self.nets, self.ports, supply = read_def(top_def)
        partitions = {name: value for name, value in self.components.items() if value[0] == 'gsd_partition'}
        if not partitions:
            raise CheckError('no gsd_partition instance in %s' % top_def)
        self.port_nets = {}
        for name, (_, location) in sorted(partitions.items()):
            if location is None or location[2] != 'N':
                raise CheckError('%s is not placed in orientation N' % name)
            components, nets, _, inner_supply = read_def(partition_def, name + '/', location[:2])
            supply += inner_supply
            self.components.update(components)
            self.nets.update(nets)
            for net, data in nets.items():
                for instance, pin in data['pins']:
                    if instance == 'PIN':
                        self.port_nets[(name, pin)] = net
        self.partitions = set(partitions)

        # electrical nets across the partition pins
        self.members = {}
        self.electrical = {}
        for net, data in self.nets.items():
            if net.split('/')[0] in self.partitions and '/' in net:
                continue
            group = [net]
            for instance, pin in data['pins']:
                if instance in self.partitions:
                    inner = self.port_nets.get((instance, pin))
                    if inner is None:
                        raise CheckError('no net at pin %s/%s' % (instance, pin))
                    group.append(inner)
            for member in group:
                self.electrical[member] = net
            self.members[net] = group
        for net in self.nets:
            if net not in self.electrical:
                self.electrical[net] = net
                self.members[net] = [net]

        self.geometry = Geometry(widths)
        for name, (master, location) in self.components.items():
            if master in macro_sizes and location is not None:
                width, height = macro_sizes[master]
                self.geometry.add(MACRO, 'macro', (location[0], location[1], location[0] + width, location[1] + height), True)
        for net, data in self.nets.items():
            if data['use'] in ('POWER', 'GROUND'):
                continue
            for layer, x0, y0, x1, y1 in data['segments']:
                self.geometry.add(self.electrical[net], layer, self.geometry.rectangle(layer, x0, y0, x1, y1), y0 == y1)
        for layer, width, x0, y0, x1, y1 in supply:
            half = width / 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            self.geometry.add(SUPPLY, layer, box, y0 == y1)

    def pins(self, electrical):
        found = []
        for member in self.members[electrical]:
            for instance, pin in self.nets[member]['pins']:
                if instance == 'PIN' or instance in self.partitions:
                    if instance == 'PIN' and '/' not in member:
                        found.append(('PIN', pin, self.ports.get(pin)))
                    continue
                found.append((instance, pin, self.components[instance][0]))
        return found

    def driver(self, electrical):
        drivers = []
        for instance, pin, master in self.pins(electrical):
            if instance == 'PIN':
                if master == 'INPUT':
                    drivers.append(('PIN', pin, PORT_DRIVER))
            elif pin in OUTPUTS:
                drivers.append((instance, pin, master))
        if len(drivers) != 1:
            raise CheckError('net %s has %d drivers' % (electrical, len(drivers)))
        return drivers[0]

    def input_net(self, instance, pin):
        for net in self.nets_of_instance(instance):
            for other_instance, other_pin in self.nets[net]['pins']:
                if other_instance == instance and other_pin == pin:
                    return self.electrical[net]
        raise CheckError('pin %s/%s is not connected' % (instance, pin))

    def nets_of_instance(self, instance):
        if not hasattr(self, '_by_instance'):
            self._by_instance = collections.defaultdict(list)
            for net, data in self.nets.items():
                for other, _ in data['pins']:
                    self._by_instance[other].append(net)
        return self._by_instance[instance]

    def segments(self, electrical):
        return [segment for member in self.members[electrical] for segment in self.nets[member]['segments']]


# a spare tie net: one spare tie cell drives it and it reaches spares alone
def spare_tie(design, net):
    found = [spares.parse(instance, master) if instance != 'PIN' else None
             for instance, pin, master in design.pins(net)]
    return all(found) and sum(1 for kind in found if kind[1] == spares.TIE) == 1


# Nets ahead of the reset pins and the level each one holds while the
# resets are released. An unused spare flop's reset pin is tied low, which
# holds it cleared whatever its neighbours do, so its net is left out.
def reset_cone(design):
    held = {}
    upstream = {}
    pending = []
    design.spare_flops = set()
    for instance, (master, _) in design.components.items():
        if REGISTERS.match(master):
            for net in design.nets_of_instance(instance):
                for other, pin in design.nets[net]['pins']:
                    if other != instance or pin not in RESET_PINS:
                        continue
                    if spares.parse(instance, master) and spare_tie(design, design.electrical[net]):
                        design.spare_flops.add(instance)
                    else:
                        pending.append((design.electrical[net], 1))
    while pending:
        net, level = pending.pop()
        if net in held:
            if held[net] != level:
                raise CheckError('net %s must hold both levels' % net)
            continue
        held[net] = level
        instance, pin, master = design.driver(net)
        upstream[net] = None
        if instance == 'PIN' or not (REPEATERS.match(master) or master.startswith('sg13g2_mux2')):
            continue
        source_pin = 'A'
        if master.startswith('sg13g2_mux2'):
            source_pin = 'A0'
            select_held(design, design.input_net(instance, 'S'))
        source = design.input_net(instance, source_pin)
        upstream[net] = (instance, master, source_pin, source)
        pending.append((source, 1 - level if INVERTING.match(master) else level))
    return held, upstream


# a reset mux passes A0 only while its select traces back to test_mode
# through an even number of inverters, since test_mode is low in operation
def select_held(design, net):
    inversions = 0
    while True:
        instance, pin, master = design.driver(net)
        if instance == 'PIN':
            if pin != 'test_mode' or inversions % 2:
                raise CheckError('reset mux select %s does not follow test_mode' % net)
            return
        if not REPEATERS.match(master):
            raise CheckError('reset mux select %s is driven by %s' % (net, master))
        inversions += 1 if INVERTING.match(master) else 0
        net = design.input_net(instance, 'A')


def subcircuit_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.lower().startswith('.subckt'):
                words = line.split()
                pins[words[1]] = words[2:]
    return pins


def driver_lines(master, instance_pin, level, supply, pins):
    if master not in pins:
        raise CheckError('no transistor netlist of %s' % master)
    high, low = 'vdd', '0'
    ties = {'VDD': 'vdd', 'VSS': '0'}
    events = []
    if master.startswith('sg13g2_inv'):
        ties['A'] = low if level else high
    elif master.startswith('sg13g2_buf') or master.startswith('sg13g2_dlygate'):
        ties['A'] = high if level else low
    elif master.startswith('sg13g2_mux2'):
        ties.update({'A0': high if level else low, 'A1': high if level else low, 'S': low})
    elif master.startswith('sg13g2_tie'):
        pass
    elif REGISTERS.match(master):
        # the register loads its level on a clock edge before the aggressors switch
        ties.update({'D': high if level else low, 'SCD': high if level else low, 'SCE': low, 'RESET_B': high, 'CLK': 'clock'})
        events.append('Vclock clock 0 PWL(0 0 0.5n 0 0.55n %g 1n %g 1.05n 0)' % (supply, supply))
    else:
        raise CheckError('no driver model for %s' % master)
    nodes = []
    for pin in pins[master]:
        if pin == instance_pin:
            nodes.append('out')
        elif pin in ties:
            nodes.append(ties[pin])
        elif pin in OUTPUTS:
            nodes.append('open_' + pin)
        else:
            raise CheckError('no level for pin %s of %s' % (pin, master))
    return ['Xdriver %s %s' % (' '.join(nodes), master)] + events


def simulate(job):
    deck, path, supply, level = job
    folder = os.path.dirname(path)
    with open(path, 'w') as handle:
        handle.write(deck)
    log = path[:-3] + '.log'
    result = subprocess.run(['ngspice', '-b', os.path.basename(path)], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    with open(log, 'w') as handle:
        handle.write(result.stdout)
    values = {}
    for name in ('before', 'lowest', 'highest'):
        match = re.search(r'^\s*%s\s*=\s*(\S+)' % name, result.stdout, re.M)
        if not match:
            raise CheckError('no %s in %s' % (name, log))
        values[name] = float(match.group(1))
    if result.returncode != 0:
        raise CheckError('simulator exit %d, see %s' % (result.returncode, log))
    rail = supply if level else 0.0
    if abs(values['before'] - rail) > 0.05 * supply:
        raise CheckError('driver does not hold the net at %g V before the aggressors switch (%g V), see %s' % (rail, values['before'], log))
    if level:
        return values['before'] - values['lowest']
    return values['highest'] - values['before']


# Scan data inputs are not selected while scan_en is low. The memories'
# pins have no transistor view here and take the smallest margin of the
# characterized cells.
def receiving(instance, pin, master):
    if instance == 'PIN' or pin in OUTPUTS or master.startswith('sg13g2_antenna'):
        return False
    if REGISTERS.match(master) and pin == 'SCD':
        return False
    return True


def deviation(curve, value):
    if value <= curve[0][0]:
        return curve[0][1] if curve[0][0] == 0 else curve[0][1] * value / curve[0][0]
    for (x0, y0), (x1, y1) in zip(curve, curve[1:]):
        if x0 <= value <= x1:
            return y0 + (y1 - y0) * (value - x0) / (x1 - x0) if x1 > x0 else y1
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top-def', required=True)
    parser.add_argument('--partition-def', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--rules', required=True)
    parser.add_argument('--macro-lef', action='append', default=[])
    parser.add_argument('--cells', required=True)
    parser.add_argument('--models', required=True)
    parser.add_argument('--spiceinit', required=True)
    parser.add_argument('--margins', required=True)
    parser.add_argument('--corner', action='append', required=True,
                        help='NAME:TOP_SPEF:PARTITION_SPEF:NET_LOADS')
    parser.add_argument('--run-dir', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--listed', action='append', default=[], help='LEVEL:REPORT, a noise estimate whose nets are named in the summary')
    parser.add_argument('--coupling-scale', type=float, default=1.0)
    parser.add_argument('--jobs', type=int, default=4)
    options = parser.parse_args()

    for path in [options.top_def, options.partition_def, options.lef, options.rules, options.cells,
                 options.models, options.spiceinit, options.margins]:
        if not os.path.isfile(path):
            raise CheckError('cannot read %s' % path)
    with open(options.margins) as handle:
        margins = json.load(handle)

    widths = read_widths(options.lef)
    rules, substrate = read_capacitance_rules(options.rules)
    macro_sizes = {}
    for path in options.macro_lef:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1', text, re.M | re.S):
            size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)', match.group(2))
            if size:
                macro_sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if options.macro_lef and not macro_sizes:
        raise CheckError('no macro size in %s' % ', '.join(options.macro_lef))
    design = Design(options.top_def, options.partition_def, widths, macro_sizes)
    held, upstream = reset_cone(design)
    victims = sorted(held)
    segments = {net: design.segments(net) for net in victims}
    couplings = coupling(design.geometry, rules, victims, segments, substrate)
    pins = subcircuit_pins(options.cells)

    # every receiving pin needs its margin
    needed = set()
    for net in victims:
        for instance, pin, master in design.pins(net):
            if receiving(instance, pin, master) and not master.startswith('RM_'):
                needed.add('%s/%s/%d' % (master, pin, held[net]))
    for corner in margins:
        missing = sorted(key for key in needed if key not in margins[corner].get('receivers', {}))
        if missing:
            raise CheckError('no %s margins of %s' % (corner, ', '.join(missing)))

    os.makedirs(options.run_dir, exist_ok=True)
    shutil.copy(options.spiceinit, os.path.join(options.run_dir, '.spiceinit'))
    os.environ['PDK'] = 'ihp-sg13g2'

    rows = []
    failures = 0
    for item in options.corner:
        fields = item.split(':')
        if len(fields) != 4 or fields[0] not in CORNERS:
            raise CheckError('bad corner option %s' % item)
        corner, top_spef, partition_spef, net_loads = fields
        setting = CORNERS[corner]
        supply = setting['supply']
        if corner not in margins:
            raise CheckError('no receiver margins for the %s corner' % corner)
        if 'receivers' not in margins[corner]:
            raise CheckError('no receivers in the %s margins' % corner)
        table = margins[corner]['receivers']
        loads = read_net_loads(net_loads)
        fastest = min(value[0] for value in loads.values() if value[0] is not None)

        # parasitics of every member net
        top_wanted = {member for net in victims for member in design.members[net] if '/' not in member}
        part_wanted = {member.split('/', 1)[1] for net in victims for member in design.members[net] if '/' in member}
        top_parasitics = read_spef_nets(top_spef, top_wanted)
        part_parasitics = read_spef_nets(partition_spef, part_wanted)

        jobs = {}
        details = {}
        for net in victims:
            capacitance = 0.0
            resistance = 0.0
            pin_capacitance = 0.0
            for member in design.members[net]:
                source = part_parasitics if '/' in member else top_parasitics
                key = member.split('/', 1)[1] if '/' in member else member
                if key not in source:
                    raise CheckError('no parasitics of %s in the %s corner' % (member, corner))
                capacitance += source[key]['capacitance']
                resistance += source[key]['resistance']
                if member not in loads:
                    raise CheckError('no load figures of %s in %s' % (member, net_loads))
                pin_capacitance += loads[member][1]

            # the layout's wires give the share of the net's capacitance that
            # switching neighbours hold, sign-off's extraction the total
            aggressors, hidden = couplings[net]
            quiet = aggressors.get(SUPPLY, 0.0)
            switching = {other: value for other, value in aggressors.items() if other != SUPPLY}
            switching_total = sum(switching.values()) + hidden
            share = switching_total / (switching_total + quiet) if switching_total > 0 else 0.0
            share = min(1.0, share * options.coupling_scale)
            coupled = share * capacitance
            bins = collections.defaultdict(float)
            for other, value in switching.items():
                slew = loads.get(other, (None, 0))[0]
                if slew is None:
                    slew = fastest
                bins[max(0.005, math.floor(slew / 0.01) * 0.01)] += coupled * value / switching_total
            if hidden > 0:
                bins[max(0.005, math.floor(fastest / 0.01) * 0.01)] += coupled * hidden / switching_total
            ground = capacitance - coupled + pin_capacitance

            instance, pin, master = design.driver(net)
            level = held[net]
            start, end = (supply, 0.0) if level else (0.0, supply)
            lines = ['* reset crosstalk %s %s' % (net, corner),
                     '.lib %s %s' % (options.models, setting['models']),
                     '.include %s' % options.cells,
                     '.temp %g' % setting['temperature'],
                     'Vsupply vdd 0 %g' % supply]
            lines += driver_lines(master, 'X' if instance == 'PIN' else pin, level, supply, pins)
            lines += ['Rwire out far %g' % max(resistance, 0.01),
                      'Cground far 0 %gp' % max(ground, 1e-6)]
            for index, (slew, value) in enumerate(sorted(bins.items())):
                lines += ['Vaggressor%d a%d 0 PWL(0 %g 2n %g %gn %g)' % (index, index, start, start, 2 + slew, end),
                          'Ccouple%d far a%d %gp' % (index, index, value)]
            lines += ['.tran 2p 5n',
                      '.meas tran before FIND v(far) AT=1.9n',
                      '.meas tran lowest MIN v(far) FROM=1.9n TO=5n',
                      '.meas tran highest MAX v(far) FROM=1.9n TO=5n',
                      '.end', '']
            name = re.sub(r'[^A-Za-z0-9_.]', '_', net)
            path = os.path.join(options.run_dir, '%s_%s.sp' % (corner, name))
            jobs[net] = ('\n'.join(lines), path, supply, level)
            details[net] = (capacitance, coupled, resistance, master)

        own = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            futures = {pool.submit(simulate, job): net for net, job in jobs.items()}
            for future in concurrent.futures.as_completed(futures):
                own[futures[future]] = future.result()

        # the excursion of each net with what its driver passes on
        total = {}

        def excursion(net):
            if net in total:
                return total[net]
            passed = 0.0
            if upstream[net] is not None:
                instance, master, source_pin, source = upstream[net]
                incoming = excursion(source)
                key = '%s/%s/%d' % (master, source_pin, held[source])
                if key not in table:
                    raise CheckError('no margin of %s in the %s corner' % (key, corner))
                passed = deviation(table[key]['curve'], incoming)
                if passed is None or incoming >= table[key]['margin']:
                    passed = supply
            total[net] = own[net] + passed
            return total[net]

        for net in victims:
            value = excursion(net)
            worst = None
            for instance, pin, master in design.pins(net):
                if not receiving(instance, pin, master):
                    continue
                key = '%s/%s/%d' % (master, pin, held[net])
                if master.startswith('RM_'):
                    key = '%s/%s/%d' % (master, pin, held[net])
                    limit = min(min(entry['margin'], entry.get('unity', entry['margin'])) for entry in table.values())
                elif key not in table:
                    raise CheckError('no margin of %s in the %s corner' % (key, corner))
                else:
                    limit = min(table[key]['margin'], table[key].get('unity', table[key]['margin']))
                ratio = value / limit
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key, limit)
            if worst is None:
                raise CheckError('net %s has no receiver' % net)
            capacitance, coupled, resistance, master = details[net]
            rows.append((corner, net, held[net], master, capacitance, coupled, resistance, own[net], value, worst))
            if worst[0] >= 1.0:
                failures += 1

    # report
    listed = set()
    for item in options.listed:
        level, _, path = item.partition(':')
        with open(path) as handle:
            for line in handle:
                words = line.rstrip('\n').split('\t')
                if len(words) < 2 or words[0] == 'net' or words[0].startswith('('):
                    continue
                if level == 'gsd_top':
                    listed.add(words[0])
                else:
                    listed.update('%s/%s' % (partition, words[0]) for partition in design.partitions)
    with open(options.report, 'w') as handle:
        handle.write('# generated by scripts/reset_crosstalk.py from %s and %s\n' % (options.top_def, options.partition_def))
        handle.write('# excursion: how far crosstalk moves the net from its held level, its own plus what its driver passes on, in volts\n')
        handle.write('# margin: the receiving pin\'s unity-gain point, or for a register the reset level that loses its state\n')
        handle.write('nets %d\n' % len(victims))
        handle.write('failing %d\n' % failures)
        handle.write('\t'.join(['corner', 'net', 'held', 'driver', 'total_pf', 'coupled_pf', 'path_ohm',
                                'own_v', 'excursion_v', 'receiver', 'margin_v', 'ratio']) + '\n')
        for row in sorted(rows, key=lambda row: -row[9][0]):
            corner, net, level, master, capacitance, coupled, resistance, own_value, value, worst = row
            handle.write('\t'.join([corner, net, str(level), master, '%.4f' % capacitance, '%.4f' % coupled,
                                    '%.0f' % resistance, '%.3f' % own_value, '%.3f' % value, worst[1],
                                    '%.3f' % worst[2], '%.2f' % worst[0]]) + '\n')
    for corner in sorted({row[0] for row in rows}):
        worst = max((row for row in rows if row[0] == corner), key=lambda row: row[9][0])
        print('reset_crosstalk: %s %d nets, worst %s %.3f V against %.3f V (%s), ratio %.2f' % (
            corner, sum(1 for row in rows if row[0] == corner), worst[1], worst[8], worst[9][2], worst[9][1], worst[9][0]))
    for row in rows:
        if row[1] in listed:
            print('reset_crosstalk: %s listed net %s %.3f V against %.3f V, ratio %.2f' % (row[0], row[1], row[8], row[9][2], row[9][0]))
    print('reset_crosstalk: %d unused spare flops with their reset pin on a spare tie net left out' % len(design.spare_flops))
    print('reset_crosstalk: %s, %d of %d readings at or over the margin, report %s' % (
        'FAIL' if failures else 'PASS', failures, len(rows), options.report))
    return 1 if failures else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CheckError, OSError, subprocess.SubprocessError, ValueError, KeyError) as error:
        print('reset_crosstalk: FAIL, %s' % error)
        sys.exit(1)
