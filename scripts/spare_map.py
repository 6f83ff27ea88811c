#!/usr/bin/env python3
"""Spare map of a final layout: every spare cell with its place, its unit
region and, for a flop, the clock net that it joins.

usage: spare_map.py FINAL.def MAP.csv
"""
import csv
import re
import sys

SPARE = re.compile(r"^spare_(?P<region>[a-z]+(?:_\d+)?)_(?P<cluster>\d+)_(?P<kind>[a-z0-9_]+)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = None
    cells = {}
    clocks = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith("spare_"):
                    name, cell, x, y, orient = match.groups()
                    cells[name] = (cell, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst.startswith("spare_") and pin == "CLK":
                        clocks[inst] = net
    if units is None:
        sys.exit(f"{path}: no UNITS line")
    return units, cells, clocks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, cells, clocks = read_def(sys.argv[1])
    if not cells:
        sys.exit(f"{sys.argv[1]}: no spare cell")
    rows = []
    for name, (cell, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if not match:
            sys.exit(f"{name}: not a spare cell name")
        rows.append([name, cell, f"{x / units:.3f}", f"{y / units:.3f}", orient, match.group("region"),
                     clocks.get(name, "")])
    flops = [row for row in rows if row[1].startswith("sky130_fd_sc_hd__dfrtp")]
    unclocked = [row[0] for row in flops if not row[6]]
    if unclocked:
        sys.exit(f"spare flops without a clock: {' '.join(unclocked)}")
    rows.sort(key=lambda row: row[0])
    with open(sys.argv[2], "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "region", "clock_net"])
        writer.writerows(rows)
    ties = sum(1 for row in rows if row[1].endswith("conb_1"))
    print(f"{len(rows)} spare cells: {len(rows) - len(flops) - ties} gates, {len(flops)} flops, {ties} ties "
          f"in {len({row[5] for row in rows})} regions")


if __name__ == "__main__":
    main()
