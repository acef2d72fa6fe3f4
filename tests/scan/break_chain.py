#!/usr/bin/env python3
import re
import sys

netlist, output, instance = sys.argv[1:4]
text = open(netlist).read()

# the database escapes / and brackets, the netlist escapes the whole name
instance = instance.replace("\\", "")

# the instance as write_verilog prints it, escaped names with a trailing space
name = re.escape("\\" + instance + " " if re.search(r"[^\w]", instance) else instance)
match = re.search(r"^ SDF\w+ " + name + r"\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"FAIL: scan flop {instance} not found in {netlist}")
cell = match.group(0)
broken, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", cell)
if count != 1:
    sys.exit(f"FAIL: {instance} has {count} SI pins")

open(output, "w").write(text[:match.start()] + broken + text[match.end():])
print(f"SI of {instance} tied to 0 in {output}")
