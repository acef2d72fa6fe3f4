"""Usage: openroad -python -exit check_floorplan.py --floorplan FLOORPLAN.odb PLACED.odb"""
import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
KEEPOUT_UM = 20.0
MACRO_SPACING_UM = 14.0
TOP_SIGNAL_LAYER = "M7"
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
RESET_PORTS = {"core_rst_n", "fabric_rst_n"}

PIN_SIDES = [
    ("west", ["llr_*"]),
    ("east", ["dout_*", "status_*"]),
    ("south", ["ahb_*", "fabric_clk", "fabric_rst_n"]),
    ("north", ["core_clk", "core_rst_n", "scan_*", "test_mode"]),
]

# instance pattern, pin face, and the core edge the macro must touch, if any
MACROS = [
    ("u_llr_ram_[01]/u_macro", "fakeram_256x128", "east", "west"),
    ("u_post_ram_[012]/u_macro", "fakeram7_64x256", "east", None),
    ("u_post_ram_[345]/u_macro", "fakeram7_64x256", "west", None),
    ("u_check_ram_[01]/u_macro", "fakeram_256x128", "west", "east"),
]

CHAIN_CLOCKS = ["core_clk"] * 7 + ["fabric_clk"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def plain(name):
    return name.replace("\\/", "/")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_block(path):
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, db.getChip().getBlock()


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_um(box, units):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def check_utilization(block):
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / units ** 2
    percent = 100.0 * used / core_area
    print(f"utilization at floorplan: {percent:.1f}% ({used:.0f} of {core_area:.0f} um2)")
    if abs(percent - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {percent:.1f}% is outside {UTILIZATION}% +-{UTILIZATION_TOLERANCE}")
    width, height = core.dx() / units, core.dy() / units
    aspect = max(width, height) / min(width, height)
    print(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    if aspect > 1.25:
        fail(f"core aspect {aspect:.3f} exceeds 1.25")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_keepout(block, legal):
    units = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), units)
    keepout = [die[2] - KEEPOUT_UM, die[1], die[2], die[1] + KEEPOUT_UM]

    def covers(box):
        return (box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
                and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3)

    if not any(not blockage.isSoft() and covers(box_um(blockage.getBBox(), units)) for blockage in block.getBlockages()):
        fail("no hard placement blockage covers the south-east keep-out")
    for layer in KEEPOUT_LAYERS:
        if not any(obstruction.getBBox().getTechLayer().getName() == layer
                   and covers(box_um(obstruction.getBBox(), units)) for obstruction in block.getObstructions()):
            fail(f"no {layer} routing obstruction covers the keep-out")
    for inst in block.getInsts():
        if not legal and not inst.isFixed():
            continue
        if inst.isPlaced() and overlaps(box_um(inst.getBBox(), units), keepout):
            fail(f"{plain(inst.getName())} lies in the keep-out")
    for row in block.getRows():
        if overlaps(box_um(row.getBBox(), units), keepout):
            fail(f"row {row.getName()} reaches into the keep-out")
    for net in block.getNets():
        for special in net.getSWires():
            for wire in special.getWires():
                if overlaps(box_um(wire, units), keepout):
                    layer = wire.getTechLayer().getName() if wire.getTechLayer() else "via"
                    fail(f"{net.getName()} has a {layer} strap in the keep-out")
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if overlaps(box_um(box, units), keepout):
                    fail(f"pin {bterm.getName()} lies in the keep-out")


def pin_side(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] < 1e-3 else None


def check_pins(block, tech):
    units = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), units)
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in PIN_SIDES if matches(name, patterns)]
        if not wanted:
            fail(f"pin {name} has no assigned edge")
            continue
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if not boxes:
            fail(f"pin {name} is not placed")
            continue
        for box in boxes:
            side = pin_side(box_um(box, units), die)
            if side != wanted[0]:
                fail(f"pin {name} is on the {side or 'inside'} edge, not the {wanted[0]} edge")
            layer = box.getTechLayer()
            if layer.getRoutingLevel() == 0 or layer.getRoutingLevel() > top:
                fail(f"pin {name} is on {layer.getName()}, above {TOP_SIGNAL_LAYER}")


