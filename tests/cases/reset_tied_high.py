"""usage: python3 tests/cases/reset_tied_high.py NETLIST COPY INSTANCE

Writes a copy of a netlist with the reset pin of one flop tied high, which
the reset test must find in test and in functional mode."""
import re
import sys

source, target, instance = sys.argv[1:4]
text = open(source).read()
escaped = "\\" + instance + " "
start = text.find(escaped + " (")
if start < 0:
    start = text.find(escaped + "(")
if start < 0:
    sys.exit(f"no instance {instance} in {source}")
end = text.index(";", start)
statement = text[start:end]
changed, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", statement)
if count != 1:
    sys.exit(f"{instance} has no RESET_B connection")
with open(target, "w") as handle:
    handle.write(text[:start] + changed + text[end:])
print(f"{target}: RESET_B of {instance} tied high")
