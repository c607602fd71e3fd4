"""Fault simulation and classification of stuck-at patterns, and the pattern
file for the tester and the pattern simulation."""

import argparse
import collections
import json
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import atpg_model as am

SHIFT_PERIOD = 40.0
CAPTURE_TIME = 80.0


def fail(text):
    print("atpg: " + text, file=sys.stderr)
    sys.exit(1)


# scan chains

def trace_chains(model):
    """Every chain from its scan_in port to its scan_out port: the flops in
    shift order and the inversions before and after each flop."""
    ports_in = {}
    ports_out = {}
    for name in model.top.ports:
        base = name.split("[")[0]
        for bit in am.port_bits(model.top, name):
            if base == "scan_in":
                ports_in[bit] = model.index.get(bit)
            if base == "scan_out":
                ports_out[bit] = bit
    flop_by_scd = {}
    for flop in model.flops:
        cell, kind, pins, directions = model.cells[flop["path"]]
        flop_by_scd.setdefault(pins["SCD"], []).append(flop)
        flop["Q_net"] = pins["Q"]
    out_nets = {}
    for bit in ports_out:
        for net, loads in model.loads.items():
            pass
    port_load = {}
    for net, loads in model.loads.items():
        for path, pin in loads:
            if path == "port" and pin.startswith("scan_out"):
                port_load[net] = pin

    def follow(net):
        """Scan loads reached from a net through single-input cells."""
        found = []
        crossed = []
        frontier = [(net, 0, ())]
        seen = set()
        while frontier:
            current, parity, cells = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            crossed.extend(block_pins.get(current, []))
            if current in port_load:
                found.append(("port", port_load[current], parity, cells))
            for flop in flop_by_scd.get(current, []):
                found.append(("flop", flop, parity, cells))
            for path, pin in model.loads.get(current, []):
                if path == "port":
                    continue
                cell, kind, pins, directions = model.cells[path]
                if kind != "logic" or len(pins) != 2:
                    continue
                output = [p for p, d in directions.items() if d == "output"][0]
                tree = am.parse_function(model.library[cell][output][1])
                inverting = tree[0] == "not"
                frontier.append((pins[output], parity ^ int(inverting), cells + (path,)))
        return found, crossed

    model.chain_cells = set()

    # scan pins of hardened blocks, by their net in the flat model
    block_pins = {}
    for block, (cell, pins) in model.blocks.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in ("scan_in", "scan_out"):
                block_pins.setdefault(net, []).append((block, pin))

    chains = []
    for bit in sorted(ports_in, key=lambda b: int(b.split("[")[1][:-1])):
        index = int(bit.split("[")[1][:-1])
        net = [n for n, (path, pin) in model.drivers.items() if path == "port" and pin == bit]
        if not net:
            fail("no net on %s" % bit)
        net = net[0]
        flops = []
        blocks = []
        parity = 0
        for step in range(100000):
            found, crossed = follow(net)
            for block, pin in sorted(crossed, key=lambda item: item[1].startswith("scan_in")):
                blocks.append((len(flops), block, pin))
            if len(found) != 1:
                fail("chain %d branches or ends after %d flops at net %s (%d scan loads)"
                     % (index, len(flops), net, len(found)))
            kind, item, inversion, cells = found[0]
            parity ^= inversion
            model.chain_cells.update(cells)
            if kind == "port":
                if item != "scan_out[%d]" % index:
                    fail("chain %d ends at %s" % (index, item))
                break
            flops.append((item, parity))
            net = item["Q_net"]
        chains.append({"index": index, "flops": flops, "out_parity": parity, "blocks": blocks,
                       "scan_in": bit, "scan_out": "scan_out[%d]" % index})
    on_chain = sum(len(chain["flops"]) for chain in chains)
    if on_chain != len(model.flops):
        fail("%d of %d flops are on chains" % (on_chain, len(model.flops)))
    return chains


# structural classes

def observable(model, constants_view, observed):
    """Signals from which a change can reach an observed signal, given the
    constant values of constants_view."""
    reach = set(observed)
    sensitive = {}
    for index in range(len(model.gates) - 1, -1, -1):
        gate = model.gates[index]
        if gate[0] not in reach:
            continue
        inputs = [constants_view.get(s) for s in gate[2]]
        for position, signal in enumerate(gate[2]):
            if sensitizable(gate, inputs, position):
                reach.add(signal)
                sensitive[(index, position)] = True
    return reach, sensitive


