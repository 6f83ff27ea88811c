#!/usr/bin/env python3
import sys

CLASSES = {"detected", "tied", "unused", "redundant", "sram", "aborted", "undetected"}
FAULT_VALUES = {"sa0", "sa1"}


def read_atpg_faults(path, problems):
    faults = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) != 8 or fields[0] != "fault":
                problems.append(f"{where}: not a fault line: {line.strip()}")
                continue
            _, identifier, instance, pin, value, fault_class, first_pattern, representative = fields
            try:
                int(identifier)
                first = int(first_pattern)
                int(representative)
            except ValueError:
                problems.append(f"{where}: id, pattern or representative is not a number")
                continue
            if value not in FAULT_VALUES or fault_class not in CLASSES or first < -1:
                problems.append(f"{where}: bad fault value, class or pattern: {line.strip()}")
                continue
            key = (instance, pin, value)
            if key in faults:
                problems.append(f"{where}: fault {' '.join(key)} listed twice")
                continue
            faults[key] = fault_class
    return faults


def read_expected(path, problems):
    faults = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0]
            fields = text.split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) != 4 or fields[2] not in FAULT_VALUES or fields[3] not in CLASSES:
                problems.append(f"{where}: not an expected fault line: {line.strip()}")
                continue
            key = tuple(fields[:3])
            if key in faults:
                problems.append(f"{where}: fault {' '.join(key)} listed twice")
                continue
            faults[key] = fields[3]
    return faults


def main():
    if len(sys.argv) != 3:
        print("usage: check_fault_classes.py FAULTS EXPECTED")
        print("FAULT CLASSES FAIL: wrong arguments")
        return 1

    problems = []
    try:
        atpg = read_atpg_faults(sys.argv[1], problems)
        expected = read_expected(sys.argv[2], problems)
    except OSError as error:
        print(f"FAULT CLASSES FAIL: {error}")
        return 1

    for problem in problems:
        print(problem)
    if not expected:
        problems.append("no expected faults")
        print(f"{sys.argv[2]}: no expected faults")

    # disagreements, in the order of the expected list
    rows = []
    for key, expected_class in expected.items():
        found = atpg.get(key, "missing")
        if found != expected_class:
            rows.append((*key, expected_class, found))
    for key, found in atpg.items():
        if key not in expected:
            rows.append((*key, "not expected", found))

    if rows:
        widths = [max(len(row[column]) for row in rows + [("instance", "pin", "fault", "expected", "atpg")])
                  for column in range(5)]
        header = ("instance", "pin", "fault", "expected", "atpg")
        for row in [header] + rows:
            print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())

    counts = {}
    for fault_class in atpg.values():
        counts[fault_class] = counts.get(fault_class, 0) + 1
    summary = ", ".join(f"{counts[name]} {name}" for name in sorted(counts))
    print(f"atpg: {len(atpg)} faults ({summary}), expected: {len(expected)} faults")

    if rows or problems:
        print(f"FAULT CLASSES FAIL: disagreements {len(rows)}, unreadable lines or files {len(problems)}")
        return 1
    print(f"FAULT CLASSES PASS: all {len(expected)} faults agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
