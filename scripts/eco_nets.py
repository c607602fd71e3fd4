#!/usr/bin/env python3
"""Finds the nets of a final netlist that carry given functions of its
registers, by bit-parallel simulation of the combinational cells.

Register outputs, macro outputs and input ports are free values. A target is
a function of register bits, given in a target file, one per line:

    NAME  EXPRESSION  [BIAS ...]

EXPRESSION is Python over whole-sample words, with bit(REGISTER, BIT) for
one register bit and equal(REGISTER, VALUE) for a compare, for example
bit('u_ring_bridge.deciding') & equal('u_ring_bridge.copy_address', 6).
A BIAS such as u_ring_bridge.copy_address=6 makes half of the samples take
that value, and a quarter take it with one bit flipped, so that rare
conditions are met. Every net whose value equals the target, or its
complement, on all samples is written out with its polarity.
"""

import argparse
import random
import re
import sys

SAMPLES = 4096


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = {"pins": {}, "sequential": False}
                cells[found.group(1)] = cell
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                cell["sequential"] = True
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = {"direction": None, "function": None}
                cell["pins"][found.group(1)] = pin
                continue
            if pin is None:
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found:
                pin["direction"] = found.group(1)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found:
                pin["function"] = found.group(1)
    return cells


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$.\[\]]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[(),.;]|\S", text)


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = []
    inputs = set()
    for statement in text.split(";"):
        words = tokens(statement)
        if not words:
            continue
        if words[0] in ("input",):
            inputs.update(word.lstrip("\\") for word in words[1:] if word not in ",")
            continue
        if words[0] in ("module", "endmodule", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 3 or words[2] != "(":
            continue
        cell, name = words[0], words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words):
                pin = words[index + 1]
                depth = 0
                net = []
                index += 3
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    net.append(word)
                    index += 1
                pins[pin] = "".join(net).lstrip("\\")
            index += 1
        instances.append((cell, name, pins))
    return instances, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances, inputs = read_netlist(args.netlist)

    # registers by name, one free value per bit
    registers = {}
    free = set(inputs)
    gates = []
    for cell, name, pins in instances:
        if cell not in library:
            # macros and hardened blocks: every connected output is free
            for pin, net in pins.items():
                free.add(net)
            continue
        info = library[cell]
        outputs = [pin for pin, item in info["pins"].items() if item["direction"] == "output" and pin in pins]
        if info["sequential"]:
            for pin in outputs:
                free.add(pins[pin])
            if "Q" in pins:
                register = re.sub(r"\$_[A-Z0-9_]+$", "", name)
                found = re.match(r"(.*)\[(\d+)\]$", register)
                base, bit = (found.group(1), int(found.group(2))) if found else (register, 0)
                registers.setdefault(base, {})[bit] = pins["Q"]
            continue
        for pin in outputs:
            function = info["pins"][pin]["function"]
            if function is None:
                sys.exit(f"eco_nets: {cell} pin {pin} has no function")
            inputs_of = {item: pins.get(item) for item, entry in info["pins"].items() if entry["direction"] == "input"}
            gates.append((pins[pin], python_function(function), inputs_of, name))

    targets = []
    with open(args.targets) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split("\t")
            if len(fields) < 2:
                sys.exit(f"eco_nets: unparsed target line: {line}")
            biases = {}
            for item in fields[2:]:
                key, value = item.split("=")
                biases[key.strip()] = int(value, 0)
            targets.append((fields[0].strip(), fields[1].strip(), biases))
    for name, expression, biases in targets:
        for register in re.findall(r"(?:bit|equal)\('([^']+)'", expression) + list(biases):
            if register not in registers:
                sys.exit(f"eco_nets: target {name} names register {register}, which the netlist lacks")

    # topological order of the gates
    driver = {gate[0]: gate for gate in gates}
    order = []
    state = {}
    for gate in gates:
        stack = [(gate, False)]
        while stack:
            item, done = stack.pop()
            net = item[0]
            if done:
                state[net] = 2
                order.append(item)
                continue
            if state.get(net) == 2:
                continue
            if state.get(net) == 1:
                continue
            state[net] = 1
            stack.append((item, True))
            for source in item[2].values():
                if source in driver and state.get(source) != 2:
                    if state.get(source) == 1:
                        sys.exit(f"eco_nets: combinational loop at {source}")
                    stack.append((driver[source], False))

    rng = random.Random(args.seed)
    mask = (1 << SAMPLES) - 1
    lines = []
    for name, expression, biases in targets:
        values = {net: rng.getrandbits(SAMPLES) for net in free}
        for register, bits in registers.items():
            if register not in biases:
                continue
            width = max(bits) + 1
            words = [0] * width
            for sample in range(SAMPLES):
                value = rng.getrandbits(width)
                roll = rng.random()
                if roll < 0.5:
                    value = biases[register]
                elif roll < 0.75:
                    value = biases[register] ^ (1 << rng.randrange(width))
                for position in range(width):
                    words[position] |= ((value >> position) & 1) << sample
            for position, net in bits.items():
                values[net] = words[position]
        for net, function, inputs_of, instance in order:
            v = {pin: values.get(source, 0) if source not in ("1'b0", "1'b1") else (mask if source == "1'b1" else 0)
                 for pin, source in inputs_of.items()}
            values[net] = eval(function) & mask

        def bit(register, position=0):
            return values[registers[register][position]]

        def equal(register, value):
            word = mask
            for position, net in registers[register].items():
                word &= values[net] if (value >> position) & 1 else values[net] ^ mask
            return word

        goal = eval(expression, {"bit": bit, "equal": equal}) & mask
        ones = bin(goal).count("1")
        if ones == 0 or ones == SAMPLES:
            sys.exit(f"eco_nets: target {name} is constant over the samples ({ones} of {SAMPLES})")
        found = 0
        for net, value in values.items():
            if value == goal:
                lines.append(f"{name}\t+\t{net}")
                found += 1
            elif value == goal ^ mask:
                lines.append(f"{name}\t-\t{net}")
                found += 1
        print(f"eco_nets: {name}: {found} nets, target true on {ones} of {SAMPLES} samples")
    with open(args.out, "w") as handle:
        handle.write("# target, polarity, net; made by scripts/eco_nets.py\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
