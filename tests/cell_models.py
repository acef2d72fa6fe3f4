#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("model_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--flavours", default="L SL")
parser.add_argument("--exclude", default="", help="cells the caller models itself")
parser.add_argument("--edge-flops", action="store_true",
                    help="flops as edge-triggered processes instead of UDPs, for Verilator")
parser.add_argument("--no-ifnone", action="store_true",
                    help="leave out ifnone edge paths, which Icarus skips with a warning")
args = parser.parse_args()

# dff.v repeats the DFFHQN cells of the SEQ file without their UDPs
sources = sorted(path for path in args.model_dir.glob("*.v") if path.name != "dff.v")
if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in sources):
    sys.exit(f"FAIL: no sequential cell models in {args.model_dir}")

excluded = set(args.exclude.split())
primitives = {}
modules = {}
for path in sources:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))

# The platform has RVT models only, so each cell is written again under every flavour's suffix
# and the UDPs once.
output = ["`timescale 1ns/10ps"]
output += primitives.values()
for flavour in args.flavours.split():
    for base, body in modules.items():
        name = f"{base}_ASAP7_75t_{flavour}"
        if name in excluded:
            continue
        body = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", body)
        if args.edge_flops:
            # Verilator evaluates the flop UDP as logic, so a chain of them shifts through every
            # stage on one edge. A nonblocking process keeps the stages apart.
            body = re.sub(r"altos_dff\s*\((\w+),\s*\w+,\s*(\w+),\s*(\w+),\s*\w+\);",
                          r"reg \1_q;\n\talways @(posedge \2) \1_q <= \3;\n\tassign \1 = \1_q;", body)
        if args.no_ifnone:
            body = re.sub(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*?;\s*$", "", body, flags=re.M)
        output.append(f"`celldefine\n{body}\n`endcelldefine")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n\n".join(output) + "\n")
print(f"{len(modules)} cells in {len(args.flavours.split())} flavours, "
      f"{len(primitives)} UDPs, written to {args.output}")
