import os

import pattern_sim
import rtl_registers
import scan_netlist
import scan_patterns

CONTROL_INPUTS = ("clk", "ring_clk", "scan_en", "test_mode", "scan_in")
RESETS = ("rst_n", "ring_rst_n")


class ScanModel:
    """The chains of a final netlist with the RTL bit of every flop.

    Values are the flops' own states, which is the complement of the RTL's
    for a bit that resets to 1.

    Unused spare flops are left out of the flops and listed apart."""

    def __init__(self, level, folder, files=None):
        self.level = level
        self.files = files or pattern_sim.netlists(level)
        self.design = pattern_sim.load_design(level, self.files)
        self.chains = self.design.chains()
        self.bits, self.views = rtl_registers.elaborate(level, os.path.join(folder, "rtl"))
        self.find_spares()
        self.register, self.owner, self.unmapped = rtl_registers.map_flops(self.flops, self.bits)
        chained = [path for chain in self.chains for path in chain.paths]
        loose = sorted(set(self.flops) - set(chained))
        if loose or len(chained) != len(self.flops):
            first = f", such as {scan_netlist.display_path(loose[0])}" if loose else ""
            raise scan_netlist.NetlistError(f"{level}: {len(chained)} of {len(self.flops)} "
                                            f"flops are on the chains{first}")
        self.module = self.design.modules[level]
        view = self.views[level]
        self.output_registers = {}
        for port_bit, register_bit in view.output_sources().items():
            if (register_bit,) in self.owner:
                self.output_registers[port_bit] = self.owner[(register_bit,)]

    def find_spares(self):
        """Each module's spares, and the unused spare flops by path."""
        self.spares = {name: self.design.spare_cells(name) for name in self.design.modules if name in pattern_sim.LEVELS}
        self.flops = []
        self.spare_flops = []
        for path in self.design.all_flops():
            if path[-1] in self.spares[self.design.module_of(path)].unused:
                self.spare_flops.append(path)
            else:
                self.flops.append(path)

    def spare_summary(self):
        return "; ".join(f"{name}: {found.summary()}" for name, found in sorted(self.spares.items()))

    def inputs(self):
        return [bit for bit in self.module.port_bits("input") if bit.split("[")[0] not in CONTROL_INPUTS]

    def outputs(self):
        return self.module.port_bits("output")

    def empty_set(self):
        patterns = scan_patterns.PatternSet()
        patterns.design = self.level
        patterns.period = 40
        for chain in self.chains:
            patterns.chains[chain.index] = (chain.length, chain.scan_in, chain.scan_out)
        return patterns

    def loaded(self, loads):
        """Flop states after a load, from the scan_in strings."""
        state = {}
        for chain in self.chains:
            bits = loads[chain.index]
            for position, path in enumerate(chain.paths):
                state[path] = int(bits[chain.length - 1 - position]) ^ chain.in_parity[position]
        return state

    def unloads(self, state):
        """The scan_out strings of given flop states, None standing for X."""
        unloads = {}
        for chain in self.chains:
            text = []
            for step in range(chain.length):
                position = chain.length - 1 - step
                value = state[chain.paths[position]]
                text.append("X" if value is None else str(value ^ chain.out_parity(position)))
            unloads[chain.index] = "".join(text)
        return unloads

    def expected_outputs(self, state, outputs):
        """Outputs before the capture edge: scan_out and the ports that a register drives."""
        text = []
        first = {chain.scan_out: chain for chain in self.chains}
        for name in outputs:
            if name in first:
                chain = first[name]
                value = state[chain.paths[-1]] ^ chain.out_parity(chain.length - 1)
            elif name in self.output_registers and state.get(self.output_registers[name]) is not None:
                path = self.output_registers[name]
                value = state[path] ^ self.register[path].inverted
            else:
                value = None
            text.append("X" if value is None else str(value))
        return "".join(text)

    def captured(self, state, clocks, forced):
        """Flop states after one capture edge on the given clocks.

        A flop whose clock did not pulse keeps its state. One that did takes
        the value of a plain copy in the RTL (a register bit or an input),
        and every other is X. A flop off the chains is X throughout."""
        after = {}
        for path in self.flops:
            bit = self.register[path]
            if path not in state:
                after[path] = None
                continue
            if bit.clock not in clocks:
                after[path] = state[path]
                continue
            value = None
            if bit.source is not None:
                kind, name = bit.source
                if kind == "register" and name in self.owner and state.get(self.owner[name]) is not None:
                    source = self.owner[name]
                    source_bit = self.register[source]
                    if source_bit.clock == bit.clock or source_bit.clock not in clocks:
                        value = state[source] ^ source_bit.inverted
                elif kind == "input" and name.split("[")[0] not in CONTROL_INPUTS:
                    value = forced.get(name, 1 if name in RESETS else 0)
            after[path] = None if value is None else value ^ bit.inverted
        return after


def random_loads(model, generator, fill=None):
    loads = {}
    for chain in model.chains:
        if fill is None:
            loads[chain.index] = "".join(generator.choice("01") for _ in range(chain.length))
        else:
            loads[chain.index] = fill * chain.length
    return loads
