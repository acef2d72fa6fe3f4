"""Usage: views_sdc.py FUNC_SDC VIEWS_SDC

Writes the functional SDC for write_timing_model. The timing model leaves port delays out, so the
budgets count from the clock alone here, and the helper that finds the mean clock arrival is not
read. The driving cell goes, since the model would count its delay into every arc.
"""
import re
import sys

source, target = sys.argv[1:3]

kept = []
dropped = []
for line in open(source):
    if re.match(r"\s*source\s+\S*/sdc\.tcl\s*$", line) or re.match(r"\s*set_driving_cell\b", line):
        dropped.append(line.strip())
        continue
    kept.append(re.sub(r"\[at_mean_arrival (\w+)\]", r"[list -clock \1]", line))

text = "".join(kept)
for word in ("at_mean_arrival", "mean_clock_arrival", "set_driving_cell"):
    if word in text:
        sys.exit(f"FAIL: {word} is still in the views SDC written from {source}")

with open(target, "w") as stream:
    stream.write(f"# written by flow/scripts/views_sdc.py from {source}\n")
    stream.write(text)
print(f"{target}: dropped {len(dropped)} lines ({'; '.join(dropped)})")
