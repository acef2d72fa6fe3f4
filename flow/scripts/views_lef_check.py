"""Usage: openroad -python -exit views_lef_check.py --odb FINAL.odb --lef VIEW.lef"""
import argparse
import os
import re
import sys

import odb

SIGNAL_OBSTRUCTION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"

# statements that end in a semicolon, and the words of those with a fixed count
STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "CLASS", "FOREIGN", "ORIGIN", "SIZE",
              "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "LAYER", "RECT"}
ARITY = {"CLASS": 2, "FOREIGN": 4, "ORIGIN": 3, "SIZE": 4, "DIRECTION": 2, "USE": 2, "SHAPE": 2, "LAYER": 2,
         "RECT": 5, "PIN": 2, "MACRO": 2, "PORT": 1, "OBS": 1}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def parse_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        statement = line.endswith(";")
        words = line.rstrip(";").split()
        keyword = words[0]
        if statement != (keyword in STATEMENTS) or (keyword in ARITY and len(words) != ARITY[keyword]):
            raise ValueError(f"{path}:{number}: not read: {line}")
        if section is None and (keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE")
                                or words in (["END", "UNITS"], ["END", "LIBRARY"])):
            continue
        if keyword == "MACRO":
            macro["name"] = words[1]
            section = "macro"
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and section == "macro":
            macro[keyword.lower()] = words[1:]
        elif keyword == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section == "macro":
            pin = {"name": words[1], "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            pin[keyword.lower()] = words[1]
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "OBS" and section == "macro":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            box = tuple(round(float(value), 3) for value in words[1:5])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword == "END" and section == "port":
            section = "pin"
        elif keyword == "END" and section == "pin" and words[1:] == [pin["name"]]:
            section = "macro"
        elif keyword == "END" and section == "obs":
            section = "macro"
        elif keyword == "END" and section == "macro" and words[1:] == [macro.get("name")]:
            section = None
        else:
            raise ValueError(f"{path}:{number}: not read: {line}")
    if section is not None or "name" not in macro:
        raise ValueError(f"{path}: no complete MACRO")
    return macro


def um(value, units):
    return round(value / units, 3)


def box_um(box, units, die):
    return (um(box.xMin() - die.xMin(), units), um(box.yMin() - die.yMin(), units),
            um(box.xMax() - die.xMin(), units), um(box.yMax() - die.yMin(), units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covered_area(boxes, window):
    """Area of the window that the boxes cover."""
    xs = sorted({window[0], window[2]} | {min(max(edge, window[0]), window[2]) for box in boxes for edge in (box[0], box[2])})
    ys = sorted({window[1], window[3]} | {min(max(edge, window[1]), window[3]) for box in boxes for edge in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.lef):
        if not os.path.exists(path):
            print(f"FAIL: {path} not found")
            return 1
    try:
        macro = parse_lef(args.lef)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # outline
    size = (um(die.dx(), units), um(die.dy(), units))
    if macro["name"] != block.getName():
        fail(f"the LEF's macro is {macro['name']}, the database's block {block.getName()}")
    if macro.get("class") != ["BLOCK"]:
        fail(f"the macro's class is {macro.get('class')}, not BLOCK")
    if macro.get("size") != size:
        fail(f"the LEF's size is {macro.get('size')}, the die {size}")
    print(f"outline {size[0]} x {size[1]} um")

    # signal pins
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = sorted((box.getTechLayer().getName(), box_um(box, units, die))
                        for bpin in bterm.getBPins() for box in bpin.getBoxes())
        found[bterm.getName()] = (bterm.getIoType(), shapes)
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    for name in sorted(set(found) - set(lef_signals)):
        fail(f"pin {name} of the database is missing from the LEF")
    for name in sorted(set(lef_signals) - set(found)):
        fail(f"pin {name} of the LEF is not in the database")
    for name in sorted(set(found) & set(lef_signals)):
        direction, shapes = found[name]
        pin = lef_signals[name]
        if pin.get("direction") != direction:
            fail(f"pin {name} is {pin.get('direction')} in the LEF and {direction} in the database")
        if sorted(pin["shapes"]) != shapes:
            fail(f"pin {name} is {sorted(pin['shapes'])} in the LEF and {shapes} in the database")
    layers = sorted({layer for _, shapes in found.values() for layer, _ in shapes})
    print(f"signal pins: {len(lef_signals)} in the LEF, {len(found)} in the database, on {', '.join(layers)}")

    # supply pins on the straps
    for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(net_name)
        straps = sorted((SUPPLY_LAYER, box_um(box, units, die)) for special in (net.getSWires() if net else [])
                        for box in special.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER)
        pin = macro["pins"].get(net_name)
        if not straps:
            fail(f"{net_name} has no {SUPPLY_LAYER} straps in the database")
        if pin is None:
            fail(f"the LEF has no {net_name} pin")
            continue
        if pin.get("use") != use:
            fail(f"{net_name} is USE {pin.get('use')} in the LEF, not {use}")
        if sorted(pin["shapes"]) != straps:
            fail(f"{net_name}: {len(pin['shapes'])} rectangles in the LEF, {len(straps)} {SUPPLY_LAYER} straps in the database, not the same")
        print(f"{net_name}: {len(pin['shapes'])} {SUPPLY_LAYER} straps")

    # obstructions and keep-out
    keepout = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() == die.xMax() and box.yMin() == die.yMin():
            keepout = box_um(box, units, die)
    if keepout is None:
        fail("the database has no hard blockage in the south-east corner")
        return 1
    print(f"keep-out {keepout}")
    outline = (0.0, 0.0, size[0], size[1])
    open_area = size[0] * size[1] - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer in SIGNAL_OBSTRUCTION_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        covered = covered_area(boxes, outline) - covered_area(boxes, keepout)
        if abs(covered - open_area) > 1e-3:
            fail(f"the {layer} obstructions cover {covered:.3f} of the {open_area:.3f} um2 outside the keep-out")
    for layer, boxes in macro["obstructions"].items():
        for box in boxes:
            if overlaps(box, keepout):
                fail(f"a {layer} obstruction {box} reaches into the keep-out")
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            if overlaps(box, keepout):
                fail(f"pin {name} has a {layer} shape {box} in the keep-out")
    print(f"obstructions on {', '.join(sorted(macro['obstructions']))}")

    if failures:
        print(f"FAIL: {len(failures)} differences between {args.lef} and {args.odb}")
        return 1
    print(f"PASS: {args.lef} has the size, pins, straps and keep-out of {args.odb}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