def pin_face(inst, units):
    box = box_um(inst.getBBox(), units)
    centre_x = sum(iterm.getBBox().xCenter() for iterm in inst.getITerms()
                   if iterm.getSigType() == "SIGNAL") / units
    count = sum(1 for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")
    centre_x /= max(count, 1)
    return "east" if centre_x > (box[0] + box[2]) / 2 else "west"


def check_macros(block):
    units = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), units)
    die = box_um(block.getDieArea(), units)
    placed = {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    found = {}
    for pattern, master, face, edge in MACROS:
        names = sorted(name for name in placed if fnmatch.fnmatchcase(name, pattern))
        expected = len(re.search(r"\[(\w+)\]", pattern).group(1))
        if len(names) != expected:
            fail(f"{len(names)} macros match {pattern}, {expected} expected")
        for name in names:
            inst = placed[name]
            found[name] = inst
            if inst.getMaster().getName() != master:
                fail(f"{name} is a {inst.getMaster().getName()}, not a {master}")
            actual = pin_face(inst, units)
            if actual != face:
                fail(f"{name} ({inst.getOrient()}) has its pins facing {actual}, not {face}")
            box = box_um(inst.getBBox(), units)
            if edge == "west" and abs(box[0] - core[0]) > 1e-3:
                fail(f"{name} is not flush with the west core edge")
            if edge == "east" and abs(box[2] - core[2]) > 1e-3:
                fail(f"{name} is not flush with the east core edge")
            if box[1] < die[1] + KEEPOUT_UM and box[2] > die[2] - KEEPOUT_UM:
                fail(f"{name} is not above the keep-out")
    if len(placed) != len(found):
        fail(f"unexpected macros: {sorted(set(placed) - set(found))}")

    boxes = {name: box_um(inst.getBBox(), units) for name, inst in found.items()}
    middle = (core[1] + core[3]) / 2
    ring = [boxes[name] for name in boxes if name.startswith("u_llr_ram_")]
    if ring and abs((min(box[1] for box in ring) + max(box[3] for box in ring)) / 2 - middle) > 5.0:
        fail("the llr ring memories are not stacked at mid-height")
    left = [boxes[f"u_post_ram_{bank}/u_macro"] for bank in range(3) if f"u_post_ram_{bank}/u_macro" in boxes]
    right = [boxes[f"u_post_ram_{bank}/u_macro"] for bank in range(3, 6) if f"u_post_ram_{bank}/u_macro" in boxes]
    if left and right and max(box[2] for box in left) >= min(box[0] for box in right):
        fail("posterior banks 0 to 2 are not in a column west of banks 3 to 5")
    if len({round(box[0], 3) for box in left}) > 1 or len({round(box[0], 3) for box in right}) > 1:
        fail("a posterior bank column is not aligned")

    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            first, second = boxes[name], boxes[other]
            gap_x = max(second[0] - first[2], first[0] - second[2])
            gap_y = max(second[1] - first[3], first[1] - second[3])
            gap = max(gap_x, gap_y)
            if gap < MACRO_SPACING_UM - 1e-3:
                fail(f"{name} and {other} are {gap:.2f} um apart, under {MACRO_SPACING_UM} um")


def check_settings(settings, tech):
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in levels or high not in levels:
        fail(f"routing layers {low} to {high} are not both set to metal layers")
        return
    if high != TOP_SIGNAL_LAYER:
        fail(f"MAX_ROUTING_LAYER is {high}, not {TOP_SIGNAL_LAYER}")
    if levels[low] < levels["M1"] or levels[low] > levels[high]:
        fail(f"MIN_ROUTING_LAYER {low} is outside M1 to {high}")
    print(f"signal routing layers {low} to {high}")


# chains
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(master):
    return re.match(r"^(BUF|HB|CKBUF)", master.getName()) is not None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(128):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def first_stage(flop, domain):
    pending = [flop.findITerm("D").getNet()]
    for _ in range(4):
        following = []
        for net in pending:
            if net is None:
                continue
            if any(bterm.getName() in RESET_PORTS for bterm in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"^(SDF|DFF|ASYNC_DFF)", inst.getMaster().getName()):
                    if clock_root(inst.findITerm("CLK")) != domain:
                        return True
                    continue
                following.extend(term.getNet() for term in inst.getITerms()
                                 if term.isInputSignal() and term.getNet() is not None)
        pending = following
    return False


def scan_loads(net):
    """Scan inputs and scan outputs reached from a net through buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_buffer(inst.getMaster()):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    if not flops:
        fail("no scan flops")
        return
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|ASYNC_DFF)", inst.getMaster().getName())]
    for inst in plain_flops:
        fail(f"{plain(inst.getName())} ({inst.getMaster().getName()}) is not a scan flop")
    scan_enable = block.findNet("scan_en")
    visited = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        members = []
        loads = scan_loads(scan_in.getNet())
        end = None
        while True:
            if len(loads) != 1:
                fail(f"chain {chain} forks or stops after {len(members)} flops ({len(loads)} loads)")
                break
            load = loads[0]
            if isinstance(load, str):
                end = load
                break
            if load.getName() in visited:
                fail(f"chain {chain} reaches {plain(load.getName())} twice")
                break
            visited.add(load.getName())
            members.append(load)
            loads = scan_loads(load.findITerm("QN").getNet())
        if end is not None and end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}, not scan_out[{chain}]")
        domains = {clock_root(flop.findITerm("CLK")) for flop in members}
        if domains != {clock}:
            fail(f"chain {chain} is clocked from {sorted(str(domain) for domain in domains)}, not only {clock}")
        for flop in members:
            se = flop.findITerm("SE").getNet()
            reached = se
            while reached is not None and reached != scan_enable and driver_of(reached) is not None \
                    and is_buffer(driver_of(reached).getInst().getMaster()):
                reached = driver_of(reached).getInst().findITerm("A").getNet()
            if reached != scan_enable:
                fail(f"{plain(flop.getName())} has SE off scan_en")
                break
        if members and first_stage(members[-1], clock):
            fail(f"chain {chain} ends on the synchronizer stage {plain(members[-1].getName())}")
        print(f"chain {chain}: {len(members)} flops on {clock}")
    missing = [flop for flop in flops if flop.getName() not in visited]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {plain(missing[0].getName())}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan database, for the starting utilization")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legal yet, so only fixed cells are held out of the keep-out")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "config.mk"))
    parser.add_argument("placed")
    args = parser.parse_args()

    db, block = read_block(args.placed)
    tech = db.getTech()
    _, floorplan = read_block(args.floorplan)
    check_utilization(floorplan)
    check_keepout(block, not args.global_placement)
    check_pins(block, tech)
    check_macros(block)
    check_settings(flow_settings(args.config), tech)
    check_chains(block)

    if failures:
        print(f"check_floorplan: {len(failures)} failures in {args.placed}")
        return 1
    print(f"check_floorplan: passed on {args.placed}")
    return 0


# openroad -python ignores sys.exit, so the status leaves through os._exit.
try:
    status = main()
except BaseException as error:
    print(f"FAIL: check_floorplan could not run: {error!r}")
    status = 1
sys.stdout.flush()
os._exit(status)