def sensitizable(gate, inputs, position):
    free = [k for k, v in enumerate(inputs) if v is None and k != position]
    if len(free) > 10:
        return True
    for row in range(1 << len(free)):
        trial = list(inputs)
        for k, place in enumerate(free):
            trial[place] = (row >> k) & 1
        trial[position] = 0
        low = am.gate_value(gate, trial)
        trial[position] = 1
        if am.gate_value(gate, trial) != low:
            return True
    return False


def site_value(model, site, values):
    if site[0] == "net":
        return values.get(site[1])
    gate, position = site[1][0]
    return values.get(model.gates[gate][2][position])


def site_observable(model, site, reach, sensitive):
    if site[0] == "net":
        return site[1] in reach
    return any(sensitive.get(place) for place in site[1])


# exact proofs with the test generator's equivalence check

def cone_bench(model, fault, path):
    """Good and faulty copies of the fault's cone, as two bench files."""
    site = fault["site"]
    start = {site[1]} if site[0] == "net" else {model.gates[g][0] for g, _ in site[1]}
    if not hasattr(model, "gate_users"):
        model.gate_users = {}
        for index, gate in enumerate(model.gates):
            for signal in gate[2]:
                model.gate_users.setdefault(signal, set()).add(index)
        model.gate_of = {gate[0]: index for index, gate in enumerate(model.gates)}
    users = model.gate_users
    producer = model.gate_of
    forward = set(start)
    frontier = list(start)
    while frontier:
        signal = frontier.pop()
        for user in users.get(signal, ()):
            output = model.gates[user][0]
            if output not in forward:
                forward.add(output)
                frontier.append(output)
    outputs = [s for s in model.observed if s in forward]
    if not outputs:
        return None
    needed = set()
    frontier = list(outputs)
    while frontier:
        signal = frontier.pop()
        if signal in needed:
            continue
        needed.add(signal)
        if signal in producer:
            frontier.extend(model.gates[producer[signal]][2])
    inputs = [s for s in model.inputs + model.pseudo_inputs if s in needed]
    gates = sorted(producer[s] for s in needed if s in producer)
    texts = []
    for faulty in (False, True):
        sub = SubModel(model, gates, inputs, outputs, fault if faulty else None)
        name = path + (".faulty.bench" if faulty else ".good.bench")
        am.write_bench(sub, name)
        texts.append(name)
    return texts, inputs


class SubModel:
    def __init__(self, model, gates, inputs, outputs, fault):
        self.design = model.design
        self.mode = model.mode
        self.inputs = inputs
        self.pseudo_inputs = []
        self.observed = outputs
        needed = {model.gates[g][0] for g in gates} | set(inputs)
        for g in gates:
            needed |= set(model.gates[g][2])
        self.constants = {s: v for s, v in model.constants.items() if s in needed}
        self.gates = []
        stuck = None
        if fault is not None:
            stuck = fault["value"]
        for g in gates:
            gate = model.gates[g]
            if fault is not None and fault["site"][0] == "net" and gate[0] == fault["site"][1]:
                self.gates.append((gate[0], ("cell", "stuck", "Y", ("const", stuck), []), [], gate[3]))
                continue
            if fault is not None and fault["site"][0] == "pins":
                positions = [p for index, p in fault["site"][1] if index == g]
                if positions:
                    self.gates.append(force_inputs(gate, positions, stuck))
                    continue
            self.gates.append(gate)
        if fault is not None and fault["site"][0] == "net" and fault["site"][1] in self.constants:
            self.constants[fault["site"][1]] = stuck
        if fault is not None and fault["site"][0] == "net" and fault["site"][1] in inputs:
            raise am.ModelError("fault on an input")


def force_inputs(gate, positions, value):
    """A copy of a gate with some inputs held at a constant, as a cell tree."""
    operation = gate[1]
    if operation[0] == "cell":
        names = operation[4]
        held = {names[p] for p in positions}

        def replace(tree):
            if tree[0] == "var":
                return ("const", value) if tree[1] in held else tree
            if tree[0] == "const":
                return tree
            return (tree[0],) + tuple(replace(t) for t in tree[1:])
        return (gate[0], ("cell", operation[1], operation[2], replace(operation[3]), names), gate[2], gate[3])
    names = ["v%d" % k for k in range(len(gate[2]))]
    variables = [("var", n) for n in names]
    for p in positions:
        variables[p] = ("const", value)
    if operation[0] in ("qeff", "hold"):
        tree = ("and", variables[0], variables[1])
    elif operation[0] == "or2":
        tree = ("or", variables[0], variables[1])
    else:
        d, scd, sce, reset = variables[:4]
        enables = variables[4:-1]
        state = variables[-1]
        selected = ("or", ("and", sce, scd), ("and", ("not", sce), d))
        if enables:
            enable = enables[0]
            for other in enables[1:]:
                enable = ("and", enable, other)
            selected = ("or", ("and", enable, selected), ("and", ("not", enable), state))
        tree = ("and", reset, selected)
    return (gate[0], ("cell", "forced", "Y", tree, names), gate[2], gate[3])


