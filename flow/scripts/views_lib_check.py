"""Usage: views_lib_check.py --lib VIEW.lib --figures FIGURES.json [--load FF] [--bound PS] [--output-early PS]

Compares the port arcs of a Liberty view with the block's own timing at the same corner, as
views_figures.tcl read it from the final database.
"""
import argparse
import json
import re
import sys

INTERFACES = [
    ("llr", r"llr_"),
    ("dout", r"dout_"),
    ("status", r"status_"),
    ("ahb", r"ahb_"),
    ("reset", r".*_rst_n$"),
    ("scan", r"scan_|test_mode$"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def interface(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


# Liberty groups as nested dicts: {"type", "args", "attrs", "groups"}
TOKEN = re.compile(
    r"""\s*(?:
      (?P<open>(?P<gtype>\w+)\s*\((?P<gargs>[^)]*)\)\s*\{)
    | (?P<close>\})
    | (?P<complex>(?P<ctype>\w+)\s*\((?P<cargs>[^)]*)\)\s*;)
    | (?P<simple>(?P<name>\w+)\s*:\s*(?P<value>[^;\n]*?)\s*(?:;|\n))
    )""",
    re.VERBOSE,
)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = text.replace("\\\n", "")
    root = {"type": "", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        rest = text[position:]
        if not rest.strip():
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}: line {line} is not Liberty: {rest.strip().splitlines()[0][:80]}")
        position = match.end()
        if match.group("open"):
            group = {"type": match.group("gtype"), "args": match.group("gargs").strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif match.group("complex"):
            stack[-1]["attrs"][match.group("ctype")] = match.group("cargs").strip()
        else:
            stack[-1]["attrs"][match.group("name")] = match.group("value").strip().strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def table_value(table, templates, load):
    """A scalar, or a table over output load, read at the load."""
    values = numbers(table["attrs"]["values"])
    if table["args"] == "scalar":
        return values[0]
    template = templates.get(table["args"])
    if template is None or template["attrs"].get("variable_1") != "total_output_net_capacitance" \
            or "variable_2" in template["attrs"]:
        raise ValueError(f"table on template {table['args']} is not one over output load")
    index = numbers(table["attrs"].get("index_1", template["attrs"]["index_1"]))
    if len(index) != len(values):
        raise ValueError(f"table on template {table['args']} has {len(values)} values for {len(index)} loads")
    upper = next((i for i, point in enumerate(index) if point >= load), len(index) - 1)
    upper = max(upper, 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (load - low) / (high - low)


def liberty_arcs(path, load):
    library = parse_liberty(path)["groups"][0]
    if library["attrs"].get("time_unit") != "1ps" or library["attrs"].get("capacitive_load_unit") != "1,fF":
        raise ValueError(f"{path}: units are not ps and fF")
    templates = {group["args"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    arcs = {}
    clocks = {}
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")
    for pin in pins:
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clocks[(pin["args"], kind)] = table_value(tables["cell_rise"], templates, load)
                continue
            related = timing["attrs"].get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                value = max(table_value(tables[name], templates, load) for name in ("rise_constraint", "fall_constraint"))
                arcs[(pin["args"], kind.split("_")[0])] = (related, value)
            elif kind == "rising_edge":
                # A timer counts an output pin's own capacitance into the arc's load, and the model
                # puts the wire inside the block there.
                own = float(pin["attrs"].get("capacitance", 0.0))
                value = max(table_value(tables[name], templates, load + own) for name in ("cell_rise", "cell_fall"))
                arcs[(pin["args"], "clock_to_output")] = (related, value)
            else:
                raise ValueError(f"{path}: pin {pin['args']} has a timing_type {kind} that this check does not read")
    return arcs, clocks


def block_arcs(figures):
    """Arcs as write_timing_model forms them, from the paths of the block's own timing, in ps."""
    arcs = {}
    port_latency = {}
    for entry in figures["ports"]:
        report = entry["report"]
        if report is None:
            continue
        port = entry["port"]
        for check in report["checks"]:
            source = check["source_path"]
            target = check.get("target_clock_path") or []
            if check.get("source_clock_edge", "rise") != "rise" or check.get("target_clock_edge", "rise") != "rise":
                raise ValueError(f"{port}: a path on a falling clock edge, which this check does not read")
            if entry["direction"] == "input":
                if not target:
                    raise ValueError(f"{port}: a {entry['delay']} path to {check['endpoint']} without its clock path")
                data = check["data_arrival_time"] - source[0]["arrival"]
                latency = target[-1]["arrival"]
                if entry["delay"] == "max":
                    kind, value = "setup", data - latency + check["margin"]
                else:
                    kind, value = "hold", latency - data + check["margin"]
                clock = check["target_clock"]
            else:
                if entry["delay"] == "min":
                    arcs[(port, "clock_to_output_min")] = (check["source_clock"], check["data_arrival_time"] * 1e12)
                    continue
                kind, value = "clock_to_output", check["data_arrival_time"]
                clock = check["source_clock"]
                latency = check["source_clock_path"][-1]["arrival"]
            port_latency.setdefault((interface(port), clock), []).append(latency * 1e12)
            value *= 1e12
            if (port, kind) not in arcs or value > arcs[(port, kind)][1]:
                arcs[(port, kind)] = (clock, value)
    return arcs, port_latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="output load of the SDC, fF")
    parser.add_argument("--bound", type=float, default=1.0, help="largest difference of an arc, ps")
    parser.add_argument("--output-early", type=float, default=1.0,
                        help="how much earlier than the block a clock-to-output arc may read, ps")
    args = parser.parse_args()

    try:
        figures = json.load(open(args.figures))
        view, clock_paths = liberty_arcs(args.lib, args.load)
        block, port_latency = block_arcs(figures)
    except (OSError, ValueError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{args.lib} against the block at {figures['corner']}: bound {args.bound:.1f} ps, clock-to-output "
          f"{args.output_early:.1f} ps early, load {args.load:g} fF")

    # arcs on each side, port by port
    rows = {}
    for key in sorted(set(view) | set(block)):
        port, kind = key
        if kind == "clock_to_output_min":
            continue
        if key not in view:
            fail(f"{port}: the block has a {kind} arc of {block[key][1]:.1f} ps that the view lacks")
            continue
        if key not in block:
            fail(f"{port}: the view has a {kind} arc of {view[key][1]:.1f} ps that the block lacks")
            continue
        if view[key][0] != block[key][0]:
            fail(f"{port}: {kind} against {view[key][0]} in the view and {block[key][0]} in the block")
        difference = view[key][1] - block[key][1]
        early = args.output_early if kind == "clock_to_output" else args.bound
        if difference > args.bound or -difference > early:
            fail(f"{port}: {kind} {view[key][1]:.1f} ps in the view, {block[key][1]:.1f} ps in the block "
                 f"({difference:+.1f} ps)")
        row = rows.setdefault((interface(port), kind, block[key][0]), [0, None, None, 0.0])
        row[0] += 1
        row[1] = view[key][1] if row[1] is None else max(row[1], view[key][1])
        row[2] = block[key][1] if row[2] is None else max(row[2], block[key][1])
        row[3] = difference if abs(difference) > abs(row[3]) else row[3]
        if kind == "clock_to_output" and (port, "clock_to_output_min") in block:
            minimum = block[(port, "clock_to_output_min")][1]
            if len(row) == 4:
                row.append(minimum)
            else:
                row[4] = min(row[4], minimum)
    if not rows:
        fail("no arc compared")

    print(f"{'interface':10} {'arc':16} {'clock':11} {'ports':>5} {'view':>9} {'block':>9} {'diff':>6} {'block min':>9}")
    for (name, kind, clock), row in sorted(rows.items()):
        minimum = f"{row[4]:9.1f}" if len(row) > 4 else ""
        print(f"{name:10} {kind:16} {clock:11} {row[0]:5d} {row[1]:9.1f} {row[2]:9.1f} {row[3]:+6.1f} {minimum:>9}")

    # clock latency at the registers, for the top's balancing, and the view's clock tree paths
    print(f"{'clock':11} {'registers':>9} {'early min':>9} {'mean':>9} {'late max':>9} {'spread':>9}")
    for clock, pins in sorted(figures["registers"].items()):
        if not pins:
            fail(f"{clock} reaches no register")
            continue
        mean = sum((early + late) / 2 for early, late in pins) / len(pins)
        early = min(pin[0] for pin in pins)
        late = max(pin[1] for pin in pins)
        print(f"{clock:11} {len(pins):9d} {early:9.1f} {mean:9.1f} {late:9.1f} {late - early:9.1f}")
        for kind, value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            if (clock, kind) not in clock_paths:
                fail(f"the view has no {kind} at {clock}")
            elif abs(clock_paths[(clock, kind)] - value) > args.bound:
                fail(f"{clock}: {kind} {clock_paths[(clock, kind)]:.1f} ps in the view, {value:.1f} ps at the registers")
    print(f"{'interface':10} {'clock':11} {'port registers latency, min to max':>36}")
    for (name, clock), values in sorted(port_latency.items()):
        print(f"{name:10} {clock:11} {min(values):17.1f} {max(values):17.1f}")

    if failures:
        print(f"FAIL: {len(failures)} differences between {args.lib} and the block")
        return 1
    print(f"PASS: every port arc of {args.lib} lies within its bound of the block's own timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
