#!/usr/bin/env python3
"""Scan chain list of the ATPG's chains, checked against the netlist, and the
fault list with its counts by class."""
import argparse
import csv
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CLASSES = ("detected", "tied", "unused", "redundant", "sram", "aborted", "undetected")


def fail(message):
    sys.exit(f"write_scan_chains: {message}")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{path}: no module")
    body = text[text.index(");", module.start()) + 2:]
    cells = {}
    scan_flops = set()
    for master, name, pins in CELL.findall(body):
        if master in ("module", "assign", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        if ".SCD(" in pins:
            scan_flops.add(name)
    return cells, scan_flops, module.group(1)


def read_chains(path):
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 5 and fields[1] == str(len(chains)) and fields[2].isdigit():
                chains.append((int(fields[2]), fields[3], fields[4], []))
            elif fields[0] == "cell" and len(fields) == 5 and fields[1].isdigit() and int(fields[1]) < len(chains) \
                    and fields[2] == str(len(chains[int(fields[1])][3])) and fields[4] in ("0", "1"):
                chains[int(fields[1])][3].append((fields[3], fields[4]))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if not chains:
        fail(f"{path}: no chains")
    for index, (length, _, _, cells) in enumerate(chains):
        if length != len(cells):
            fail(f"{path}: chain {index} has {len(cells)} cells for length {length}")
    return chains


def write_chain_list(chains, netlist, path):
    masters, scan_flops, _ = netlist
    seen = set()
    rows = []
    for index, (length, scan_in, scan_out, cells) in enumerate(chains):
        for position, (name, invert) in enumerate(cells):
            if name not in scan_flops:
                fail(f"chain {index} position {position}: {name} is not a scan flop of the netlist")
            if name in seen:
                fail(f"{name} is on a chain twice")
            seen.add(name)
            rows.append([index, scan_in, scan_out, length, position, name, masters[name], invert])
    missing = sorted(scan_flops - seen)
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are on no chain, e.g. {missing[0]}")
    with open(path, "w", newline="") as output:
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "length", "position", "instance", "cell", "inverted"])
        writer.writerows(rows)
    lengths = ", ".join(str(length) for length, _, _, _ in chains)
    print(f"write_scan_chains: {len(chains)} chains ({lengths}), {len(rows)} cells in {path}")


def read_faults(path, netlist):
    masters = netlist[0]
    faults = []
    index = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if len(fields) != 8 or fields[0] != "fault" or not fields[1].isdigit() \
                    or not re.fullmatch(r"-1|\d+", fields[6]) or not fields[7].isdigit():
                fail(f"{where}: cannot read '{line.strip()[:60]}'")
            identifier, instance, pin, stuck, kind, pattern, representative = fields[1:]
            if stuck not in ("sa0", "sa1") or kind not in CLASSES:
                fail(f"{where}: unknown fault type {stuck} or class {kind}")
            if identifier in index:
                fail(f"{where}: fault {identifier} listed twice")
            if instance not in masters:
                fail(f"{where}: {instance} is not a cell of the netlist")
            if (kind == "detected") != (pattern != "-1"):
                fail(f"{where}: class {kind} with first detecting pattern {pattern}")
            index[identifier] = len(faults)
            faults.append((identifier, kind, stuck, pattern, representative, pin, instance))
    if not faults:
        fail(f"{path}: no faults")
    for identifier, kind, _, _, representative, _, _ in faults:
        if representative not in index:
            fail(f"fault {identifier}: representative {representative} is not in the list")
        head = faults[index[representative]]
        # a fault equivalent to a tied one is redundant where its own pin is not constant
        same_class = head[1] == kind or (head[1] == "tied" and kind == "redundant")
        if head[4] != representative or not same_class:
            fail(f"fault {identifier}: representative {representative} is not its own representative "
                 f"or has another class")
    return faults


def write_fault_list(faults, title, path):
    counts = {kind: [0, 0] for kind in CLASSES}
    for identifier, kind, _, _, representative, _, _ in faults:
        counts[kind][0] += 1
        counts[kind][1] += identifier == representative
    total = len(faults)
    collapsed = sum(count[1] for count in counts.values())
    lines = [f"# {title}", "#", f"# {'class':<12} {'faults':>8} {'share':>8} {'collapsed':>10}"]
    for kind in CLASSES:
        lines.append(f"# {kind:<12} {counts[kind][0]:>8} {100 * counts[kind][0] / total:>7.2f}% {counts[kind][1]:>10}")
    lines.append(f"# {'all':<12} {total:>8} {100:>7.2f}% {collapsed:>10}")
    lines.append("#")
    lines.append("# collapsed counts one fault of each equivalence class, the representative that was simulated")
    testable = [sum(counts[kind][column] for kind in CLASSES if kind not in ("tied", "unused", "redundant"))
                for column in (0, 1)]
    detected = counts["detected"]
    lines.append(f"# fault coverage {100 * detected[0] / total:.2f}%, collapsed {100 * detected[1] / collapsed:.2f}% "
                 f"(detected of all faults)")
    lines.append(f"# test coverage {100 * detected[0] / testable[0]:.2f}%, collapsed "
                 f"{100 * detected[1] / testable[1]:.2f}% (detected of all but the tied, unused and redundant faults)")
    lines.append("#")
    lines.append("# pattern: -1 where the fault is not detected; 0 where the chain patterns detect it, without telling")
    lines.append("# them apart; otherwise the first capture or reset pattern that detects it. For the last kind")
    lines.append("# the chain patterns were not simulated, and may detect it earlier.")
    lines.append("#")
    widths = [max(len(str(fault[column])) for fault in faults) for column in range(6)]
    names = ("fault", "class", "type", "pattern", "representative", "pin", "instance")
    widths = [max(width, len(name)) for width, name in zip(widths, names)]
    lines.append("  ".join(name.ljust(width) for name, width in zip(names, widths + [0])).rstrip())
    for fault in faults:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(fault, widths + [0])).rstrip())
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    summary = ", ".join(f"{counts[kind][0]} {kind}" for kind in CLASSES if counts[kind][0])
    print(f"write_scan_chains: {total} faults ({summary}), {collapsed} collapsed, in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", default="")
    parser.add_argument("--faults", help="faults.txt of the ATPG")
    parser.add_argument("--fault-list", help="fault list to write")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()
    if bool(arguments.faults) != bool(arguments.fault_list):
        fail("--faults and --fault-list go together")

    netlist = read_netlist(arguments.netlist)
    write_chain_list(read_chains(arguments.chains), netlist, arguments.output)
    if arguments.faults:
        title = " ".join(word for word in (netlist[2], arguments.outline, "stuck-at faults") if word)
        write_fault_list(read_faults(arguments.faults, netlist), title, arguments.fault_list)


if __name__ == "__main__":
    main()
