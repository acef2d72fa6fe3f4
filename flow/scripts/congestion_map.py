"""Usage: openroad -python -exit congestion_map.py --odb ROUTED.odb --drc 5_route_drc.rpt --congestion congestion*.rpt --out PNG"""
import argparse
import fnmatch
import os
import re
import sys
import traceback
from collections import Counter, defaultdict

import numpy as np
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_canvas import Canvas  # noqa: E402

GROUPS = {
    "Short": "shorts",
    "Cut Short": "shorts",
    "Metal Spacing": "spacing",
    "Lef58CutSpacingTable": "spacing",
    "Lef58EolKeepOut": "end of line",
    "Lef58SpacingEndOfLine": "end of line",
    "Recheck": "recheck",
}
GROUP_ORDER = ["shorts", "spacing", "end of line", "recheck", "other"]
SUPPLY_NETS = {"net:VDD", "net:VSS"}
HALO_UM = 5.0
STRAP_LAYER = "M5"
STRAP_MARGIN_UM = 0.1
TILE_UM = 4.0

# west to east
COLUMNS = ["u_llr_ram_*", "u_post_ram_[012]", "u_post_ram_[345]", "u_check_ram_*"]
CHANNELS = ["west channel", "centre channel", "east channel"]

# markers per tile, lower bound of each bin
COUNT_BINS = [1, 2, 4, 8, 16, 32]
COUNT_COLOURS = [(255, 236, 150), (254, 196, 79), (250, 140, 55), (226, 50, 30), (170, 0, 40), (80, 0, 50)]
REPORT_COLOURS = [(160, 200, 240), (100, 160, 225), (50, 115, 205), (20, 70, 170), (0, 30, 110)]
MACRO_EDGE = (60, 60, 70)
PIN_FACE = (30, 140, 60)


class ReportError(Exception):
    pass