def prove(model, fault, work, quaigh):
    """None when the fault cannot be detected, else a pattern over the
    model's inputs and pseudo inputs (free bits 0)."""
    made = cone_bench(model, fault, work)
    if made is None:
        return None
    (good, faulty), inputs = made
    try:
        result = subprocess.run([quaigh, "check-equivalence", good, faulty], capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "aborted"
    if result.returncode == 0 and "are equivalent" in result.stdout:
        return None
    if "not equivalent" not in result.stdout:
        fail("equivalence check gave no verdict for %s/%s: %s" % (fault["path"], fault["pin"], result.stdout[-300:]))
    # the check prints every bit of its counterexample inverted
    lines = result.stdout.split("Test pattern:")[1].split()
    bits = lines[0].translate(str.maketrans("01", "10"))
    if len(bits) != len(inputs):
        fail("counterexample of %d bits for %d inputs" % (len(bits), len(inputs)))
    value = dict(zip(inputs, bits))
    return "".join(value.get(s, "0") for s in model.inputs + model.pseudo_inputs)


# classification

CLASSES = [
    ("DT", "detected by the patterns"),
    ("DI", "detected by the chain test"),
    ("UT", "untestable, tied"),
    ("UB", "untestable, blocked"),
    ("UR", "untestable, redundant"),
    ("SP", "unused spare cell"),
    ("AU", "ATPG untestable in test mode"),
    ("AB", "aborted"),
    ("ND", "not detected"),
]


def fault_key(fault):
    return (fault["path"], fault["pin"], fault["value"])


def enable_tree_cells(model):
    """Cells of the scan enable tree, each with the value of its input and its
    output while the chains shift."""
    shifting = {}
    changed = True
    while changed:
        changed = False
        for path, (cell, kind, pins, directions) in model.cells.items():
            if kind != "logic" or len(pins) != 2 or path in shifting:
                continue
            inputs = [p for p, d in directions.items() if d == "input"]
            output = [p for p, d in directions.items() if d == "output"][0]
            source = model.drivers.get(pins[inputs[0]])
            if source is None:
                continue
            if source == ("port", "scan_en"):
                value = 1
            elif source[0] in shifting:
                value = shifting[source[0]][source[1]]
            else:
                continue
            tree = am.parse_function(model.library[cell][output][1])
            shifting[path] = {inputs[0]: value, output: value ^ int(tree[0] == "not")}
            changed = True
    return shifting


def clock_to_flops(model):
    """Clock cells whose outputs reach a flop's clock pin."""
    reaching = set()
    changed = True
    while changed:
        changed = False
        for path in model.clock_cells | {p for p, c in model.cells.items() if c[1] == "clock_gate"}:
            if path in reaching:
                continue
            cell, kind, pins, directions = model.cells[path]
            output = "GCLK" if kind == "clock_gate" else [p for p, d in directions.items() if d == "output"][0]
            for load, pin in model.loads.get(pins[output], []):
                if load != "port" and (model.cells[load][1] == "flop" and pin == "CLK" or load in reaching):
                    reaching.add(path)
                    changed = True
                    break
    return reaching


def forward_sinks(model, site, sram_nets, masked_next, enable_signals):
    users = model.users
    start = [site[1]] if site[0] == "net" else [model.gates[g][0] for g, _ in site[1]]
    seen = set()
    sinks = set()
    observed = set(model.observed)
    frontier = list(start)
    while frontier:
        signal = frontier.pop()
        if signal in seen:
            continue
        seen.add(signal)
        if signal in observed:
            sinks.add("observed")
        if signal in sram_nets:
            sinks.add("memory inputs")
        if signal in masked_next:
            sinks.add(masked_next[signal])
        if signal in enable_signals:
            sinks.add("clock-gate enable")
        for user in users.get(signal, ()):
            frontier.append(model.gates[user][0])
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--patterns", required=True, help="capture patterns of the test generator")
    parser.add_argument("--quaigh", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", help="the test generator's own simulation of the capture patterns")
    parser.add_argument("--budget", type=float, default=1800.0, help="seconds for exact proofs")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "proofs")
    os.makedirs(work, exist_ok=True)

    test = am.Model(args.design, args.netlist, "test")
    test.observe()
    test.fault_list()
    reset = am.Model(args.design, args.netlist, "reset")
    reset.observe()
    reset.fault_list()
    struct = am.Model(args.design, args.netlist, "struct")
    struct.observe()
    struct.fault_list()
    index_reset = {fault_key(f): n for n, f in enumerate(reset.faults)}
    index_struct = {fault_key(f): n for n, f in enumerate(struct.faults)}
    chains = trace_chains(test)
    width = len(test.inputs) + len(test.pseudo_inputs)
    capture = am.read_quaigh_patterns(args.patterns, width)
    if not capture:
        fail("no capture patterns in %s" % args.patterns)

    # reset patterns: every flop loaded with one, one reset pulsed, no clock
    reset_patterns = []
    resets = [name for name in ("rst_n", "ring_rst_n") if name in reset.input_names]
    if not resets:
        fail("no reset input")
    for pulsed in resets:
        bits = []
        for name in reset.input_names:
            bits.append("0" if name == pulsed else "1" if name in resets else "0")
        bits.extend("1" * len(reset.pseudo_inputs))
        reset_patterns.append((pulsed, "".join(bits)))

    simulator = am.Simulator(test)
    test.users = simulator.users
    assignment, mask = am.pack(test, capture)
    simulator.run(assignment, mask)
    if args.expected:
        responses = am.read_quaigh_patterns(args.expected, len(test.observed))
        if len(responses) != len(capture):
            fail("%d responses for %d patterns" % (len(responses), len(capture)))
        for position, signal in enumerate(test.observed):
            value = simulator.values[signal]
            for bit, response in enumerate(responses):
                if int(response[position]) != (value >> bit) & 1:
                    fail("pattern %d: %s differs from the test generator's simulation"
                         % (bit + 1, test.observed_names[position]))
        print("atpg: %d capture responses equal the test generator's simulation" % len(responses))
    reset_simulator = am.Simulator(reset)
    reset_assignment, reset_mask = am.pack(reset, [bits for _, bits in reset_patterns])
    reset_simulator.run(reset_assignment, reset_mask)

    representatives = sorted(set(test.representative))
    members = collections.Counter(test.representative)
    status = {}
    cause = {}
    first = {}
    # An unused spare's inputs are tied and its outputs drive nothing, so
    # none of its faults can be detected.
    for r in representatives:
        if test.faults[r]["site"] == "spare":
            status[r] = "SP"
    for r in representatives:
        fault = test.faults[r]
        if r in status or fault["site"] in ("clock", None):
            continue
        detection = simulator.detects(fault["site"], fault["value"])
        if detection:
            status[r] = "DT"
            first[r] = 1 + lowest_bit(detection)
            continue
        other = reset.faults[index_reset[fault_key(fault)]]
        detection = reset_simulator.detects(other["site"], other["value"]) if other["site"] is not None else 0
        if detection:
            status[r] = "DT"
            cause[r] = "reset pattern"
            first[r] = -1 - lowest_bit(detection)
    print("atpg: fault simulation of %d capture and %d reset patterns, %.0f s"
          % (len(capture), len(reset_patterns), time.time() - start))

    # the chain test
    enable_tree = enable_tree_cells(test)
    clocking = clock_to_flops(test)
    for r in representatives:
        if r in status:
            continue
        fault = test.faults[r]
        cell, kind, pins, directions = test.cells[fault["path"]]
        if fault["site"] == "clock":
            if fault["path"] in clocking or kind == "flop":
                status[r] = "DI"
                cause[r] = "clock"
            else:
                status[r] = "AU"
                cause[r] = "memory clock"
        elif kind == "flop" and (fault["pin"] in ("SCD", "Q") or fault["pin"] == "SCE" and fault["value"] == 0):
            status[r] = "DI"
            cause[r] = "scan path"
        elif fault["path"] in test.chain_cells:
            status[r] = "DI"
            cause[r] = "scan path"
        elif fault["path"] in enable_tree and fault["value"] != enable_tree[fault["path"]][fault["pin"]]:
            # stuck at the value opposite to the shift value, so the flops
            # behind it take their functional inputs while the chains shift
            status[r] = "DI"
            cause[r] = "scan enable"

    # tied and blocked, with the tie cells alone
    tie_values = am.ternary(struct, struct.constants)
    struct_reach, struct_sensitive = observable(struct, tie_values, struct.observed)
    for r in representatives:
        if r in status:
            continue
        fault = struct.faults[index_struct[fault_key(test.faults[r])]]
        value = site_value(struct, fault["site"], tie_values)
        if value == fault["value"]:
            status[r] = "UT"
        elif not site_observable(struct, fault["site"], struct_reach, struct_sensitive):
            status[r] = "UB"

    # the rest under the test-mode constants, with memory read data unknown
    constants = {s: v for s, v in test.constants.items() if s not in test.x_sources}
    test_values = am.ternary(test, constants)
    for s in test.x_cone:
        test_values[s] = None
    test_reach, test_sensitive = observable(test, test_values, test.observed)
    sram_nets = set()
    for path, (cell, kind, pins, directions) in test.cells.items():
        if kind == "sram":
            sram_nets |= {test.index[n] for p, n in pins.items() if directions[p] == "input" and n in test.index}
    masked_next = {f["next"]: test.masked[f["path"]] for f in test.flops if f["path"] in test.masked}
    enable_signals = {g[0] for g in test.gates if g[1][0] == "or2"}
    extra = []
    proofs = {"run": 0, "untestable": 0, "detectable": 0, "aborted": 0}
    for r in representatives:
        if r in status:
            continue
        fault = test.faults[r]
        held = site_value(test, fault["site"], test_values) == fault["value"]
        reachable = site_observable(test, fault["site"], test_reach, test_sensitive)
        detectable_in_test = False
        if not held and reachable:
            if time.time() - start > args.budget:
                status[r] = "AB"
                proofs["aborted"] += 1
                continue
            proofs["run"] += 1
            if proofs["run"] % 200 == 0:
                print("atpg: %d exact proofs, %.0f s" % (proofs["run"], time.time() - start), flush=True)
            result = prove(test, fault, os.path.join(work, "test"), args.quaigh)
            if result == "aborted":
                status[r] = "AB"
                proofs["aborted"] += 1
                continue
            if result is not None:
                extra.append(result)
                proofs["detectable"] += 1
                status[r] = "pending"
                continue
            proofs["untestable"] += 1
        # untestable in test mode: redundant, or lost to the test constraints
        other = struct.faults[index_struct[fault_key(fault)]]
        if time.time() - start < args.budget:
            result = prove(struct, other, os.path.join(work, "struct"), args.quaigh)
            if result is None:
                status[r] = "UR"
                continue
        status[r] = "AU"
        if held:
            cause[r] = "held by test_mode or scan_en"
        elif fault["site"][0] == "net" and fault["site"][1] in test.x_cone:
            cause[r] = test.unknown_cause(fault["site"][1])
        elif fault["site"][0] == "pins" and any(test.gates[g][2][p] in test.x_cone for g, p in fault["site"][1]):
            cause[r] = min(test.unknown_cause(test.gates[g][2][p]) for g, p in fault["site"][1]
                           if test.gates[g][2][p] in test.x_cone)
        else:
            sinks = forward_sinks(test, fault["site"], sram_nets, masked_next, enable_signals) \
                - {"observed"}
            cause[r] = ", ".join(sorted(sinks)) if sinks else "blocked by test_mode or scan_en"

    # patterns found by the exact proofs
    if extra:
        assignment, mask = am.pack(test, capture + extra)
        simulator.run(assignment, mask)
        capture = capture + extra
    for r in representatives:
        if status.get(r) == "pending":
            fault = test.faults[r]
            detection = simulator.detects(fault["site"], fault["value"])
            status[r] = "DT" if detection else "ND"
            if detection:
                first[r] = 1 + lowest_bit(detection)
    for r in representatives:
        status.setdefault(r, "ND")
    print("atpg: %d exact proofs (%d untestable, %d detectable, %d aborted), %.0f s"
          % (proofs["run"], proofs["untestable"], proofs["detectable"], proofs["aborted"], time.time() - start))

    write_scan_def(args, test, chains)
    write_test_setup(args, test, chains)
    report(args, test, representatives, members, status, cause, chains, capture, reset_patterns, extra, proofs)
    with open(os.path.join(args.out, "detected.txt"), "w") as channel:
        channel.write("# generated by scripts/atpg_grade.py: collapsed faults detected, with the first "
                      "pattern that detects each (0 is the chain test)\n")
        for r in representatives:
            if status[r] not in ("DT", "DI"):
                continue
            fault = test.faults[r]
            number = first.get(r, 0)
            if number < 0:
                number = len(capture) - number
            channel.write("%s\t%s\t%s/%s\tstuck-at-%d\t%s\t%d\n" % (
                status[r], cause.get(r, ""), fault["path"], fault["pin"], fault["value"], fault["cell"], number))
    write_patterns(args, test, reset, reset_simulator, simulator, chains, capture, reset_patterns)
    print("atpg: done in %.0f s" % (time.time() - start))


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def scope_of(design, path):
    if design == "gsd_top":
        return "partitions" if path.startswith("u_part") else "top logic"
    return design


def report(args, test, representatives, members, status, cause, chains, capture, reset_patterns, extra, proofs):
    scopes = ["gsd_partition"] if args.design == "gsd_partition" else ["top logic", "partitions", "block"]
    table = {scope: collections.Counter() for scope in scopes}
    causes = {scope: collections.Counter() for scope in scopes}
    uncollapsed = {scope: 0 for scope in scopes}
    for n, fault in enumerate(test.faults):
        scope = scope_of(args.design, fault["path"])
        for name in (scope, "block"):
            if name in uncollapsed:
                uncollapsed[name] += 1
    for r in representatives:
        scope = scope_of(args.design, test.faults[r]["path"])
        for name in (scope, "block"):
            if name not in table or name == "block" and scope == "block":
                continue
            table[name][status[r]] += 1
            if status[r] == "AU":
                causes[name][cause.get(r, "other")] += 1
    if "block" in table:
        table["block"] = table["top logic"] + table["partitions"]
        causes["block"] = causes["top logic"] + causes["partitions"]
    longest = max(len(chain["flops"]) for chain in chains)
    count = 1 + len(capture) + len(reset_patterns)
    cycles = count * (longest + 2) + longest
    summary = {"design": args.design, "chains": [len(c["flops"]) for c in chains], "longest_chain": longest,
               "patterns": {"chain test": 1, "capture": len(capture), "from exact proofs": len(extra),
                            "reset": len(reset_patterns), "total": count},
               "test_cycles": cycles, "test_time_ms": cycles * SHIFT_PERIOD * 1e-6, "proofs": proofs,
               "scopes": {}}
    lines = ["# generated by scripts/atpg_grade.py: stuck-at coverage of %s" % args.design, ""]
    lines.append("netlists: %s" % " ".join(args.netlist))
    lines.append("capture patterns: %d (%d of the test generator, %d from exact proofs), reset patterns: %d, "
                 "chain test: 1" % (len(capture), len(capture) - len(extra), len(extra), len(reset_patterns)))
    lines.append("chains: %s, longest %d" % (" ".join(str(len(c["flops"])) for c in chains), longest))
    lines.append("test time at 25 MHz: %d cycles, %.3f ms" % (cycles, cycles * SHIFT_PERIOD * 1e-6))
    lines.append("")
    header = "%-34s" % "class" + "".join("%14s" % scope for scope in scopes)
    lines.append(header)
    for code, text in CLASSES:
        lines.append("%-34s" % ("%s %s" % (code, text)) + "".join("%14d" % table[s][code] for s in scopes))
    spare_cells = {scope: [] for scope in scopes}
    for path in sorted(test.spare_cells):
        spare_cells[scope_of(args.design, path)].append(path)
    if "block" in spare_cells:
        spare_cells["block"] = sorted(spare_cells["top logic"] + spare_cells["partitions"])
    for scope in scopes:
        faults = sum(table[scope].values())
        detected = table[scope]["DT"] + table[scope]["DI"]
        untestable = table[scope]["UT"] + table[scope]["UB"] + table[scope]["UR"] + table[scope]["SP"]
        summary["scopes"][scope] = {
            "faults": faults, "uncollapsed": uncollapsed[scope],
            "classes": {code: table[scope][code] for code, text in CLASSES},
            "au_causes": dict(causes[scope]),
            "spare_cells": spare_cells[scope],
            "fault_coverage": 100.0 * detected / faults if faults else 0.0,
            "test_coverage": 100.0 * detected / (faults - untestable) if faults > untestable else 0.0}
    lines.append("%-34s" % "collapsed faults" + "".join("%14d" % summary["scopes"][s]["faults"] for s in scopes))
    lines.append("%-34s" % "uncollapsed faults" + "".join("%14d" % summary["scopes"][s]["uncollapsed"] for s in scopes))
    lines.append("%-34s" % "fault coverage %" + "".join("%14.2f" % summary["scopes"][s]["fault_coverage"] for s in scopes))
    lines.append("%-34s" % "test coverage %" + "".join("%14.2f" % summary["scopes"][s]["test_coverage"] for s in scopes))
    lines.append("%-34s" % "unused spare cells" + "".join("%14d" % len(spare_cells[s]) for s in scopes))
    lines.append("")
    lines.append("Test coverage counts DT and DI against all faults less UT, UB, UR and SP; fault coverage "
                 "counts them against all faults.")
    lines.append("SP holds every pin of the unused spare cells, whose inputs are tied and whose outputs drive "
                 "nothing; the cells are listed in spares.txt.")
    lines.append("")
    lines.append("ATPG untestable faults by cause")
    names = sorted(set().union(*[set(causes[s]) for s in scopes]))
    for name in names:
        lines.append("%-34s" % name + "".join("%14d" % causes[s][name] for s in scopes))
    with open(os.path.join(args.out, "coverage.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "coverage.json"), "w") as channel:
        json.dump(summary, channel, indent=1)
    with open(os.path.join(args.out, "spares.txt"), "w") as channel:
        channel.write("# generated by scripts/atpg_grade.py: unused spare cells of %s, with their collapsed "
                      "faults (class SP)\n" % args.design)
        spare_faults = collections.Counter(test.faults[r]["path"] for r in representatives if status[r] == "SP")
        for path in sorted(test.spare_cells):
            channel.write("unused\t%s\t%s\t%d\n" % (path, test.spare_cells[path][0], spare_faults[path]))
    with open(os.path.join(args.out, "faults.txt"), "w") as channel:
        channel.write("# generated by scripts/atpg_grade.py: collapsed faults not detected, with their class\n")
        for r in representatives:
            if status[r] in ("DT", "DI"):
                continue
            fault = test.faults[r]
            channel.write("%s\t%s\t%s/%s\tstuck-at-%d\t%s\t%d\n" % (
                status[r], cause.get(r, ""), fault["path"], fault["pin"], fault["value"], fault["cell"], members[r]))
    print("\n".join(lines))


def chain_strings(chain, state_values, bit):
    """Load and unload strings of one chain for one pattern."""
    flops = chain["flops"]
    length = len(flops)
    load = []
    for k in range(length):
        flop, parity = flops[length - 1 - k]
        load.append(str(((state_values[flop["state"]] >> bit) & 1) ^ parity))
    return "".join(load)


def write_patterns(args, test, reset, reset_simulator, simulator, chains, capture, reset_patterns):
    # the resets are inputs of the reset patterns only, and held high in a capture
    names = reset.input_names
    if [n for n in names if n not in ("rst_n", "ring_rst_n")] != test.input_names:
        fail("the reset model's inputs differ from the test model's")

    def capture_force(pattern):
        value = dict(zip(test.input_names, pattern[:len(test.inputs)]))
        return "".join(value.get(name, "1") for name in names)
    outputs = [name for name, signal in test.port_outputs]
    observed = set(test.observed)
    lines = ["# generated by scripts/atpg_grade.py: stuck-at patterns of %s" % args.design,
             "design %s" % args.design, "shift_period %g" % SHIFT_PERIOD]
    for chain in chains:
        lines.append("chain %d %d %s %s" % (chain["index"], len(chain["flops"]), chain["scan_in"], chain["scan_out"]))
    for name in names:
        lines.append("input %s" % name)
    for name in outputs:
        lines.append("output %s" % name)

    def unload(chain, values, bit, masked):
        flops = chain["flops"]
        length = len(flops)
        text = []
        for k in range(length):
            flop, parity = flops[length - 1 - k]
            if flop["path"] in masked:
                text.append("X")
            else:
                captured = (values[flop["next"]] >> bit) & 1
                text.append(str(captured ^ parity ^ chain["out_parity"]))
        return "".join(text)

    number = 0
    # chain test
    lines.append("pattern %d" % number)
    flush = {}
    for chain in chains:
        length = len(chain["flops"])
        text = "".join("0011"[k % 4] for k in range(length))
        flush[chain["index"]] = text
        lines.append("load %d %s" % (chain["index"], text))
    lines.append("force %s" % "".join("1" if name in ("rst_n", "ring_rst_n") else "0" for name in names))
    lines.append("expect %s" % ("X" * len(outputs)))
    lines.append("capture none")
    for chain in chains:
        text = flush[chain["index"]]
        length = len(text)
        seen = []
        for k in range(length):
            flop, parity = chain["flops"][length - 1 - k]
            value = int(text[k]) ^ parity
            seen.append(str(value ^ parity ^ chain["out_parity"]))
        lines.append("unload %d %s" % (chain["index"], "".join(seen)))
    lines.append("end")

    # capture patterns
    values = simulator.values
    port_signals = dict(test.port_outputs)
    for bit, pattern in enumerate(capture):
        number += 1
        lines.append("pattern %d" % number)
        for chain in chains:
            lines.append("load %d %s" % (chain["index"], chain_strings(chain, values, bit)))
        lines.append("force %s" % capture_force(pattern))
        lines.append("expect %s" % "".join(
            str((values[port_signals[name]] >> bit) & 1) if port_signals[name] in observed else "X" for name in outputs))
        lines.append("capture %s" % ("clk ring_clk" if args.design == "gsd_top" else "clk"))
        for chain in chains:
            lines.append("unload %d %s" % (chain["index"], unload(chain, values, bit, test.masked)))
        lines.append("end")

    # reset patterns
    reset_values = reset_simulator.values
    reset_ports = dict(reset.port_outputs)
    reset_observed = set(reset.observed)
    state_of = {flop["path"]: flop for flop in reset.flops}
    for bit, (pulsed, pattern) in enumerate(reset_patterns):
        number += 1
        lines.append("pattern %d" % number)
        for chain in chains:
            lines.append("load %d %s" % (chain["index"], "".join(
                str(1 ^ parity) for flop, parity in reversed(chain["flops"]))))
        lines.append("force %s" % pattern[:len(reset.inputs)])
        lines.append("expect %s" % "".join(
            str((reset_values[reset_ports[name]] >> bit) & 1) if reset_ports[name] in reset_observed else "X"
            for name in outputs))
        lines.append("capture none")
        for chain in chains:
            text = []
            length = len(chain["flops"])
            for k in range(length):
                flop, parity = chain["flops"][length - 1 - k]
                captured = (reset_values[state_of[flop["path"]]["next"]] >> bit) & 1
                text.append(str(captured ^ parity ^ chain["out_parity"]))
            lines.append("unload %d %s" % (chain["index"], "".join(text)))
        lines.append("end")
    with open(os.path.join(args.out, "patterns.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")


def write_test_setup(args, test, chains):
    top = args.design == "gsd_top"
    clocks = "clk and ring_clk" if top else "clk"
    resets = "rst_n and ring_rst_n" if top else "rst_n"
    rows = [
        ("test_mode", "1 from before the first shift edge until after the last unload"),
        ("scan_en", "1 in shift; 0 from t + 5 ns to t + 50 ns around each capture, t being the last load edge"),
        (resets, "1 in shift and capture; a reset pattern drives one of them 0 from t + 5 ns to t + 45 ns, "
                 "with no clock edge"),
        ("shift clock", "%s together, %g ns period (25 MHz), rising edge at 20 ns into each period"
         % (clocks, SHIFT_PERIOD)),
        ("capture", "one rising edge of %s at t + 40 ns; none in the chain test and the reset patterns" % clocks),
        ("inputs", "forced at t + 5 ns; the other functional inputs hold their last forced values"),
        ("outputs", "strobed at t + 30 ns, before the capture edge"),
        ("unload", "first unload edge at t + 80 ns, overlapped with the next load"),
        ("chains", "%d, longest %d flops, scan_in and scan_out of each chain as in the scan DEF"
         % (len(chains), max(len(c["flops"]) for c in chains))),
    ]
    with open(os.path.join(args.out, "test_setup.txt"), "w") as channel:
        channel.write("# generated by scripts/atpg_grade.py: test-mode settings of %s\n" % args.design)
        for name, text in rows:
            channel.write("%-24s %s\n" % (name, text))


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_scan_def(args, test, chains):
    """Scan chains of the level as a DEF SCANCHAINS section, with a hardened
    block's chain given as one element through its scan pins."""
    lines = ["# generated by scripts/atpg_grade.py: scan chains of %s" % args.design,
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % args.design, ""]
    lines.append("SCANCHAINS %d ;" % len(chains))
    for chain in chains:
        elements = []
        entries = {}
        for position, block, pin in chain["blocks"]:
            entries.setdefault(position, []).append((block, pin))
        inside = None
        for position, (flop, parity) in enumerate(chain["flops"]):
            for block, pin in entries.get(position, []):
                if pin.startswith("scan_in"):
                    inside = (block, pin)
                elif inside and pin.startswith("scan_out"):
                    elements.append("( %s %s %s )" % (inside[0], inside[1], pin))
                    inside = None
            if "/" in flop["path"]:
                continue
            elements.append("( %s SCD Q )" % def_name(flop["path"]))
        for block, pin in entries.get(len(chain["flops"]), []):
            if inside and pin.startswith("scan_out"):
                elements.append("( %s %s %s )" % (inside[0], inside[1], pin))
                inside = None
        lines.append("  - chain_%d" % chain["index"])
        lines.append("    + START PIN %s" % chain["scan_in"])
        lines.append("    + ORDERED")
        for element in elements:
            lines.append("      %s" % element)
        lines.append("    + STOP PIN %s ;" % chain["scan_out"])
    lines.append("END SCANCHAINS")
    lines.append("")
    lines.append("END DESIGN")
    with open(os.path.join(args.out, "%s.scan.def" % args.design), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as channel:
        channel.write("# generated by scripts/atpg_grade.py: scan chains of %s\n" % args.design)
        for chain in chains:
            own = sum(1 for flop, parity in chain["flops"] if "/" not in flop["path"])
            channel.write("%d\t%s\t%s\t%d\t%d\n" % (chain["index"], chain["scan_in"], chain["scan_out"],
                                                    len(chain["flops"]), own))


if __name__ == "__main__":
    main()
