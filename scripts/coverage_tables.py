#!/usr/bin/env python3
"""Print the coverage tables of doc/integration.rst, Test patterns, as
reStructuredText list tables, from the coverage.txt files that make patterns
writes for outlines A and B (build/atpg/<variant>/coverage.txt).

    scripts/coverage_tables.py A_COVERAGE B_COVERAGE

It prints three tables: faults by class for both outlines, A's collapsed
faults by unit, and the uncollapsed faults that no pattern detects by class
and cause. It also prints the largest difference in a unit's test coverage
between B and A. A line that it cannot read stops it with an error.
"""

import re
import sys

CLASSES = ["detected", "tied", "unused", "redundant", "sram", "aborted", "undetected"]
CAUSE_ORDER = ["sram", "undetected", "redundant", "tied", "unused"]


def fail(message):
    sys.stderr.write("coverage_tables: %s\n" % message)
    sys.exit(1)


def pairs(words, where):
    if len(words) % 2:
        fail("odd field count in %s" % where)
    return {words[i]: words[i + 1] for i in range(0, len(words), 2)}


def read(path):
    data = {"units": {}, "causes": {}}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            where = "%s:%d" % (path, number)
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind in ("uncollapsed", "collapsed") and words[1] == "faults":
                data[kind] = pairs(["faults"] + words[2:], where)
            elif kind == "unit":
                m = re.match(r"unit (.+?) faults (\d+) (.*)$", line.strip())
                if not m:
                    fail("unreadable unit line at %s" % where)
                fields = pairs(["faults", m.group(2)] + m.group(3).split(), where)
                data["units"][m.group(1)] = fields
            elif kind == "cause":
                m = re.match(r"cause (all|collapsed) (\w+) (\S+) (\d+) (.+)$", line.strip())
                if not m:
                    fail("unreadable cause line at %s" % where)
                scope, cls, unit, count, cause = m.groups()
                if cls not in CLASSES:
                    fail("unknown class %s at %s" % (cls, where))
                if scope == "all":
                    key = (cls, cause)
                    data["causes"].setdefault(key, {})
                    data["causes"][key][unit.replace("_", " ")] = int(count)
            elif kind == "patterns":
                data["patterns"] = pairs(["patterns"] + words[1:], where)
            elif kind == "chains":
                data["chains"] = pairs(["chains"] + words[1:], where)
            elif kind == "measured_bits":
                data["bits"] = pairs(words, where)
            elif kind in ("collapse_rules", "seed"):
                data[kind] = words
            else:
                fail("unknown line at %s" % where)
    for key in ("uncollapsed", "collapsed", "patterns", "chains", "bits"):
        if key not in data:
            fail("no %s line in %s" % (key, path))
    if not data["units"] or not data["causes"]:
        fail("no unit or cause lines in %s" % path)
    return data


def n(value):
    return "{:,}".format(int(value))


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append("   * - " + row[0])
        for cell in row[1:]:
            out.append("     - " + cell)
    return "\n".join(out)


def percent(value):
    return "-" if value == "nan" else value + "%"


def class_table(a, b):
    rows = []
    for cls in CLASSES:
        rows.append([cls, n(a["uncollapsed"][cls]), n(b["uncollapsed"][cls])])
    rows.append(["all faults", n(a["uncollapsed"]["faults"]), n(b["uncollapsed"]["faults"])])
    rows.append(["collapsed", n(a["collapsed"]["faults"]), n(b["collapsed"]["faults"])])
    for figure in ("test_coverage", "fault_coverage"):
        rows.append([figure.replace("_", " ") + " (collapsed)"] + [
            "%s%% (%s%%)" % (d["uncollapsed"][figure], d["collapsed"][figure]) for d in (a, b)])
    rows.append(["patterns"] + [
        "%s (%s chain, %s capture, %s reset)" % (
            n(d["patterns"]["patterns"]), n(d["patterns"]["chain"]),
            n(d["patterns"]["capture"]), n(d["patterns"]["reset"])) for d in (a, b)])
    rows.append(["test time at 25 MHz (cycles)"] + [
        "%.3f s (%s)" % (float(d["chains"]["test_time_s_at_25MHz"]), n(d["chains"]["shift_cycles"]))
        for d in (a, b)])
    rows.append(["measured bits, masked bits"] + [
        "%s, %s" % (n(d["bits"]["measured_bits"]), n(d["bits"]["masked_bits"])) for d in (a, b)])
    return table(["class", "A", "B"], rows)


def unit_table(a):
    rows = []
    for unit, f in sorted(a["units"].items()):
        excluded = int(f["tied"]) + int(f["unused"]) + int(f["redundant"])
        rows.append([unit, n(f["faults"]), n(f["detected"]), n(excluded), n(f["sram"]),
                     n(int(f["undetected"]) + int(f["aborted"])),
                     percent(f["test_coverage"]), percent(f["fault_coverage"])])
    return table(["unit", "faults", "detected", "tied, unused, redundant", "sram",
                  "undetected", "test coverage", "fault coverage"], rows)


def cause_table(a, b):
    keys = set(a["causes"]) | set(b["causes"])
    rows = []
    for key in sorted(keys, key=lambda k: (CAUSE_ORDER.index(k[0]),
                                           -sum(a["causes"].get(k, {}).values()), k[1])):
        units = sorted(set(a["causes"].get(key, {})) | set(b["causes"].get(key, {})))
        rows.append([key[0], key[1], ", ".join(units),
                     n(sum(a["causes"].get(key, {}).values())),
                     n(sum(b["causes"].get(key, {}).values()))])
    return table(["class", "cause", "units", "A", "B"], rows)


def largest_unit_difference(a, b):
    worst = (0.0, "")
    for unit, f in a["units"].items():
        g = b["units"].get(unit)
        if g is None:
            fail("unit %s of A is missing in B" % unit)
        if f["test_coverage"] == "nan" or g["test_coverage"] == "nan":
            continue
        diff = abs(float(f["test_coverage"]) - float(g["test_coverage"]))
        if diff >= worst[0]:
            worst = (diff, unit)
    return worst


def main():
    if len(sys.argv) != 3:
        fail("usage: coverage_tables.py A_COVERAGE B_COVERAGE")
    a, b = read(sys.argv[1]), read(sys.argv[2])
    for cls in CLASSES:
        for d, name in ((a, "A"), (b, "B")):
            total = sum(int(f[cls]) for f in d["units"].values())
            if total != int(d["collapsed"][cls]):
                fail("%s: units' %s faults add to %d, not %s" % (name, cls, total, d["collapsed"][cls]))
    print(class_table(a, b))
    print()
    print(unit_table(a))
    print()
    print(cause_table(a, b))
    print()
    diff, unit = largest_unit_difference(a, b)
    print("largest difference in a unit's test coverage, B against A: %.2f points (%s)" % (diff, unit))


if __name__ == "__main__":
    main()
