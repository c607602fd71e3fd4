"""usage: python3 tests/cases/pattern_flipped_bit.py PATTERNS COPY PATTERN_NUMBER CHAIN

Writes a copy of a pattern file with one unload bit flipped, the first
compared bit from the middle of the chain on, and prints the mismatch line
that the pattern simulation must then report."""
import sys

source, target, number, chain = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
lines = open(source).read().split("\n")
current = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["pattern"]:
        current = words[1]
    if current == number and words[:2] == ["unload", chain]:
        bits = list(words[2])
        for step in range(len(bits) // 2, len(bits)):
            bit = bits[step]
            if bit in "01":
                bits[step] = "1" if bit == "0" else "0"
                lines[index] = f"unload {chain} {''.join(bits)}"
                with open(target, "w") as handle:
                    handle.write("\n".join(lines))
                print(f"pattern sim: mismatch pattern {number} chain {chain} bit {step} seen {bit} expected {bits[step]}")
                sys.exit(0)
sys.exit(f"{source}: no compared unload bit in pattern {number}, chain {chain}")
