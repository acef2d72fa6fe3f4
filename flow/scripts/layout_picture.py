"""Usage: openroad -python -exit layout_picture.py --odb ROUTED.odb --out PNG"""
import argparse
import os
import sys
import traceback

import numpy as np
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas, ramp  # noqa: E402

TILE_UM = 5.0
DENSITY_STOPS = [(255, 255, 255), (214, 226, 214), (150, 178, 156), (84, 120, 100)]
MACRO_FILL = (226, 230, 240)
MACRO_EDGE = (40, 50, 80)
PIN_FACE = (40, 90, 200)
KEEPOUT = (120, 120, 120)

# clock nets by the number of sinks below them: line width in pixels, colour and opacity
CLOCK_TIERS = [
    (512, 4, (140, 0, 100), 1.0),
    (64, 2, (225, 30, 150), 1.0),
    (1, 1, (235, 110, 185), 0.45),
]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\/", "/").removesuffix("/u_macro")


def read_block(path):
    if not os.path.isfile(path):
        raise InputError(f"missing input {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise InputError(f"{path} holds no design")
    return db.getChip().getBlock()


def single_stage(inst):
    """Buffers, inverters and delay cells: one input, one output, no state."""
    master = inst.getMaster()
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not master.isSequential() and not master.isBlock():
        return outputs[0].getNet()
    return None


def clock_tree(block):
    """Nets from the clock ports through buffers, each with the number of sinks below it."""
    roots = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
    if not roots:
        raise InputError("no port drives a clock net")
    order, children, own_sinks, seen = [], {}, {}, set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        order.append(net)
        children[net.getId()] = []
        own_sinks[net.getId()] = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            below = single_stage(iterm.getInst())
            if below is not None:
                children[net.getId()].append(below)
                stack.append(below)
            else:
                own_sinks[net.getId()] += 1
    sinks = {}
    for net in reversed(order):
        sinks[net.getId()] = own_sinks[net.getId()] + sum(sinks[child.getId()] for child in children[net.getId()])
    return [(net, sinks[net.getId()]) for net in order], [root.getName() for root in roots]


def wire_boxes(net, units):
    """Routed wire segments of a net in um, vias left out."""
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                box = shape.shape
                boxes.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
    return boxes


class Panel:
    def __init__(self, die, left, top, size):
        self.die = die
        self.left = left
        self.top = top
        self.scale = size / max(die[2] - die[0], die[3] - die[1])

    def box(self, box):
        return (self.left + (box[0] - self.die[0]) * self.scale, self.top + (self.die[3] - box[3]) * self.scale,
                self.left + (box[2] - self.die[0]) * self.scale, self.top + (self.die[3] - box[1]) * self.scale)


def draw_line(canvas, panel, box, width, colour, alpha):
    """A wire segment as a line of a fixed pixel width along its long side."""
    x0, y0, x1, y1 = panel.box(box)
    if x1 - x0 >= y1 - y0:
        middle = (y0 + y1) / 2
        canvas.fill((x0, middle - width / 2, max(x1, x0 + 1), middle + width / 2), colour, alpha)
    else:
        middle = (x0 + x1) / 2
        canvas.fill((middle - width / 2, y0, middle + width / 2, max(y1, y0 + 1)), colour, alpha)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    block = read_block(args.odb)
    units = block.getDbUnitsPerMicron()

    def um(box):
        return tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    die = um(block.getDieArea())
    macros, cells = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [um(iterm.getBBox()) for iterm in inst.getITerms()
                    if iterm.getSigType() not in ("POWER", "GROUND")]
            face = (min(box[0] for box in pins), min(box[1] for box in pins),
                    max(box[2] for box in pins), max(box[3] for box in pins)) if pins else None
            macros.append((plain(inst.getName()), um(inst.getBBox()), face))
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") and inst.isPlaced():
            cells.append(um(inst.getBBox()))
    if not macros:
        raise InputError(f"{args.odb} has no macros")
    if not cells:
        raise InputError(f"{args.odb} has no placed standard cells")
    keepouts = [um(blockage.getBBox()) for blockage in block.getBlockages()]
    if not keepouts:
        raise InputError(f"{args.odb} has no placement blockage for the keep-out")
    tree, roots = clock_tree(block)
    routed = sum(1 for net, _ in tree if net.getWire() is not None)
    if not routed:
        raise InputError(f"{args.odb} has no routed clock nets")

    # cell area per tile, as a share of the tile
    columns = int(np.ceil((die[2] - die[0]) / TILE_UM))
    rows = int(np.ceil((die[3] - die[1]) / TILE_UM))
    area = np.zeros((rows, columns))
    for box in cells:
        column = min(int(((box[0] + box[2]) / 2 - die[0]) / TILE_UM), columns - 1)
        row = min(int(((box[1] + box[3]) / 2 - die[1]) / TILE_UM), rows - 1)
        area[row, column] += (box[2] - box[0]) * (box[3] - box[1])
    density = area / TILE_UM ** 2

    canvas = Canvas(800, 880)
    title = os.path.basename(os.path.dirname(os.path.abspath(args.odb)))
    canvas.label(20, 8, f"ldpc_slice {title}: cell density, macros and clock tree", size=2)
    canvas.label(20, 32, f"from {os.path.basename(args.odb)} of {title}: {len(cells):,} logic cells, "
                         f"{len(tree):,} clock nets from {' and '.join(roots)}", (70, 70, 70), size=0)
    panel = Panel(die, 30, 52, 740)

    for row in range(rows):
        for column in range(columns):
            if density[row, column] > 0:
                x = die[0] + column * TILE_UM
                y = die[1] + row * TILE_UM
                canvas.fill(panel.box((x, y, x + TILE_UM, y + TILE_UM)), ramp(DENSITY_STOPS, density[row, column]))

    for keepout in keepouts:
        canvas.fill(panel.box(keepout), (255, 255, 255))
        canvas.hatch(panel.box(keepout), KEEPOUT, spacing=6)
        canvas.frame(panel.box(keepout), KEEPOUT, 2)
    for name, box, face in macros:
        canvas.fill(panel.box(box), MACRO_FILL)
    canvas.frame(panel.box(die), (0, 0, 0))

    # thin nets first, so that the trunk stays on top
    for floor, width, colour, alpha in reversed(CLOCK_TIERS):
        ceiling = min([tier[0] for tier in CLOCK_TIERS if tier[0] > floor], default=None)
        for net, sinks in tree:
            if sinks >= floor and (ceiling is None or sinks < ceiling):
                for box in wire_boxes(net, units):
                    draw_line(canvas, panel, box, width, colour, alpha)

    for name, box, face in macros:
        canvas.frame(panel.box(box), MACRO_EDGE, 2)
        if face:
            x0, y0, x1, y1 = panel.box(face)
            if x1 - x0 < y1 - y0:
                canvas.fill(((x0 + x1) / 2 - 2, y0, (x0 + x1) / 2 + 2, y1), PIN_FACE)
            else:
                canvas.fill((x0, (y0 + y1) / 2 - 2, x1, (y0 + y1) / 2 + 2), PIN_FACE)
        x0, y0, x1, y1 = panel.box(box)
        short = name.removeprefix("u_")
        canvas.label((x0 + x1) / 2, (y0 + y1) / 2, short, MACRO_EDGE, size=2, upright=y1 - y0 > x1 - x0)
    for keepout in keepouts:
        x0, y0, x1, y1 = panel.box(keepout)
        canvas.label(x1 - 2, y0 - 3, "keep-out", (60, 60, 60), size=1, align="right", valign="bottom")

    # legend
    top = 802
    canvas.label(20, top, f"logic cell area per {TILE_UM:g} um tile:", size=0)
    x = 20 + canvas.text_width(f"logic cell area per {TILE_UM:g} um tile:", 0) + 10
    for step in range(0, 101, 2):
        canvas.fill((x + step * 1.6, top + 1, x + step * 1.6 + 3.2, top + 13), ramp(DENSITY_STOPS, step / 100))
    canvas.frame((x, top + 1, x + 163, top + 13), (120, 120, 120))
    for percent in (0, 50, 100):
        canvas.label(x + percent * 1.6, top + 15, f"{percent}%", size=0, align="centre")
    x += 190
    canvas.fill((x, top + 1, x + 20, top + 13), MACRO_FILL)
    canvas.frame((x, top + 1, x + 20, top + 13), MACRO_EDGE, 2)
    canvas.label(x + 26, top, "SRAM macro", size=0)
    x += 26 + canvas.text_width("SRAM macro", 0) + 16
    canvas.fill((x, top + 5, x + 20, top + 9), PIN_FACE)
    canvas.label(x + 26, top, "pin face", size=0)
    x += 26 + canvas.text_width("pin face", 0) + 16
    canvas.fill((x, top + 1, x + 20, top + 13), (255, 255, 255))
    canvas.hatch((x, top + 1, x + 20, top + 13), KEEPOUT, spacing=6)
    canvas.frame((x, top + 1, x + 20, top + 13), KEEPOUT, 1)
    canvas.label(x + 26, top, "keep-out", size=0)
    top += 34
    canvas.label(20, top, "clock nets by sinks below them:", size=0)
    x = 20 + canvas.text_width("clock nets by sinks below them:", 0) + 10
    for floor, width, colour, alpha in CLOCK_TIERS:
        ceiling = min([tier[0] for tier in CLOCK_TIERS if tier[0] > floor], default=None)
        count = sum(1 for _, sinks in tree if sinks >= floor and (ceiling is None or sinks < ceiling))
        text = (f"{floor:,}+" if ceiling is None else f"{floor}-{ceiling - 1}") + f" ({count:,} nets)"
        canvas.fill((x, top + 7 - width / 2, x + 24, top + 7 + width / 2), colour, alpha)
        canvas.label(x + 30, top, text, size=0)
        x += 30 + canvas.text_width(text, 0) + 18

    generator = "flow/scripts/layout_picture.py (make layout-picture)"
    canvas.label(780, 866, f"generated by {generator}", (120, 120, 120), size=0, align="right", valign="middle")
    canvas.save(args.out, f"generated by {generator} from {args.odb}")
    print(f"wrote {args.out}: {len(macros)} macros, {len(cells)} logic cells, {len(tree)} clock nets "
          f"({routed} routed)")


# openroad -python ignores sys.exit, so the status leaves through os._exit.
try:
    main()
    status = 0
except InputError as error:
    print(f"FAIL: layout_picture: {error}")
    status = 1
except SystemExit as error:
    status = error.code if isinstance(error.code, int) else 1
except BaseException:
    traceback.print_exc()
    print("FAIL: layout_picture could not run")
    status = 1
sys.stdout.flush()
os._exit(status)
