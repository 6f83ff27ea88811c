#!/usr/bin/env python3
"""Sample the ATPG's fault list and compare it with fault injection runs.

usage: sample_faults.py pick FAULTS DIR [--count N] [--least N] [--seed N]
       sample_faults.py compare DIR

pick writes DIR/sample.txt (the chosen fault lines), DIR/sites.txt (their
instance pins, for pattern_bench.py --fault-sites) and DIR/runs.txt (one
line per run: name, instance, pin, stuck value). Every class present gets at
least --least faults, or all of its faults where it has fewer, and the rest of
--count is drawn from the whole list. compare reads the verdicts in
DIR/runs/<name>/chain.log and capture.log of every fault and of the
fault-free run "control", writes DIR/table.txt and exits 1 on any
disagreement or missing verdict, or where a detected fault's first detecting
pattern does not fit the list's (see first_agrees).
"""

import argparse
import os
import random
import re
import sys

CLASSES = ("detected", "tied", "unused", "redundant", "sram", "aborted", "undetected")
VERDICT = re.compile(r"^FAULT (NOT DETECTED|DETECTED (\d+)) \((\d+) wrong, (\d+) unknown bits\)$", re.M)


def fail(message):
    print(f"sample_faults: {message}")
    sys.exit(1)


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if (len(words) != 8 or words[0] != "fault" or words[4] not in ("sa0", "sa1")
                    or words[5] not in CLASSES):
                fail(f"{path}:{number}: cannot parse '{line.strip()[:100]}'")
            faults.append({"id": int(words[1]), "instance": words[2], "pin": words[3], "stuck": words[4][2],
                           "class": words[5], "first": int(words[6]), "line": line.strip()})
    if not faults:
        fail(f"{path} lists no fault")
    return faults


def pick(arguments):
    faults = sorted(read_faults(arguments.faults), key=lambda fault: fault["id"])
    generator = random.Random(arguments.seed)
    chosen = {}
    for name in CLASSES:
        members = [fault for fault in faults if fault["class"] == name]
        for fault in generator.sample(members, min(len(members), arguments.least)):
            chosen[fault["id"]] = fault
    rest = [fault for fault in faults if fault["id"] not in chosen]
    for fault in generator.sample(rest, max(0, min(len(rest), arguments.count - len(chosen)))):
        chosen[fault["id"]] = fault
    sample = [chosen[key] for key in sorted(chosen)]

    os.makedirs(arguments.dir, exist_ok=True)
    with open(os.path.join(arguments.dir, "sample.txt"), "w") as handle:
        handle.writelines(fault["line"] + "\n" for fault in sample)
    sites = sorted({(fault["instance"], fault["pin"]) for fault in sample})
    with open(os.path.join(arguments.dir, "sites.txt"), "w") as handle:
        handle.writelines(f"site {instance} {pin}\n" for instance, pin in sites)
    with open(os.path.join(arguments.dir, "runs.txt"), "w") as handle:
        handle.writelines(f"{fault['id']} {fault['instance']} {fault['pin']} {fault['stuck']}\n" for fault in sample)

    counts = {name: sum(1 for fault in faults if fault["class"] == name) for name in CLASSES}
    taken = {name: sum(1 for fault in sample if fault["class"] == name) for name in CLASSES}
    for name in CLASSES:
        if counts[name]:
            print(f"{name:<11} {taken[name]:>5} of {counts[name]}")
    print(f"sample_faults: {len(sample)} faults on {len(sites)} pins, seed {arguments.seed}")


def verdict_line(path):
    if not os.path.exists(path):
        return None
    found = VERDICT.findall(open(path, errors="replace").read())
    if len(found) != 1:
        return None
    text, first, wrong, unknown = found[0]
    return {"detected": text != "NOT DETECTED", "first": int(first) if first else -1,
            "wrong": int(wrong), "unknown": int(unknown)}


def verdict(folder):
    """The chain patterns' run, and unless it detected the fault, the other patterns' run."""
    chain = verdict_line(os.path.join(folder, "chain.log"))
    if chain is None or chain["detected"]:
        if chain is not None:
            chain["by_chain"] = True
        return chain
    capture = verdict_line(os.path.join(folder, "capture.log"))
    if capture is None:
        return None
    capture["wrong"] += chain["wrong"]
    capture["unknown"] += chain["unknown"]
    capture["by_chain"] = False
    return capture


