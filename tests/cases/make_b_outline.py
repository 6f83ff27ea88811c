#!/usr/bin/env python3
# Makes a test input for scripts/compare_pins.py, not a layout: a DEF of
# outline B drawn from the final DEF of A. The die, the rows, the east pins and
# the supply straps give up the east strip. Components, nets and tracks stay as
# in A. --move and --swap spoil the copy so that the comparison can be seen
# to fail.
import argparse
import re
import sys

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_a")
    parser.add_argument("def_b")
    parser.add_argument("--strip", type=float, default=131.10, help="width in um given up on the east")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "DX", "DY"), action="append", default=[],
                        help="move a pin by DX, DY um after the strip is taken")
    parser.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"), action="append", default=[],
                        help="swap the locations of two pins")
    options = parser.parse_args()

    # units and rows come before the components
    units = None
    core_east = None
    with open(options.def_a) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                end = int(words[3]) + int(words[7]) * int(words[11])
                core_east = end if core_east is None else max(core_east, end)
            elif line.startswith("COMPONENTS"):
                break
    if units is None or core_east is None:
        sys.exit(f"make_b_outline: no UNITS or ROW in {options.def_a}")
    shift = round(options.strip * units)
    new_core_east = core_east - shift

    moves = {name: (round(float(dx) * units), round(float(dy) * units)) for name, dx, dy in options.move}
    swaps = {}
    for first, second in options.swap:
        swaps[first] = second
        swaps[second] = first
    entries = {}
    die_east = None
    in_pins = False
    entry = []

    with open(options.def_a) as source, open(options.def_b, "w") as target:
        for line in source:
            if line.startswith("DIEAREA"):
                points = re.findall(POINT, line)
                die_east = int(points[1][0])
                line = f"DIEAREA ( {points[0][0]} {points[0][1]} ) ( {die_east - shift} {points[1][1]} ) ;\n"
            elif line.startswith("ROW "):
                words = line.split()
                x, step = int(words[3]), int(words[11])
                if x >= new_core_east:
                    continue
                words[7] = str(min(int(words[7]), (new_core_east - x) // step))
                line = " ".join(words) + "\n"
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
                for name in entries:
                    target.write("".join(finish(entries[name], entries, swaps, moves)))
                missing = (set(moves) | set(swaps)) - set(entries)
                if missing:
                    sys.exit(f"make_b_outline: no pin {' '.join(sorted(missing))}")
            elif in_pins:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    name = entry[0].split()[1]
                    entries[name] = shrink(entry, die_east, shift, new_core_east)
                    entry = []
                continue
            target.write(line)


# east pins move with the edge, supply straps end at the new core edge
def shrink(lines, die_east, shift, new_core_east):
    text = "".join(lines)
    location = re.search(r"\+ (FIXED|PLACED) " + POINT + r" (\w+)", text)
    if location.group(4) != "N":
        sys.exit(f"make_b_outline: pin orientation {location.group(4)} is not handled")
    x = int(location.group(2))
    if re.search(r"\+ USE (POWER|GROUND)", text):
        def clip(match):
            upper = min(int(match.group(3)), new_core_east - x)
            return f"( {match.group(1)} {match.group(2)} ) ( {upper}"
        return re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)", clip, text)
    shape = re.search(r"\+ LAYER \S+ " + POINT + r" " + POINT, text)
    if x + int(shape.group(3)) == die_east:
        start, end = location.span(2)
        text = text[:start] + str(x - shift) + text[end:]
    return text


def finish(text, entries, swaps, moves):
    name = text.split()[1]
    if name in swaps:
        other = re.search(r"\+ (?:FIXED|PLACED) (" + POINT + ")", entries[swaps[name]]).group(1)
        text = re.sub(r"(\+ (?:FIXED|PLACED) )" + POINT, lambda match: match.group(1) + other, text)
    if name in moves:
        dx, dy = moves[name]
        text = re.sub(r"(\+ (?:FIXED|PLACED) )" + POINT,
                      lambda match: f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )", text)
    return text


if __name__ == "__main__":
    main()
