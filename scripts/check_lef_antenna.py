#!/usr/bin/env python3

import re
import sys

REQUIRED = {
    "INPUT": ["ANTENNAGATEAREA"],
    "OUTPUT": ["ANTENNADIFFAREA"],
    "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"],
}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|\S+', line):
            yield number, token


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, token = next(self.stream)
        except StopIteration:
            raise LefError(f"{self.path}: the file ends inside a statement or block")
        return token

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def expect_end(self, name):
        token = self.next()
        if token != name:
            raise LefError(f"{self.path}:{self.line}: END {token} where END {name} was expected")

    def skip_block(self, name):
        # port and obstruction geometry ends on a bare END
        while True:
            token = self.next()
            if token == "END":
                if name:
                    self.expect_end(name)
                return
            self.statement(token)


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "areas": {}, "line": reader.line}
    while True:
        token = reader.next()
        if token == "END":
            reader.expect_end(name)
            return pin
        if token == "PORT":
            reader.skip_block(None)
            continue
        words = reader.statement(token)
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = words[1] if len(words) > 1 else ""
        elif keyword == "USE":
            pin["use"] = words[1] if len(words) > 1 else ""
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            try:
                area = float(words[1])
            except (IndexError, ValueError):
                raise LefError(f"{reader.path}:{reader.line}: cannot read '{' '.join(words)}' of pin {name}")
            pin["areas"][keyword] = max(area, pin["areas"].get(keyword, 0.0))


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while True:
        try:
            reader.line, token = next(reader.stream)
        except StopIteration:
            raise LefError(f"{path}: no END LIBRARY")
        if token == "END":
            reader.expect_end("LIBRARY")
            break
        if token in HEADER_STATEMENTS:
            reader.statement(token)
        elif token == "UNITS":
            reader.skip_block("UNITS")
        elif token == "MACRO":
            name = reader.next()
            pins = []
            while True:
                token = reader.next()
                if token == "END":
                    reader.expect_end(name)
                    break
                if token == "PIN":
                    pins.append(read_pin(reader, reader.next()))
                elif token == "OBS":
                    reader.skip_block(None)
                else:
                    reader.statement(token)
            macros[name] = pins
        else:
            raise LefError(f"{path}:{reader.line}: cannot read the statement at '{token}'")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def check(path):
    faults = []
    counts = {"INPUT": 0, "OUTPUT": 0, "INOUT": 0}
    for macro, pins in read_lef(path).items():
        signals = [pin for pin in pins if pin["use"] in ("SIGNAL", "CLOCK")]
        if not signals:
            faults.append(f"{path}: macro {macro} has no signal pin")
        for pin in signals:
            direction = (pin["direction"] or "").upper()
            if direction not in REQUIRED:
                faults.append(f"{path}:{pin['line']}: {macro} pin {pin['name']} has no readable DIRECTION")
                continue
            counts[direction] += 1
            for keyword in REQUIRED[direction]:
                if pin["areas"].get(keyword, 0.0) <= 0.0:
                    faults.append(f"{path}:{pin['line']}: {macro} {direction.lower()} pin {pin['name']} has no {keyword}")
    return counts, faults


def main(paths):
    if not paths:
        print("usage: python3 scripts/check_lef_antenna.py ABSTRACT.lef [ABSTRACT.lef ..]", file=sys.stderr)
        return 1
    failed = 0
    for path in paths:
        try:
            counts, faults = check(path)
        except (OSError, UnicodeDecodeError, LefError) as error:
            print(f"check_lef_antenna: FAIL, {error}")
            failed += 1
            continue
        pins = sum(counts.values())
        summary = f"{counts['INPUT']} inputs, {counts['OUTPUT']} outputs, {counts['INOUT']} bidirectional"
        if faults:
            for fault in faults:
                print(fault)
            print(f"check_lef_antenna: FAIL {path}, {len(faults)} missing areas on {pins} signal pins ({summary})")
            failed += 1
        else:
            print(f"check_lef_antenna: PASS {path}, {pins} signal pins ({summary})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