def first_agrees(listed, result):
    """Whether the simulation's first detecting pattern fits the fault list's.

    The list names 0 for a fault that the generator settled with the chain
    patterns, without telling them apart, and otherwise the first capture or
    reset pattern that detects the fault; the generator did not simulate the
    chain patterns for those, so the simulation may find a chain pattern first.
    """
    if listed == 0:
        return "same" if result["by_chain"] else "differs"
    if result["by_chain"]:
        return "chain"
    return "same" if result["first"] == listed else "differs"


def compare(arguments):
    sample = []
    with open(os.path.join(arguments.dir, "sample.txt")) as handle:
        for line in handle:
            words = line.split()
            sample.append({"id": int(words[1]), "instance": words[2], "pin": words[3], "stuck": words[4],
                           "class": words[5], "first": int(words[6])})
    if not sample:
        fail("the sample is empty")

    problems = []
    control = verdict(os.path.join(arguments.dir, "runs", "control"))
    if control is None:
        problems.append("control run: no verdict")
    elif control["detected"] or control["wrong"] or control["unknown"]:
        problems.append("control run: the fault-free netlist does not pass")

    rows = []
    summary = {name: [0, 0, 0] for name in CLASSES}
    same_first = 0
    chain_first = 0
    for fault in sample:
        result = verdict(os.path.join(arguments.dir, "runs", str(fault["id"])))
        expected = fault["class"] == "detected"
        summary[fault["class"]][0] += 1
        if result is None:
            outcome = "no verdict"
            problems.append(f"fault {fault['id']}: no verdict")
        elif result["detected"] == expected:
            outcome = "agrees"
            summary[fault["class"]][1] += 1
            if expected:
                fit = first_agrees(fault["first"], result)
                if fit == "same":
                    same_first += 1
                elif fit == "chain":
                    chain_first += 1
                else:
                    outcome = "FIRST PATTERN DIFFERS"
                    problems.append(f"fault {fault['id']} ({fault['instance']} {fault['pin']} {fault['stuck']}): "
                                    f"the list names pattern {fault['first']}, the simulation detects it first "
                                    f"with pattern {result['first']}")
        else:
            outcome = "DISAGREES"
            summary[fault["class"]][2] += 1
            problems.append(f"fault {fault['id']} ({fault['instance']} {fault['pin']} {fault['stuck']}, "
                            f"{fault['class']}): simulator says "
                            f"{'detected' if result['detected'] else 'not detected'}")
        simulated = "-" if result is None else (str(result["first"]) if result["detected"] else "no")
        unknown = "-" if result is None else str(result["unknown"])
        rows.append((str(fault["id"]), fault["instance"], fault["pin"], fault["stuck"], fault["class"],
                     str(fault["first"]), simulated, unknown, outcome))

    lines = ["class        faults  agree  disagree"]
    for name in CLASSES:
        total, agree, disagree = summary[name]
        if total:
            lines.append(f"{name:<11} {total:>7} {agree:>6} {disagree:>9}")
    detected = summary["detected"][1]
    lines.append("")
    lines.append(f"{same_first} of {detected} detected faults agreeing are first detected by the pattern that the list names,")
    lines.append(f"{chain_first} by a chain pattern where the list names a capture pattern, "
                 f"{detected - same_first - chain_first} by another pattern")
    lines.append("")
    header = ("id", "instance", "pin", "stuck", "class", "atpg first", "sim first", "unknown bits", "outcome")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    with open(os.path.join(arguments.dir, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("\n".join(lines[:len(CLASSES) + 4]))
    for problem in problems[:20]:
        print(f"sample_faults: {problem}")
    if problems:
        fail(f"FAULT CHECK FAIL: {len(problems)} problems in {len(sample)} faults")
    print(f"FAULT CHECK PASS: {len(sample)} faults agree with their classes")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    picker = commands.add_parser("pick")
    picker.add_argument("faults")
    picker.add_argument("dir")
    picker.add_argument("--count", type=int, default=200)
    picker.add_argument("--least", type=int, default=20)
    picker.add_argument("--seed", type=int, default=1)
    comparer = commands.add_parser("compare")
    comparer.add_argument("dir")
    arguments = parser.parse_args()
    if arguments.command == "pick":
        pick(arguments)
    else:
        compare(arguments)


main()
