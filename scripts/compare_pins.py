#!/usr/bin/env python3
import argparse
import os
import sys
from fractions import Fraction

EDGES = ("north", "south", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation of a pin location, as a map of the relative shape corners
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


class DefError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.core = None
        self.pins = {}


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def take_point(tokens, index, where):
    if index + 4 > len(tokens):
        raise DefError(f"{where}: point cut short")
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{where}: expected ( x y ), found {' '.join(tokens[index:index + 4])}")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{where}: coordinates {tokens[index + 1]} {tokens[index + 2]} are not integers")


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: entry does not start with '- name'")
    pin = {"name": tokens[1], "net": None, "direction": None, "use": "SIGNAL", "ports": []}
    where = f"{where} (pin {tokens[1]})"
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key == "SPECIAL":
            pass
        elif key in ("NET", "DIRECTION", "USE"):
            if index >= len(tokens):
                raise DefError(f"{where}: {key} without a value")
            pin[key.lower()] = tokens[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "location": None, "orient": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "location": None, "orient": None}
                pin["ports"].append(port)
            if index >= len(tokens):
                raise DefError(f"{where}: LAYER without a name")
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = take_point(tokens, index, where)
            second, index = take_point(tokens, index, where)
            port["shapes"].append((layer, box_of([first, second])))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "location": None, "orient": None}
                pin["ports"].append(port)
            if port["location"] is not None:
                raise DefError(f"{where}: port placed twice")
            port["location"], index = take_point(tokens, index, where)
            if index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"{where}: location without a valid orientation")
            port["orient"] = tokens[index]
            index += 1
        else:
            raise DefError(f"{where}: '+ {key}' is not handled")

    if pin["direction"] is None:
        raise DefError(f"{where}: no DIRECTION")
    if not pin["ports"]:
        raise DefError(f"{where}: no shape and no location")
    for port in pin["ports"]:
        if port["location"] is None:
            raise DefError(f"{where}: a port has no PLACED or FIXED location")
        if not port["shapes"]:
            raise DefError(f"{where}: a port has no LAYER shape")
    return finish_pin(pin)


def finish_pin(pin):
    # shapes relative to the location after orientation, and in die coordinates
    relative = []
    absolute = []
    for port in pin["ports"]:
        turn = ORIENTATIONS[port["orient"]]
        x0, y0 = port["location"]
        for layer, (llx, lly, urx, ury) in port["shapes"]:
            box = box_of([turn(llx, lly), turn(urx, ury)])
            relative.append((layer, box))
            absolute.append((layer, (x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3])))
    pin["relative"] = tuple(sorted(relative))
    pin["absolute"] = tuple(sorted(absolute))
    pin["layers"] = tuple(sorted({layer for layer, _ in absolute}))
    pin["box"] = box_of([point for _, box in absolute for point in (box[:2], box[2:])])
    llx, lly, urx, ury = pin["box"]
    pin["centre"] = (Fraction(llx + urx, 2), Fraction(lly + ury, 2))
    pin["supply"] = pin["use"] in SUPPLY_USES
    return pin


