#!/usr/bin/env python3
"""Compare a block's abstract LEF with its final DEF.

usage: check_abstract.py LEF DEF

Die size, pin names, directions, uses, layers and rectangles must agree
exactly (to one nanometre). Every layer from the wells to met5 must be
obstructed over all of the die but a clearance round the pins on it, and no
obstruction may cover a pin. Exits 1 on any mismatch,
and where either file is missing or cannot be read.
"""

import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
NUMBER = r"-?\d+(?:\.\d+)?"
OBSTRUCTED = ["nwell", "pwell", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
# the widest clearance round a pin that an obstruction may leave, the met5 pitch (nm)
REACH = 3400


class Unreadable(Exception):
    pass


def read_lef(path):
    """Size, pins {name: (direction, use, {(layer, rect)})} and obstructions {layer: [rect]}, in nm."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "SIZE":
                    size = (to_nm(words[1]), to_nm(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = [None, "SIGNAL", set()]
                elif words[0] == "DIRECTION" and pin:
                    pins[pin][0] = words[1]
                elif words[0] == "USE" and pin:
                    pins[pin][1] = words[1]
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    rect = tuple(to_nm(value) for value in words[1:5])
                    if pin:
                        pins[pin][2].add((layer, rect))
                    elif in_obs:
                        obstructions.setdefault(layer, []).append(rect)
                    else:
                        raise Unreadable("RECT outside a pin or obstruction")
                elif words[0] == "POLYGON":
                    raise Unreadable("polygons are not compared")
            except (IndexError, ValueError, Unreadable) as error:
                raise Unreadable(f"{path} line {number}: {error}: {line.strip()}")
    if size is None or not pins:
        raise Unreadable(f"{path}: no SIZE or no PIN")
    return size, {name: tuple(value) for name, value in pins.items()}, obstructions


def to_nm(text):
    return round(float(text.rstrip(";")) * 1000)


def read_def(path):
    """Die area and pins as read_lef gives them, in nm."""
    die = None
    units = None
    pins = {}
    with open(path) as deffile:
        statement = ""
        in_pins = False
        for line in deffile:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(NUMBER, stripped)]
                if len(points) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                die = points
            elif stripped.startswith("PINS "):
                in_pins = True
            elif stripped.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + stripped
                if stripped.endswith(";"):
                    name, pin = read_def_pin(statement, path)
                    pins[name] = pin
                    statement = ""
    if die is None or units is None or not pins:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    scale = 1000 / units
    die = [round(value * scale) for value in die]
    for name, (direction, use, shapes) in pins.items():
        pins[name] = (direction, use, {(layer, tuple(round(value * scale) for value in rect)) for layer, rect in shapes})
    return die, pins


def read_def_pin(statement, path):
    head = re.match(r"\s*-\s+(\S+)\s", statement)
    if not head:
        raise Unreadable(f"{path}: pin statement not understood: {statement[:120]}")
    name = head.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    shapes = set()
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(rf"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\w+)", port)
        rects = re.findall(rf"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*\(\s*({NUMBER})\s+({NUMBER})\s*\)", port)
        if not place or not rects or place.group(3) not in ORIENTATIONS or "POLYGON" in port:
            raise Unreadable(f"{path}: pin {name} has no placed rectangle that this script reads")
        px, py = int(place.group(1)), int(place.group(2))
        turn = ORIENTATIONS[place.group(3)]
        for layer, *values in rects:
            x0, y0, x1, y1 = (int(value) for value in values)
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.add((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
    return name, (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", shapes)


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def bloat(rect, distance):
    return (rect[0] - distance, rect[1] - distance, rect[2] + distance, rect[3] + distance)


def clip(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 3:
        print("usage: check_abstract.py LEF DEF")
        return 1
    lef_path, def_path = sys.argv[1:]
    try:
        size, lef_pins, obstructions = read_lef(lef_path)
        die, def_pins = read_def(def_path)
    except (OSError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 1

    faults = []
    if die[0] != 0 or die[1] != 0:
        faults.append(f"die starts at ({die[0]}, {die[1]}) nm, the abstract at the origin")
    if size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"size {size} nm in the LEF, die {die[2] - die[0]} by {die[3] - die[1]} nm in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        def_direction, def_use, def_shapes = def_pins[name]
        if lef_direction != def_direction:
            faults.append(f"pin {name} is {lef_direction} in the LEF, {def_direction} in the DEF")
        if lef_use != def_use:
            faults.append(f"pin {name} has use {lef_use} in the LEF, {def_use} in the DEF")
        if lef_shapes != def_shapes:
            only_lef = sorted(lef_shapes - def_shapes)[:2]
            only_def = sorted(def_shapes - lef_shapes)[:2]
            faults.append(f"pin {name} shapes differ: LEF only {only_lef}, DEF only {only_def}")

    # Every layer up to met5 is obstructed, but for at most REACH round the
    # pins on it, and no obstruction covers a pin.
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    if not any(use in ("POWER", "GROUND") and layer == "met5"
               for direction, use, shapes in lef_pins.values() for layer, rect in shapes):
        faults.append("no supply pin on met5")
    for layer in OBSTRUCTED:
        rects = obstructions.get(layer, [])
        pins = [rect for direction, use, shapes in lef_pins.values() for pin_layer, rect in shapes if pin_layer == layer]
        open_area = sum(area([clip(bloat(rect, REACH), die)]) for rect in pins)
        covered = area(rects)
        if not rects or covered < die_area - open_area or covered > die_area:
            faults.append(f"obstruction on {layer} covers {covered / die_area:.2%} of the die, "
                          f"{(die_area - open_area) / die_area:.2%} at least")
        blocked = [pin for pin in pins if any(overlaps(pin, rect) for rect in rects)]
        if blocked:
            faults.append(f"obstruction on {layer} covers {len(blocked)} pin shapes, the first at {blocked[0]}")

    signal = sum(1 for pin in lef_pins.values() if pin[1] == "SIGNAL")
    layers = sorted({layer for pin in lef_pins.values() for layer, rect in pin[2]})
    print(f"abstract {lef_path}: {size[0] / 1000} by {size[1] / 1000} um, {signal} signal pins, "
          f"{len(lef_pins) - signal} supply pins, pin layers {' '.join(layers)}")
    for fault in faults[:40]:
        print(f"FAIL: {fault}")
    if len(faults) > 40:
        print(f"FAIL: {len(faults) - 40} more")
    if faults:
        return 1
    print(f"PASS: {lef_path} matches {def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