RECORD = re.compile(r"^violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
COMMENT = re.compile(r"^\s+comment: (.*)$")
BOX = re.compile(r"^\s+bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)\s*$")


def read_report(path):
    """Markers of a DRC-format report: type, sources, comment, box in um and layer."""
    markers = []
    marker = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = RECORD.match(line)
            if match:
                if marker is not None:
                    raise ReportError(f"{path}:{number}: marker without a bbox line before it")
                marker = {"type": match.group(1), "sources": [], "comment": ""}
                continue
            if marker is None:
                raise ReportError(f"{path}:{number}: line outside a marker: {line.rstrip()}")
            if SOURCES.match(line):
                marker["sources"] = SOURCES.match(line).group(1).split()
            elif COMMENT.match(line):
                marker["comment"] = COMMENT.match(line).group(1)
            elif BOX.match(line):
                match = BOX.match(line)
                marker["box"] = tuple(float(match.group(index)) for index in range(1, 5))
                marker["layer"] = match.group(5)
                markers.append(marker)
                marker = None
            else:
                raise ReportError(f"{path}:{number}: cannot parse: {line.rstrip()}")
    if marker is not None:
        raise ReportError(f"{path}: ends inside a marker")
    return markers


def read_congestion(paths):
    """Overflowing gcells of each global route report, labelled by the extra iteration it follows."""
    reports = []
    for path in paths:
        stem = os.path.basename(path).rsplit(".", 1)[0]
        match = re.fullmatch(r"congestion-(\d+)", stem)
        if match:
            order, label = int(match.group(1)), f"after iteration {match.group(1)}"
        elif stem == "congestion":
            order, label = 10 ** 6, "final"
        else:
            raise ReportError(f"{path}: not a global route congestion report (congestion.rpt or congestion-N.rpt)")
        cells = read_report(path)
        for cell in cells:
            match = re.search(r"overflow:(\d+)", cell["comment"])
            if not match or "congestion" not in cell["type"]:
                raise ReportError(f"{path}: gcell at {cell['box'][:2]} has no congestion overflow")
            cell["overflow"] = int(match.group(1))
        reports.append((order, label, cells))
    return [(label, cells) for _, label, cells in sorted(reports)]


def plain(name):
    return name.replace("\\/", "/").removesuffix("/u_macro")


def read_floorplan(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise ReportError(f"{path} holds no design")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def um(box):
        return tuple(value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    macros = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        pins = [um(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        if not pins:
            raise ReportError(f"{plain(inst.getName())} has no signal pins")
        face = (min(box[0] for box in pins), min(box[1] for box in pins),
                max(box[2] for box in pins), max(box[3] for box in pins))
        macros.append({"name": plain(inst.getName()), "box": um(inst.getBBox()), "face": face})
    # logic cells by centre, fillers and taps left out
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        box = um(inst.getBBox())
        cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, (box[2] - box[0]) * (box[3] - box[1])))

    keepouts = [um(blockage.getBBox()) for blockage in block.getBlockages()]
    if not keepouts:
        raise ReportError(f"{path} has no placement blockage for the keep-out")

    # vertical supply straps on the strap layer, where the via stacks from the rails land
    straps = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == STRAP_LAYER and box.getDY() > box.getDX():
                    straps.add((box.xMin() / units, box.xMax() / units))
    if not straps:
        raise ReportError(f"{path} has no {STRAP_LAYER} supply straps")
    return um(block.getDieArea()), sorted(macros, key=lambda macro: macro["name"]), keepouts, sorted(straps), cells


def widen(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Regions:
    """Macro halos first, then bands across the die between and within the macro columns."""

    def __init__(self, die, macros):
        self.die = die
        self.macros = macros
        columns = []
        for pattern in COLUMNS:
            members = [macro for macro in macros if fnmatch.fnmatchcase(macro["name"], pattern)]
            if not members:
                raise ReportError(f"no macro matches {pattern}")
            columns.append((min(macro["box"][0] for macro in members), max(macro["box"][2] for macro in members)))
        self.columns = columns
        self.channels = [(columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
        self.names = [macro["name"] for macro in macros] + CHANNELS + ["bank column gaps", "west and east edges"]

    def of(self, x, y):
        for macro in self.macros:
            if inside(x, y, widen(macro["box"], HALO_UM)):
                return macro["name"], inside(x, y, widen(macro["face"], HALO_UM))
        for name, (left, right) in zip(CHANNELS, self.channels):
            if left <= x < right:
                return name, False
        if self.columns[1][0] <= x < self.columns[1][1] or self.columns[2][0] <= x < self.columns[2][1]:
            return "bank column gaps", False
        return "west and east edges", False

    def areas(self, step=0.5):
        area = Counter()
        for x in np.arange(self.die[0] + step / 2, self.die[2], step):
            for y in np.arange(self.die[1] + step / 2, self.die[3], step):
                area[self.of(x, y)[0]] += step * step
        return area


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def group_of(marker):
    return GROUPS.get(marker["type"], "other")


def print_tables(regions, markers, reports, logic_cells, drc_path):
    groups = [group for group in GROUP_ORDER if any(group_of(marker) == group for marker in markers)]
    counts = defaultdict(Counter)
    for marker in markers:
        region, at_face = regions.of(*centre(marker["box"]))
        counts[region][group_of(marker)] += 1
        counts[region]["total"] += 1
        counts[region]["pin face"] += at_face
        counts[region]["supply"] += bool(SUPPLY_NETS & set(marker["sources"]))
    gcells = defaultdict(set)
    for _, cells in reports:
        for cell in cells:
            gcells[regions.of(*centre(cell["box"]))[0]].add(cell["box"])
    areas = regions.areas()
    cell_areas = Counter()
    for x, y, area in logic_cells:
        cell_areas[regions.of(x, y)[0]] += area

    print(f"markers of {drc_path} by region (macro outlines widened by {HALO_UM:g} um, marker centres)")
    columns = ["um2", "cell um2"] + groups + ["total", "/1000 um2", "/1000 cell um2", "at pin face", "VDD/VSS",
                                              "grt gcells"]
    widths = [max(len(column), 6) for column in columns]
    print(f"{'region':<22}" + "".join(f"{column:>{width + 2}}" for column, width in zip(columns, widths)))
    totals = Counter()
    for name in regions.names:
        row = counts[name]
        values = [f"{areas[name]:.0f}", f"{cell_areas[name]:.0f}"] + [str(row[group]) for group in groups] + [
            str(row["total"]), f"{1000 * row['total'] / areas[name]:.1f}" if areas[name] else "-",
            f"{1000 * row['total'] / cell_areas[name]:.1f}" if cell_areas[name] else "-",
            str(row["pin face"]) if name in (macro["name"] for macro in regions.macros) else "-",
            str(row["supply"]), str(len(gcells[name]))]
        print(f"{name:<22}" + "".join(f"{value:>{width + 2}}" for value, width in zip(values, widths)))
        for key in list(groups) + ["total", "pin face", "supply"]:
            totals[key] += row[key]
        totals["um2"] += areas[name]
        totals["gcells"] += len(gcells[name])
    cell_total = sum(cell_areas.values())
    values = [f"{totals['um2']:.0f}", f"{cell_total:.0f}"] + [str(totals[group]) for group in groups] + [
        str(totals["total"]), f"{1000 * totals['total'] / totals['um2']:.1f}",
        f"{1000 * totals['total'] / cell_total:.1f}", str(totals["pin face"]),
        str(totals["supply"]), str(totals["gcells"])]
    print(f"{'all':<22}" + "".join(f"{value:>{width + 2}}" for value, width in zip(values, widths)))

    print()
    print("markers by type and layer")
    layers = sorted({marker["layer"] for marker in markers}, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0)))
    by_layer = defaultdict(Counter)
    for marker in markers:
        by_layer[marker["type"]][marker["layer"]] += 1
    print(f"{'type':<24}" + "".join(f"{layer:>6}" for layer in layers) + f"{'total':>7}")
    for kind in sorted(by_layer, key=lambda kind: -sum(by_layer[kind].values())):
        print(f"{kind:<24}" + "".join(f"{by_layer[kind][layer]:>6}" for layer in layers)
              + f"{sum(by_layer[kind].values()):>7}")

    print()
    print("global route gcells with overflow by report")
    for label, cells in reports:
        places = [regions.of(*centre(cell["box"])) for cell in cells]
        where = Counter(name for name, _ in places)
        spread = ", ".join(f"{name} {count}" for name, count in where.most_common())
        print(f"{label:<22}{len(cells):>5}  at a pin face {sum(at_face for _, at_face in places)}, {spread}")


def print_strap_share(markers, straps, die):
    columns = []
    for left, right in straps:
        left, right = left - STRAP_MARGIN_UM, right + STRAP_MARGIN_UM
        if columns and left <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], right)
        else:
            columns.append([left, right])
    edges = np.array(columns)
    share = (edges[:, 1] - edges[:, 0]).sum() / (die[2] - die[0])

    def on_strap(marker):
        x = centre(marker["box"])[0]
        index = np.searchsorted(edges[:, 0], x, side="right") - 1
        return index >= 0 and x <= edges[index, 1]

    shares = {}
    print()
    print(f"markers centred within {STRAP_MARGIN_UM:g} um of a {STRAP_LAYER} supply strap, whose columns cover "
          f"{100 * share:.1f}% of the die width")
    for group in GROUP_ORDER + ["all"]:
        chosen = [marker for marker in markers if group in ("all", group_of(marker))]
        if chosen:
            count = sum(on_strap(marker) for marker in chosen)
            shares[group] = count / len(chosen)
            print(f"{group:<22}{count:>6} of {len(chosen):>5}  {100 * count / len(chosen):5.1f}%")
    return shares, share


def tile_counts(markers, die, tile):
    columns = int(np.ceil((die[2] - die[0]) / tile))
    rows = int(np.ceil((die[3] - die[1]) / tile))
    counts = np.zeros((rows, columns), dtype=int)
    for marker in markers:
        x, y = centre(marker["box"])
        column = min(max(int((x - die[0]) / tile), 0), columns - 1)
        row = min(max(int((y - die[1]) / tile), 0), rows - 1)
        counts[row, column] += 1
    return counts


def count_colour(count):
    colour = None
    for bound, rgb in zip(COUNT_BINS, COUNT_COLOURS):
        if count >= bound:
            colour = rgb
    return colour


class Panel:
    """A die-sized map placed on the canvas, um to pixels with y upwards."""

    def __init__(self, canvas, die, left, top, size):
        self.canvas = canvas
        self.die = die
        self.left = left
        self.top = top
        self.scale = size / max(die[2] - die[0], die[3] - die[1])

    def point(self, x, y):
        return self.left + (x - self.die[0]) * self.scale, self.top + (self.die[3] - y) * self.scale

    def box(self, box):
        x0, y0 = self.point(box[0], box[3])
        x1, y1 = self.point(box[2], box[1])
        return x0, y0, x1, y1

    def tiles(self, counts, tile):
        for row, column in zip(*np.nonzero(counts)):
            x = self.die[0] + column * tile
            y = self.die[1] + row * tile
            self.canvas.fill(self.box((x, y, x + tile, y + tile)), count_colour(counts[row, column]))

    def floorplan(self, macros, keepouts, names, edge_width):
        for keepout in keepouts:
            self.canvas.hatch(self.box(keepout), (110, 110, 110), spacing=5)
            self.canvas.frame(self.box(keepout), (110, 110, 110))
        for macro in macros:
            self.canvas.frame(self.box(macro["box"]), MACRO_EDGE, edge_width)
            face = self.box(macro["face"])
            if face[2] - face[0] < face[3] - face[1]:
                middle = (face[0] + face[2]) / 2
                self.canvas.fill((middle - edge_width, face[1], middle + edge_width, face[3]), PIN_FACE)
            else:
                middle = (face[1] + face[3]) / 2
                self.canvas.fill((face[0], middle - edge_width, face[2], middle + edge_width), PIN_FACE)
        self.canvas.frame(self.box(self.die), (0, 0, 0))
        if names == "full":
            for macro in macros:
                x0, y0, x1, y1 = self.box(macro["box"])
                self.canvas.label((x0 + x1) / 2, (y0 + y1) / 2, macro["name"], MACRO_EDGE, size=1,
                                  upright=y1 - y0 > x1 - x0)
            for keepout in keepouts:
                x0, y0, x1, y1 = self.box(keepout)
                self.canvas.label((x0 + x1) / 2, y0 - 3, "keep-out", (90, 90, 90), size=0, align="centre",
                                  valign="bottom")


def draw(args, die, macros, keepouts, regions, markers, reports, strap_shares):
    canvas = Canvas(800, 1098)
    drc_variant = os.path.basename(os.path.dirname(os.path.abspath(args.drc)))
    odb_variant = os.path.basename(os.path.dirname(os.path.abspath(args.odb)))
    grt_variant = os.path.basename(os.path.dirname(os.path.abspath(args.congestion[0])))
    canvas.label(20, 8, "ldpc_slice: detailed route markers and global route overflow", size=2)
    canvas.label(20, 32, f"markers: {os.path.basename(args.drc)} of {drc_variant} ({len(markers):,}), macros and "
                         f"keep-out: {os.path.basename(args.odb)} of {odb_variant}", (70, 70, 70), size=0)
    canvas.label(20, 46, f"overflow: {len(reports)} congestion reports of the global route of {grt_variant}",
                 (70, 70, 70), size=0)

    main = Panel(canvas, die, 60, 66, 680)
    counts = tile_counts(markers, die, TILE_UM)
    main.tiles(counts, TILE_UM)
    main.floorplan(macros, keepouts, "full", 2)

    # the last report in which a gcell still overflowed sets its colour
    last = {}
    for index, (_, cells) in enumerate(reports):
        for cell in cells:
            last[cell["box"]] = index
    for box, index in sorted(last.items(), key=lambda item: item[1]):
        x, y = main.point(*centre(box))
        half = max(4.0, (box[2] - box[0]) * main.scale / 2)
        canvas.fill((x - half, y - half, x + half, y + half), (0, 0, 0))
        canvas.fill((x - half + 1, y - half + 1, x + half - 1, y + half - 1), REPORT_COLOURS[index % len(REPORT_COLOURS)])

    for name, (left, right) in zip(CHANNELS, regions.channels):
        x, y = main.point((left + right) / 2, die[3] - 4)
        canvas.label(x, y, name, (80, 80, 80), size=0, align="centre")

    # legend
    top = 754
    canvas.label(20, top, f"markers per {TILE_UM:g} x {TILE_UM:g} um tile:", size=0)
    x = 20 + canvas.text_width(f"markers per {TILE_UM:g} x {TILE_UM:g} um tile:", 0) + 12
    for index, (bound, colour) in enumerate(zip(COUNT_BINS, COUNT_COLOURS)):
        upper = COUNT_BINS[index + 1] - 1 if index + 1 < len(COUNT_BINS) else None
        text = str(bound) if upper == bound else (f"{bound}-{upper}" if upper else f"{bound}+")
        canvas.fill((x, top + 1, x + 14, top + 13), colour)
        canvas.label(x + 18, top, text, size=0)
        x += 18 + canvas.text_width(text, 0) + 14
    canvas.fill((x + 16, top + 4, x + 32, top + 10), PIN_FACE)
    canvas.label(x + 36, top, "macro pin face", size=0)
    top += 18
    canvas.label(20, top, "global route gcells over capacity, by the last report that lists them:", size=0)
    top += 16
    x = 20
    for index, (label, cells) in enumerate(reports):
        canvas.fill((x, top + 1, x + 12, top + 13), (0, 0, 0))
        canvas.fill((x + 1, top + 2, x + 11, top + 12), REPORT_COLOURS[index % len(REPORT_COLOURS)])
        text = f"{label.replace('after iteration', 'after it')} ({len(cells)})"
        canvas.label(x + 16, top, text, size=0)
        x += 16 + canvas.text_width(text, 0) + 16

    # one small map per marker type
    groups = [group for group in GROUP_ORDER if any(group_of(marker) == group for marker in markers)]
    size = 168
    gap = (800 - 20 - len(groups) * size) / max(len(groups) - 1, 1)
    for index, group in enumerate(groups):
        chosen = [marker for marker in markers if group_of(marker) == group]
        left = 10 + index * (size + gap)
        panel = Panel(canvas, die, left, 846, size)
        panel.tiles(tile_counts(chosen, die, TILE_UM), TILE_UM)
        panel.floorplan(macros, keepouts, None, 1)
        canvas.label(left, 824, f"{group} ({len(chosen):,})", size=1)
        kinds = Counter(marker["type"] for marker in chosen)
        lines = [f"{kind} {count:,}" for kind, count in kinds.most_common()]
        lines.append(f"{100 * strap_shares[0][group]:.0f}% on {STRAP_LAYER} straps")
        for line, text in enumerate(lines):
            canvas.label(left, 846 + size + 4 + 13 * line, text, (80, 80, 80), size=0, halo=False)

    canvas.label(10, 1062, f"on {STRAP_LAYER} straps: marker centre within {STRAP_MARGIN_UM:g} um of a supply strap "
                           f"on {STRAP_LAYER} ({100 * strap_shares[1]:.0f}% of the die width)",
                 (80, 80, 80), size=0, halo=False)
    generator = "flow/scripts/congestion_map.py (make congestion-map)"
    canvas.label(790, 1086, f"generated by {generator}", (120, 120, 120), size=0, align="right", valign="middle")
    canvas.save(args.out, f"generated by {generator} from {args.drc}, {', '.join(args.congestion)} and {args.odb}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database of the route, for the macros and the keep-out")
    parser.add_argument("--drc", required=True, help="the detailed router's marker report")
    parser.add_argument("--congestion", nargs="+", required=True, help="global route congestion reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.odb, args.drc] + args.congestion:
        if not os.path.isfile(path):
            raise ReportError(f"missing input {path}")
    markers = read_report(args.drc)
    if not markers:
        raise ReportError(f"{args.drc} holds no markers")
    reports = read_congestion(args.congestion)
    die, macros, keepouts, straps, cells = read_floorplan(args.odb)
    regions = Regions(die, macros)
    print_tables(regions, markers, reports, cells, args.drc)
    strap_shares = print_strap_share(markers, straps, die)
    draw(args, die, macros, keepouts, regions, markers, reports, strap_shares)
    print(f"wrote {args.out}")


# openroad -python ignores sys.exit, so the status leaves through os._exit.
try:
    main()
    status = 0
except ReportError as error:
    print(f"FAIL: congestion_map: {error}")
    status = 1
except SystemExit as error:
    status = error.code if isinstance(error.code, int) else 1
except BaseException:
    traceback.print_exc()
    print("FAIL: congestion_map could not run")
    status = 1
sys.stdout.flush()
os._exit(status)
