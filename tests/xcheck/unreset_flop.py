#!/usr/bin/env python3
import re
import sys

netlist, output, instance = sys.argv[1:4]
text = open(netlist).read()

# Yosys and OpenROAD print escaped names with a trailing space. The final netlist has scan flops.
name = re.escape("\\" + instance + " " if re.search(r"[^\w]", instance) else instance)
match = re.search(r"^\s+(?:DFF|SDF)\w+ " + name + r"\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"FAIL: flop {instance} not found in {netlist}")
cell = match.group(0)
qn = re.search(r"\.QN\(([^()]*)\)", cell)
if not qn:
    sys.exit(f"FAIL: {instance} has no QN connection")

# D from its own QN: the flop toggles, never sees the reset and stays unknown
broken, count = re.subn(r"\.D\([^()]*\)", f".D({qn.group(1)})", cell)
if count != 1:
    sys.exit(f"FAIL: {instance} has {count} D pins")

open(output, "w").write(text[:match.start()] + broken + text[match.end():])
print(f"D of {instance} taken from its own QN ({qn.group(1).strip()}) in {output}")
