#!/usr/bin/env python3
"""usage: timing_correlation.py [--targets] [--count N] LABEL FLOW_MAX FLOW_MIN SIGNOFF_SLOW_TSV SIGNOFF_FAST_TSV"""

import re
import sys

SETUP_KINDS = ("setup", "output setup")
HOLD_KINDS = ("hold", "output hold")
# (setup WNS, each of the worst setup endpoints, hold WNS), in ns
TARGETS = (0.10, 0.15, 0.03)

ENDPOINT = re.compile(r"^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group .+$")
LAYOUT = re.compile(r"^(\s*$|\s*Required\s+Actual|Endpoint\s+Delay|-+$|No paths found\.)")


def fail(text):
    print(f"timing_correlation: {text}", file=sys.stderr)
    sys.exit(2)


def flow_slacks(path, kind):
    wanted = {"max": "max_delay/setup", "min": "min_delay/hold"}[kind]
    slacks = {}
    groups = 0
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        if header:
            if header.group(1) != wanted:
                fail(f"{path}:{number}: a {header.group(1)} group in a {kind} report")
            groups += 1
            continue
        match = ENDPOINT.match(line)
        if match:
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
            continue
        if not LAYOUT.match(line):
            fail(f"{path}:{number}: cannot read '{line}'")
    if groups == 0 or not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def signoff_slacks(path, kinds):
    slacks = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 6 or fields[2] not in kinds:
                    continue
                name, slack = fields[5], float(fields[4])
                slacks[name] = min(slack, slacks.get(name, slack))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError:
        fail(f"{path}: a slack that is not a number")
    if not slacks:
        fail(f"{path} holds no {' or '.join(kinds)} slack")
    return slacks


def compare(flow, signoff, count):
    worst = sorted(signoff, key=lambda name: (signoff[name], name))[:count]
    missing = [name for name in worst if name not in flow]
    if missing:
        fail(f"{len(missing)} of sign-off's {count} worst endpoints are not in the flow's report, such as {missing[0]}")
    differences = [(flow[name] - signoff[name], name) for name in worst]
    largest = max(differences, key=lambda item: (abs(item[0]), item[1]))
    mean = sum(item[0] for item in differences) / len(differences)
    return min(flow.values()), min(signoff.values()), largest, mean


def main(arguments):
    targets = "--targets" in arguments
    arguments = [item for item in arguments if item != "--targets"]
    count = 200
    if "--count" in arguments:
        at = arguments.index("--count")
        count = int(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 5:
        fail(__doc__)
    label, flow_max, flow_min, signoff_slow, signoff_fast = arguments

    setup = compare(flow_slacks(flow_max, "max"), signoff_slacks(signoff_slow, SETUP_KINDS), count)
    hold = compare(flow_slacks(flow_min, "min"), signoff_slacks(signoff_fast, HOLD_KINDS), count)

    misses = []
    for check, (flow_wns, signoff_wns, largest, mean) in (("setup", setup), ("hold", hold)):
        print(f"{label} {check}: flow WNS {flow_wns:+.3f} ns, sign-off {signoff_wns:+.3f} ns, "
              f"difference {flow_wns - signoff_wns:+.3f} ns; over sign-off's {count} worst endpoints "
              f"largest {largest[0]:+.3f} ns ({largest[1]}), mean {mean:+.3f} ns")
    if targets:
        wns_bound, endpoint_bound, hold_bound = TARGETS
        if abs(setup[0] - setup[1]) > wns_bound:
            misses.append(f"setup WNS differs by more than {wns_bound} ns")
        if abs(setup[2][0]) > endpoint_bound:
            misses.append(f"a setup endpoint differs by more than {endpoint_bound} ns")
        if abs(hold[0] - hold[1]) > hold_bound:
            misses.append(f"hold WNS differs by more than {hold_bound} ns")
        for miss in misses:
            print(f"FAIL  {label}: {miss}")
        if not misses:
            print(f"pass  {label}: within {wns_bound} ns (setup WNS), {endpoint_bound} ns (worst endpoints) "
                  f"and {hold_bound} ns (hold WNS) of sign-off")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
