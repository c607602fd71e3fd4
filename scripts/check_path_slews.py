#!/usr/bin/env python3
"""usage: check_path_slews.py LIMIT_NS LABEL SETUP_REPORT [SETUP_REPORT ...]"""

import re
import sys

DRIVER = re.compile(r"^\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)\s*$")
SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def fail(text):
    print(f"check_path_slews: {text}", file=sys.stderr)
    sys.exit(2)


def paths(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = []
    for block in text.split("Startpoint: ")[1:]:
        if "Fanout" not in block or "Slew" not in block:
            fail(f"{path}: a path without fanout, capacitance and slew columns")
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = [SLACK.match(line) for line in block.splitlines()]
        slack = [match for match in slack if match]
        if not endpoint or not group or len(slack) != 1:
            fail(f"{path}: cannot read a path's endpoint, group and slack")
        drivers = [DRIVER.match(line) for line in block.splitlines()]
        drivers = [(float(match.group(3)), match.group(6), match.group(7)) for match in drivers if match]
        if not drivers:
            fail(f"{path}: a path to {endpoint.group(1)} without drivers")
        found.append((float(slack[0].group(1)), group.group(1), endpoint.group(1), drivers))
    if not found:
        fail(f"{path} holds no path")
    return found


def main(arguments):
    if len(arguments) < 3:
        fail(__doc__)
    limit = float(arguments[0])
    label = arguments[1]
    found = [item for report in arguments[2:] for item in paths(report)]
    slow = []
    for slack, group, endpoint, drivers in found:
        for slew, pin, cell in drivers:
            if slew > limit:
                slow.append((slew, pin, cell, endpoint, slack))
    worst = max((driver for item in found for driver in item[3]), key=lambda driver: driver[0])
    if slow:
        print(f"FAIL  {label}: {len(slow)} drivers over {limit} ns on the {len(found)} reported setup paths")
        for slew, pin, cell, endpoint, slack in sorted(slow, reverse=True):
            print(f"      {pin} ({cell}) {slew:.3f} ns, path to {endpoint}, slack {slack:+.3f} ns")
        return 1
    print(f"pass  {label}: {len(found)} setup paths, worst output slew {worst[0]:.3f} ns at {worst[1]} ({worst[2]}), "
          f"limit {limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
