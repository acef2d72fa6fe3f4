#!/usr/bin/env python3
"""Cell count and area by unit, from the hierarchical Yosys stat of synthesis."""
import re
import sys
from collections import OrderedDict

path = sys.argv[1]
lines = open(path).read().splitlines()
try:
    start = next(i for i, line in enumerate(lines) if line.strip() == "=== design hierarchy ===")
except StopIteration:
    sys.exit(f"{path}: no design hierarchy in the stat")

row = re.compile(r"^\s+(\d+)\s+([0-9.eE+]+)\s+(\S+)$")
entries = []
for line in lines[start + 1:]:
    match = row.match(line)
    if match:
        entries.append((match.group(3), int(match.group(1)), float(match.group(2))))
    elif entries and line.strip() == "":
        break
if not entries:
    sys.exit(f"{path}: design hierarchy table not parsed")

# the table rounds areas to three digits, so each module's own line gives them
areas = {}
for line in lines:
    match = re.match(r"^\s+Chip area for module '\\?(\S+)': ([0-9.]+)$", line)
    if match:
        areas[match.group(1)] = float(match.group(2))

top, total_cells, total_area = entries[0]
units = OrderedDict()
for name, cells, area in entries[1:]:
    area = areas.get(name, area)
    module, _, instance = name.partition("$")
    unit = units.setdefault(module, {"instances": [], "cells": 0, "area": 0.0})
    unit["instances"].append(instance.split(".", 1)[-1] or module)
    unit["cells"] += cells
    unit["area"] += area

glue_cells = total_cells - sum(unit["cells"] for unit in units.values())
glue_area = areas.get(top, total_area - sum(unit["area"] for unit in units.values()))
total_area = glue_area + sum(unit["area"] for unit in units.values())

header = ("Unit", "Instances", "Cells", "Area (um2)")
rows = [(module, str(len(unit["instances"])), str(unit["cells"]), f"{unit['area']:.0f}")
        for module, unit in sorted(units.items(), key=lambda item: -item[1]["cells"])]
rows.append((f"{top} (top level)", "1", str(glue_cells), f"{glue_area:.0f}"))
rows.append(("Total", "", str(total_cells), f"{total_area:.0f}"))
widths = [max(len(text) for text in column) for column in zip(header, *rows)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for entry in rows:
    print("  ".join(text.ljust(width) for text, width in zip(entry, widths)).rstrip())
print(rule)
