import re

CLOCKS = ("clk", "ring_clk")


class PatternError(Exception):
    pass


class Pattern:
    def __init__(self, number, line):
        self.number = number
        self.line = line
        self.loads = {}
        self.unloads = {}
        self.force = None
        self.expect = None
        self.capture = None


class PatternSet:
    def __init__(self):
        self.design = None
        self.period = None
        self.chains = {}
        self.inputs = []
        self.outputs = []
        self.patterns = []


def read_patterns(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PatternError(f"cannot read {path}: {error.strerror}")
    patterns = PatternSet()
    current = None

    def problem(number, text):
        return PatternError(f"{path}:{number}: {text}")

    def close(number):
        nonlocal current
        if current is None:
            return
        for index in patterns.chains:
            for kind, table in (("load", current.loads), ("unload", current.unloads)):
                if index not in table:
                    raise problem(current.line, f"pattern {current.number} has no {kind} of chain {index}")
        if current.force is None:
            if patterns.inputs:
                raise problem(current.line, f"pattern {current.number} has no force line")
            current.force = ""
        if current.expect is None:
            if patterns.outputs:
                raise problem(current.line, f"pattern {current.number} has no expect line")
            current.expect = ""
        if current.capture is None:
            raise problem(current.line, f"pattern {current.number} has no capture line")
        patterns.patterns.append(current)
        current = None

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword, arguments = words[0], words[1:]
        header = keyword in ("design", "shift_period", "chain", "input", "output")
        if header and (patterns.patterns or current is not None):
            raise problem(number, f"{keyword} after the first pattern")
        if keyword == "design" and len(arguments) == 1:
            patterns.design = arguments[0]
        elif keyword == "shift_period" and arguments[1:] in ([], ["ns"], ["(ns)"]) \
                and re.match(r"^\d+(\.\d+)?$", arguments[0]) and float(arguments[0]) > 0:
            patterns.period = float(arguments[0])
        elif keyword == "chain" and len(arguments) == 4 and arguments[0].isdigit() and arguments[1].isdigit():
            index = int(arguments[0])
            if index in patterns.chains:
                raise problem(number, f"chain {index} is declared twice")
            patterns.chains[index] = (int(arguments[1]), arguments[2], arguments[3])
        elif keyword == "input" and len(arguments) == 1:
            patterns.inputs.append(arguments[0])
        elif keyword == "output" and len(arguments) == 1:
            patterns.outputs.append(arguments[0])
        elif keyword == "pattern" and len(arguments) == 1 and arguments[0].isdigit():
            close(number)
            current = Pattern(int(arguments[0]), number)
        elif keyword == "end" and not arguments:
            if current is None:
                raise problem(number, "end outside a pattern")
            close(number)
        elif keyword in ("load", "unload") and len(arguments) == 2 and arguments[0].isdigit():
            if current is None:
                raise problem(number, f"{keyword} outside a pattern")
            index, bits = int(arguments[0]), arguments[1]
            if index not in patterns.chains:
                raise problem(number, f"{keyword} of undeclared chain {index}")
            table = current.loads if keyword == "load" else current.unloads
            if index in table:
                raise problem(number, f"pattern {current.number} has two {keyword} lines for chain {index}")
            allowed = "01" if keyword == "load" else "01X"
            bits = bits.upper() if keyword == "unload" else bits
            if len(bits) != patterns.chains[index][0] or set(bits) - set(allowed):
                raise problem(number, f"{keyword} of chain {index} needs {patterns.chains[index][0]} characters of {allowed}")
            table[index] = bits
        elif keyword in ("force", "expect") and len(arguments) <= 1:
            if current is None:
                raise problem(number, f"{keyword} outside a pattern")
            bits = arguments[0] if arguments else ""
            width = len(patterns.inputs if keyword == "force" else patterns.outputs)
            allowed = "01" if keyword == "force" else "01X"
            bits = bits.upper() if keyword == "expect" else bits
            if len(bits) != width or set(bits) - set(allowed):
                raise problem(number, f"{keyword} needs {width} characters of {allowed}")
            if getattr(current, keyword) is not None:
                raise problem(number, f"pattern {current.number} has two {keyword} lines")
            setattr(current, keyword, bits)
        elif keyword == "capture" and arguments:
            if current is None:
                raise problem(number, "capture outside a pattern")
            arguments = [word for argument in arguments for word in argument.split(",") if word]
            if arguments == ["none"]:
                clocks = set()
            elif set(arguments) <= set(CLOCKS) and len(set(arguments)) == len(arguments):
                clocks = set(arguments)
            else:
                raise problem(number, f"capture takes clk, ring_clk or none, not {' '.join(arguments)}")
            if current.capture is not None:
                raise problem(number, f"pattern {current.number} has two capture lines")
            current.capture = clocks
        else:
            raise problem(number, f"unparsed line: {line.strip()[:80]}")
    close(len(lines))
    if patterns.design is None:
        raise PatternError(f"{path}: no design line")
    if patterns.period is None:
        raise PatternError(f"{path}: no shift_period line")
    if not patterns.chains:
        raise PatternError(f"{path}: no chain lines")
    if not patterns.patterns:
        raise PatternError(f"{path}: no patterns")
    for name in patterns.inputs + patterns.outputs:
        if (patterns.inputs + patterns.outputs).count(name) > 1:
            raise PatternError(f"{path}: port {name} is listed twice")
    return patterns


def write_patterns(path, patterns, comments=()):
    lines = [f"# {comment}" for comment in comments]
    lines.append(f"design {patterns.design}")
    lines.append(f"shift_period {patterns.period:g}")
    for index in sorted(patterns.chains):
        length, scan_in, scan_out = patterns.chains[index]
        lines.append(f"chain {index} {length} {scan_in} {scan_out}")
    lines.extend(f"input {name}" for name in patterns.inputs)
    lines.extend(f"output {name}" for name in patterns.outputs)
    for pattern in patterns.patterns:
        lines.append(f"pattern {pattern.number}")
        for index in sorted(patterns.chains):
            lines.append(f"load {index} {pattern.loads[index]}")
        if patterns.inputs:
            lines.append(f"force {pattern.force}")
        if patterns.outputs:
            lines.append(f"expect {pattern.expect}")
        lines.append("capture " + (" ".join(clock for clock in CLOCKS if clock in pattern.capture) or "none"))
        for index in sorted(patterns.chains):
            lines.append(f"unload {index} {pattern.unloads[index]}")
        lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
