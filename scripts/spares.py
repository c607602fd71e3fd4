"""Spare cells of the base layouts, and the ECO's map of the spares it used.

A cell is an unused spare when its name is spare_cNN_<cell>_<k>, its master
is sg13g2_<cell>, every input is on a spare tie net and no output drives a
load. A spare tie net is driven by a spare sg13g2_tielo and loads spares
alone. Any other cell with a spare's name is an ordinary cell."""
import os
import re

NAME = re.compile(r"^spare_c(\d+)_(\w+)_(\d+)$")
TIE = "tielo"

# inputs and outputs of the cells that a cluster holds
PINS = {
    "inv_2": (("A",), ("Y",)),
    "nand2_1": (("A", "B"), ("Y",)),
    "nor2_1": (("A", "B"), ("Y",)),
    "or2_1": (("A", "B"), ("X",)),
    "and2_1": (("A", "B"), ("X",)),
    "xor2_1": (("A", "B"), ("X",)),
    "mux2_1": (("A0", "A1", "S"), ("X",)),
    "a21oi_1": (("A1", "A2", "B1"), ("Y",)),
    "o21ai_1": (("A1", "A2", "B1"), ("Y",)),
    "buf_8": (("A",), ("X",)),
    "dlygate4sd3_1": (("A",), ("X",)),
    "sdfrbpq_1": (("CLK", "D", "SCD", "SCE", "RESET_B"), ("Q",)),
    TIE: ((), ("L_LO",)),
}
FLOP = "sdfrbpq_1"
KINDS = ("register", "function")


class SpareError(Exception):
    pass


def leaf(name, separator="/"):
    return name.rsplit(separator, 1)[-1].lstrip("\\").strip()


def parse(name, master, separator="/"):
    """The cluster and cell of a spare's name, or None where the name and
    the master do not agree."""
    match = NAME.match(leaf(name, separator))
    if not match or match.group(2) not in PINS:
        return None
    if master != "sg13g2_" + match.group(2):
        return None
    return int(match.group(1)), match.group(2)


def named(name, separator="/"):
    return leaf(name, separator).startswith("spare_")


# ECO map

def read_map(path):
    """instance -> (register or function, RTL name), from the ECO stage's
    map: one line a used spare, three fields separated by tabs."""
    if not os.access(path, os.R_OK):
        raise SpareError(f"cannot read the ECO map {path}")
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in KINDS or not fields[2]:
                raise SpareError(f"{path}:{number}: unparsed line: {line[:80]}")
            instance, kind, rtl = fields
            match = NAME.match(instance)
            if not match or match.group(2) not in PINS or match.group(2) == TIE:
                raise SpareError(f"{path}:{number}: {instance} is no spare cell's name")
            if (kind == "register") != (match.group(2) == FLOP):
                raise SpareError(f"{path}:{number}: {instance} cannot be a {kind}")
            if instance in entries:
                raise SpareError(f"{path}:{number}: {instance} is listed twice")
            entries[instance] = (kind, rtl)
    return entries


def level_map(level):
    """The ECO map of a level from ECO_MAP_<level>, or None for a base layout."""
    path = os.environ.get(f"ECO_MAP_{level}", "")
    return read_map(path) if path else None


def flat_map(level, separator="/", prefixes=None):
    """The maps of a level and of the partitions under it, by full path, or
    None where neither is given. prefixes names the partition instances."""
    own = level_map(level)
    inner = level_map("gsd_partition") if level == "gsd_top" else None
    if own is None and inner is None:
        return None
    entries = dict(own or {})
    for prefix in prefixes or ():
        for instance, entry in (inner or {}).items():
            entries[prefix + separator + instance] = entry
    return entries


# state

class Spares:
    """Spares of one netlist. instances: name -> (master, {pin: net or
    None}); loads: net -> names of the instances that it reaches, "port"
    for an output port."""

    def __init__(self, instances, loads, eco=None, separator="/"):
        self.unused = set()
        self.ties = set()
        self.used = {}
        self.loose = []
        self.problems = []
        self.clusters = set()
        self.cells = {}
        spare_names = set()
        for name, (master, pins) in instances.items():
            found = parse(name, master, separator)
            if found is not None:
                self.cells[name] = found
                spare_names.add(name)

        for name, (cluster, cell) in self.cells.items():
            if cell != TIE:
                continue
            net = instances[name][1].get("L_LO")
            if net is None:
                continue
            if all(load in spare_names for load in loads.get(net, ())):
                self.ties.add(net)

        held_of = {}
        for name, (cluster, cell) in self.cells.items():
            master, pins = instances[name]
            inputs, outputs = PINS[cell]
            if cell == TIE:
                held_of[name] = pins.get("L_LO") is None or pins["L_LO"] in self.ties
            else:
                held_of[name] = all(pins.get(pin) in self.ties for pin in inputs) and \
                    not any(pins.get(pin) is not None and loads.get(pins[pin]) for pin in outputs)

        # A netlist in which the ECO connected none of the spares that its
        # map names is a base netlist, and the map does not apply to it.
        if eco is not None and not any(name in held_of and not held_of[name] for name in eco):
            eco = None
        self.applies = eco is not None

        for name, (cluster, cell) in self.cells.items():
            held = held_of[name]
            if held and eco is not None and name in eco:
                self.problems.append(f"{name} is in the ECO map but still tied as a spare")
            elif held:
                self.unused.add(name)
                self.clusters.add((name.rsplit(separator, 1)[0] if separator in name else "", cluster))

        for name in sorted(spare_names - self.unused):
            if eco is not None and name in eco:
                self.used[name] = eco[name]
            else:
                self.loose.append(name)
        for name in sorted(set(eco or ()) - spare_names):
            if name not in instances:
                self.problems.append(f"{name} of the ECO map is not in the netlist")
            else:
                self.problems.append(f"{name} of the ECO map does not carry a spare's name and master")
        # the map lists the cells that the ECO used, not their tie cells
        if eco is not None:
            self.problems += [f"{name} is connected but not in the ECO map" for name in self.loose
                              if self.cells[name][1] != TIE]
        self.stray = sorted(name for name in instances if named(name, separator) and name not in self.cells)

    def flops(self):
        return sorted(name for name in self.unused if self.cells[name][1] == FLOP)

    def registers(self):
        return {name: rtl for name, (kind, rtl) in self.used.items() if kind == "register"}

    def check(self):
        if self.problems:
            raise SpareError("; ".join(self.problems[:5]) + (f" and {len(self.problems) - 5} more"
                                                              if len(self.problems) > 5 else ""))

    def summary(self):
        if not self.cells and not self.stray:
            return "no spare cells"
        ties = sum(1 for name in self.unused if self.cells[name][1] == TIE)
        text = (f"{len(self.unused) - ties} spare cells and {ties} spare tie cells in {len(self.clusters)} clusters, "
                f"{len(self.flops())} of them flops")
        if self.used:
            text += f", {len(self.used)} spares used by the ECO ({len(self.registers())} registers)"
        if self.loose or self.stray:
            text += f", {len(self.loose) + len(self.stray)} cells with a spare's name outside the spare state, " \
                    f"taken as ordinary cells"
        return text
