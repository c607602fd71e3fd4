"""Spare cells of the layouts, all of them unused.

A cell is an unused spare when its name is spare_cNN_<cell>_<k>, its master
is sg13g2_<cell>, every input is on a spare tie net and no output drives a
load. A spare tie net is driven by a spare sg13g2_tielo and loads spares
alone. Any other cell with a spare's name is an ordinary cell."""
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


# state

class Spares:
    """Spares of one netlist. instances: name -> (master, {pin: net or
    None}); loads: net -> names of the instances that it reaches, "port"
    for an output port."""

    def __init__(self, instances, loads, separator="/"):
        self.unused = set()
        self.ties = set()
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

        for name, (cluster, cell) in self.cells.items():
            if held_of[name]:
                self.unused.add(name)
                self.clusters.add((name.rsplit(separator, 1)[0] if separator in name else "", cluster))
        self.loose = sorted(spare_names - self.unused)
        self.stray = sorted(name for name in instances if named(name, separator) and name not in self.cells)

    def flops(self):
        return sorted(name for name in self.unused if self.cells[name][1] == FLOP)

    def summary(self):
        if not self.cells and not self.stray:
            return "no spare cells"
        ties = sum(1 for name in self.unused if self.cells[name][1] == TIE)
        text = (f"{len(self.unused) - ties} spare cells and {ties} spare tie cells in {len(self.clusters)} clusters, "
                f"{len(self.flops())} of them flops")
        if self.loose or self.stray:
            text += f", {len(self.loose) + len(self.stray)} cells with a spare's name outside the spare state, " \
                    f"taken as ordinary cells"
        return text