def read_def(path):
    layout = Layout(path)
    rows = []
    declared = None
    entries = []
    state = "header"
    statement = []
    last_line = ""
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.decode("latin-1").strip()
            if not line:
                continue
            last_line = line
            if state == "pins":
                if line.startswith("END PINS"):
                    if statement:
                        raise DefError(f"{path}:{number}: PINS ends inside an entry")
                    state = "after"
                    continue
                words = line.split()
                if words[0] == "-" and statement:
                    raise DefError(f"{path}:{number}: entry before it has no ';'")
                for word in words:
                    if word == ";":
                        entries.append((number, statement))
                        statement = []
                    elif word.endswith(";"):
                        raise DefError(f"{path}:{number}: ';' joined to '{word[:-1]}'")
                    else:
                        statement.append(word)
                continue
            if line.startswith("END DESIGN"):
                state = "end"
                continue
            if state == "end":
                raise DefError(f"{path}:{number}: text after END DESIGN")
            if state == "properties":
                if line.startswith("END PROPERTYDEFINITIONS"):
                    state = "header" if declared is None else "after"
                continue
            if line[0] not in "DUPR":
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                state = "properties"
            elif keyword == "PINS":
                if state != "header":
                    raise DefError(f"{path}:{number}: a second PINS section")
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: PINS header '{line}' not understood")
                declared = int(words[1])
                state = "pins"
            elif keyword in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                if words[-1] != ";":
                    raise DefError(f"{path}:{number}: {keyword} statement does not end on its line")
                read_header(layout, words, rows, f"{path}:{number}")

    if state == "pins":
        raise DefError(f"{path}: file ends inside the PINS section")
    if state != "end":
        raise DefError(f"{path}: no END DESIGN, the file ends with '{last_line[:60]}'")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    if layout.units is None or layout.die is None:
        raise DefError(f"{path}: UNITS or DIEAREA missing")
    if not rows:
        raise DefError(f"{path}: no ROW statements, so no core area")
    if len(entries) != declared:
        raise DefError(f"{path}: PINS declares {declared} entries and holds {len(entries)}")

    for number, tokens in entries:
        pin = parse_pin(tokens, f"{path}:{number}")
        if pin["name"] in layout.pins:
            raise DefError(f"{path}:{number}: pin {pin['name']} appears twice")
        layout.pins[pin["name"]] = pin

    # Core is the bounding box of the rows. Rows abut, so the row height is the
    # smallest step between row origins.
    heights = sorted({y for _, y, _ in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    height = min(steps) if steps else None
    if height is None:
        raise DefError(f"{path}: one row height only, core height unknown")
    layout.core = (min(x for x, _, _ in rows), heights[0], max(end for _, _, end in rows), heights[-1] + height)
    return layout


def read_header(layout, words, rows, where):
    try:
        if words[0] == "DESIGN":
            layout.design = words[1]
        elif words[0] == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"]:
                raise DefError(f"{where}: UNITS '{' '.join(words)}' not understood")
            layout.units = int(words[3])
        elif words[0] == "DIEAREA":
            points = []
            index = 1
            while words[index] == "(":
                point, index = take_point(words, index, where)
                points.append(point)
            if len(points) == 2:
                layout.die = box_of(points)
            elif len(points) == 4 and len({x for x, _ in points}) == 2 and len({y for _, y in points}) == 2:
                layout.die = box_of(points)
            else:
                raise DefError(f"{where}: die is not a rectangle")
        else:
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y = int(words[3]), int(words[4])
            if words[6] != "DO" or words[8] != "BY":
                raise DefError(f"{where}: ROW '{' '.join(words)}' not understood")
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
            if count_y != 1 or step_x <= 0:
                raise DefError(f"{where}: only horizontal rows with a step are handled")
            rows.append((x, y, x + count_x * step_x))
    except (IndexError, ValueError):
        raise DefError(f"{where}: '{' '.join(words)}' not understood")


def edge_of(pin, die):
    if pin["supply"]:
        return "area"
    llx, lly, urx, ury = pin["box"]
    touching = []
    if llx <= die[0]:
        touching.append("west")
    if urx >= die[2]:
        touching.append("east")
    if lly <= die[1]:
        touching.append("south")
    if ury >= die[3]:
        touching.append("north")
    if len(touching) == 1:
        return touching[0]
    return "corner" if touching else "none"


def edge_orders(layout):
    orders = {}
    for edge in EDGES:
        axis = 1 if edge in ("west", "east") else 0
        names = [name for name, pin in layout.pins.items() if pin["edge"] == edge]
        names.sort(key=lambda name: (layout.pins[name]["centre"][axis], name))
        for place, name in enumerate(names, 1):
            orders[name] = place
        orders[edge] = names
    return orders


def microns(value, units):
    return f"{float(Fraction(value) / units):.3f}"


def describe(layout, box):
    return " ".join(microns(value, layout.units) for value in box)


def compare(a, b, east_strip):
    differences = []
    checks = []

    def check(title, found):
        checks.append((title, len(found)))
        differences.extend(found)

    found = []
    if a.design != b.design:
        found.append(f"design names differ: {a.design} and {b.design}")
    if a.units != b.units:
        found.append(f"DEF units differ: {a.units} and {b.units} per micron")
    check("same design and DEF units", found)
    if found:
        return checks, differences

    # outline B: A without a full-height strip on the east
    found = []
    strip = a.die[2] - b.die[2]
    if (a.die[0], a.die[1], a.die[3]) != (b.die[0], b.die[1], b.die[3]):
        found.append("die of B does not share the west, south and north edges of A")
    if strip <= 0:
        found.append("die of B is not narrower than the die of A")
    if east_strip is not None and strip != round(east_strip * a.units):
        found.append(f"die of B is {microns(strip, a.units)} um narrower, not {east_strip:.3f} um")
    if (a.core[0], a.core[1], a.core[3]) != (b.core[0], b.core[1], b.core[3]):
        found.append("core of B does not share the west, south and north edges of A")
    if a.core[2] - b.core[2] != strip:
        found.append(f"core of B is {microns(a.core[2] - b.core[2], a.units)} um narrower, the die {microns(strip, a.units)} um")
    check("B is A less a full-height east strip (die and core)", found)

    found = []
    for name in sorted(set(a.pins) - set(b.pins)):
        found.append(f"{name}: only in A")
    for name in sorted(set(b.pins) - set(a.pins)):
        found.append(f"{name}: only in B")
    for name in sorted(set(a.pins) & set(b.pins)):
        if a.pins[name]["direction"] != b.pins[name]["direction"]:
            found.append(f"{name}: direction {a.pins[name]['direction']} in A, {b.pins[name]['direction']} in B")
    check("same ports with the same directions", found)
    common = sorted(set(a.pins) & set(b.pins))

    found = []
    for layout, label in ((a, "A"), (b, "B")):
        for name, pin in sorted(layout.pins.items()):
            if pin["edge"] in ("none", "corner"):
                found.append(f"{name}: on no single edge in {label} (box {describe(layout, pin['box'])})")
            for layer, box in pin["absolute"]:
                if box[0] < layout.die[0] or box[1] < layout.die[1] or box[2] > layout.die[2] or box[3] > layout.die[3]:
                    found.append(f"{name}: {layer} shape {describe(layout, box)} lies outside the die of {label}")
    check("every signal port on one edge, every shape inside its die", found)

    found = []
    for name in common:
        if a.pins[name]["edge"] != b.pins[name]["edge"]:
            found.append(f"{name}: {a.pins[name]['edge']} in A, {b.pins[name]['edge']} in B")
    check("every port on the same edge", found)

    found = []
    for name in common:
        pin_a, pin_b = a.pins[name], b.pins[name]
        if pin_a["edge"] not in ("north", "south", "west") or pin_a["edge"] != pin_b["edge"]:
            continue
        if pin_a["layers"] != pin_b["layers"]:
            found.append(f"{name}: layer {'/'.join(pin_a['layers'])} in A, {'/'.join(pin_b['layers'])} in B")
        if pin_a["centre"] != pin_b["centre"]:
            found.append(f"{name}: at {position(a, pin_a)} in A, {position(b, pin_b)} in B")
        if pin_a["relative"] != pin_b["relative"]:
            found.append(f"{name}: shape {shape(a, pin_a)} in A, {shape(b, pin_b)} in B")
    check("north, south and west pins identical (layer, position, shape)", found)

    found = []
    for name in common:
        pin_a, pin_b = a.pins[name], b.pins[name]
        if pin_a["edge"] != "east" or pin_b["edge"] != "east":
            continue
        if pin_b["box"][2] != b.die[2]:
            found.append(f"{name}: not on the east edge of B")
        if pin_a["layers"] != pin_b["layers"]:
            found.append(f"{name}: layer {'/'.join(pin_a['layers'])} in A, {'/'.join(pin_b['layers'])} in B")
        if pin_a["relative"] != pin_b["relative"]:
            found.append(f"{name}: shape {shape(a, pin_a)} in A, {shape(b, pin_b)} in B")
        if pin_a["centre"][1] != pin_b["centre"][1]:
            found.append(f"{name}: y {microns(pin_a['centre'][1], a.units)} in A, {microns(pin_b['centre'][1], b.units)} in B")
        if a.die[2] - pin_a["centre"][0] != b.die[2] - pin_b["centre"][0]:
            found.append(f"{name}: centre {microns(a.die[2] - pin_a['centre'][0], a.units)} um from the east edge in A, "
                         f"{microns(b.die[2] - pin_b['centre'][0], b.units)} um in B")
    check("east pins on the east edge of B with the same layer, shape and y", found)

    found = []
    for edge in EDGES:
        names_a = [name for name in a.orders[edge] if name in b.pins]
        names_b = [name for name in b.orders[edge] if name in a.pins]
        if names_a != names_b:
            for place, (name_a, name_b) in enumerate(zip(names_a, names_b), 1):
                if name_a != name_b:
                    found.append(f"{edge} edge, place {place}: {name_a} in A, {name_b} in B")
            if len(names_a) != len(names_b):
                found.append(f"{edge} edge holds {len(names_a)} ports in A, {len(names_b)} in B")
        for layout, label in ((a, "A"), (b, "B")):
            axis = 1 if edge in ("west", "east") else 0
            seen = {}
            for name in layout.orders[edge]:
                key = layout.pins[name]["centre"][axis]
                if key in seen:
                    found.append(f"{edge} edge of {label}: {seen[key]} and {name} share a position")
                seen[key] = name
    check("same order along every edge (east by y)", found)

    # The met5 straps are shared with the top, so they keep their layer and height.
    found = []
    for name in common:
        pin_a, pin_b = a.pins[name], b.pins[name]
        if not (pin_a["supply"] and pin_b["supply"]):
            continue
        straps_a = sorted((layer, box[1], box[3]) for layer, box in pin_a["absolute"])
        straps_b = sorted((layer, box[1], box[3]) for layer, box in pin_b["absolute"])
        if straps_a != straps_b:
            found.append(f"{name}: {len(straps_a)} shapes in A and {len(straps_b)} in B differ in layer or height")
    check("supply pins keep their layers and strap heights", found)
    return checks, differences


def position(layout, pin):
    return f"({microns(pin['centre'][0], layout.units)}, {microns(pin['centre'][1], layout.units)})"


def shape(layout, pin):
    if len(pin["relative"]) > 1:
        return f"{len(pin['relative'])} rectangles"
    return describe(layout, pin["relative"][0][1])


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


def outline_rows(a, b):
    rows = []
    for layout, label in ((a, "A"), (b, "B")):
        die, core = layout.die, layout.core
        rows.append([
            label,
            f"{microns(die[2] - die[0], layout.units)} x {microns(die[3] - die[1], layout.units)}",
            f"{microns(core[2] - core[0], layout.units)} x {microns(core[3] - core[1], layout.units)}",
            describe(layout, core),
            str(len(layout.pins)),
            layout.path,
        ])
    return rows


def port_rows(a, b):
    rows = []
    names = sorted(set(a.pins) | set(b.pins), key=lambda name: (sort_edge(a, b, name), name))
    for name in names:
        pin_any = a.pins.get(name) or b.pins[name]
        row = [name, pin_any["direction"]]
        for layout in (a, b):
            pin = layout.pins.get(name)
            if pin is None:
                row += ["absent", "", "", "", "", ""]
                continue
            row += [
                pin["edge"],
                "/".join(pin["layers"]),
                microns(pin["centre"][0], layout.units),
                microns(pin["centre"][1], layout.units),
                shape(layout, pin),
                str(layout.orders.get(name, "")),
            ]
        rows.append(row)
    return rows


def sort_edge(a, b, name):
    pin = a.pins.get(name) or b.pins[name]
    ranks = {"west": 0, "north": 1, "east": 2, "south": 3}
    return (ranks.get(pin["edge"], 4), (a if name in a.pins else b).orders.get(name, 0))


def write_table(path, a, b, checks, differences):
    lines = ["Pin comparison of outlines A and B", "==================================", ""]
    lines.append("Sizes are in micrometres. The core is the bounding box of the rows.")
    lines.append("")
    lines += simple_table(["outline", "die", "core", "core box", "ports", "DEF"], outline_rows(a, b))
    lines += ["", "Checks", "------", ""]
    lines.append("North, south and west pins must be identical in layer, position (centre of the shape) "
                 "and shape (relative to the pin location). East pins move with the east edge and keep "
                 "their layer, shape, y and order.")
    lines.append("")
    lines += simple_table(["check", "differences"], [[title, str(count)] for title, count in checks])
    lines.append("")
    if differences:
        lines += ["Differences", "-----------", ""]
        lines += [f"- {text}" for text in differences]
        lines.append("")
    lines += ["Ports", "-----", ""]
    lines.append("Position (x, y) is the centre of the pin shape in die coordinates. Shape is the "
                 "rectangle relative to the pin location (x0 y0 x1 y1). Order counts from the south on "
                 "the west and east edges and from the west on the north and south edges. Supply pins "
                 "cover the core area and have no order.")
    lines.append("")
    header = ["port", "direction",
              "A edge", "A layer", "A x", "A y", "A shape", "A order",
              "B edge", "B layer", "B x", "B y", "B shape", "B order"]
    lines += simple_table(header, port_rows(a, b))
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of outlines A and B in their final DEFs.")
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("table", help="reStructuredText table to write")
    parser.add_argument("--east-strip", type=float, help="expected width in um of the strip that B gives up")
    options = parser.parse_args()

    try:
        a = read_def(options.def_a)
        b = read_def(options.def_b)
    except DefError as error:
        print(f"compare_pins: {error}", file=sys.stderr)
        print("compare_pins: FAIL, input not read")
        return 2

    for layout in (a, b):
        for pin in layout.pins.values():
            pin["edge"] = edge_of(pin, layout.die)
        layout.orders = edge_orders(layout)

    checks, differences = compare(a, b, options.east_strip)
    write_table(options.table, a, b, checks, differences)

    for label, die, core, units in (("A", a.die, a.core, a.units), ("B", b.die, b.core, b.units)):
        print(f"{label}: die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um, "
              f"core {microns(core[2] - core[0], units)} x {microns(core[3] - core[1], units)} um")
    counts = {edge: len(a.orders[edge]) for edge in EDGES}
    supply = sum(1 for pin in a.pins.values() if pin["supply"])
    print(f"ports in A: {len(a.pins)} ({', '.join(f'{edge} {count}' for edge, count in counts.items())}, supply {supply}); "
          f"in B: {len(b.pins)}")
    for title, count in checks:
        print(f"{'ok  ' if count == 0 else 'FAIL'} {title}" + (f": {plural(count, 'difference')}" if count else ""))
    for text in differences:
        print(f"  {text}")
    print(f"table written to {options.table}")
    if differences:
        print(f"compare_pins: FAIL, {plural(len(differences), 'difference')}")
        return 1
    print("compare_pins: PASS, north, south and west pins identical, east pins moved with the edge in order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
