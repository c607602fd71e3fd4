#!/usr/bin/env python3
"""usage: shift_worst_endpoint.py ENDPOINTS DELTA_NS: the endpoint report with its worst slack moved by DELTA_NS"""

import re
import sys

ENDPOINT = re.compile(r"^(\S+ \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+)(-?[0-9.]+)( \((?:MET|VIOLATED)\)\s*)$")

lines = open(sys.argv[1]).read().splitlines()
slacks = [(float(match.group(2)), index) for index, match in ((index, ENDPOINT.match(line)) for index, line in enumerate(lines)) if match]
if not slacks:
    sys.exit(f"shift_worst_endpoint: no endpoint in {sys.argv[1]}")
slack, index = min(slacks)
match = ENDPOINT.match(lines[index])
lines[index] = f"{match.group(1)}{slack + float(sys.argv[2]):.4f}{match.group(3)}"
print("\n".join(lines))
