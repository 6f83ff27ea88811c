#!/usr/bin/env python3
"""Cell area added by each stage of the flow, by cause.

Reads cell lists written by dump_cells.tcl for a sequence of stages and
writes, for each stage, the area of the cells that it added (grouped by the
prefix of their instance names), removed and resized.
"""
import re
import sys
from collections import defaultdict

SKIP = {"CORE_WELLTAP", "CORE_SPACER", "MACRO"}


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            name, master, area, kind = fields
            if kind in SKIP or "decap" in master or "fill" in master:
                continue
            cells[name] = (master, float(area))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


def cause(name):
    match = re.match(r"\\?([A-Za-z]+)", name)
    return match.group(1) if match else "synthesis"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: area_breakdown.py STAGE=FILE STAGE=FILE ...")
    stages = [argument.split("=", 1) for argument in sys.argv[1:]]
    previous_name, previous_file = stages[0]
    previous = read_cells(previous_file)
    start_area = sum(area for _, area in previous.values())
    print(f"{previous_name}: {len(previous)} cells, {start_area:.0f} um2")
    for stage, path in stages[1:]:
        current = read_cells(path)
        added = defaultdict(lambda: [0, 0.0])
        for name in current.keys() - previous.keys():
            entry = added[cause(name)]
            entry[0] += 1
            entry[1] += current[name][1]
        removed = defaultdict(lambda: [0, 0.0])
        for name in previous.keys() - current.keys():
            entry = removed[cause(name)]
            entry[0] += 1
            entry[1] += previous[name][1]
        resized_up = resized_down = 0.0
        resized = 0
        for name in current.keys() & previous.keys():
            delta = current[name][1] - previous[name][1]
            if current[name][0] != previous[name][0]:
                resized += 1
            if delta > 0:
                resized_up += delta
            else:
                resized_down += delta
        total = sum(area for _, area in current.values())
        before = sum(area for _, area in previous.values())
        print(f"\n{stage}: {len(current)} cells, {total:.0f} um2 ({total - before:+.0f})")
        for key, (count, area) in sorted(added.items(), key=lambda item: -item[1][1]):
            print(f"  added   {key:24s} {count:6d} {area:10.0f}")
        for key, (count, area) in sorted(removed.items(), key=lambda item: -item[1][1]):
            print(f"  removed {key:24s} {count:6d} {-area:10.0f}")
        print(f"  resized {resized} cells, {resized_up:+.0f} up, {resized_down:+.0f} down")
        previous = current
    print(f"\ntotal added after {stages[0][0]}: {total - start_area:+.0f} um2")


if __name__ == "__main__":
    main()
