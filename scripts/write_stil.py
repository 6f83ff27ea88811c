#!/usr/bin/env python3
"""Stuck-at patterns of the ATPG as STIL (IEEE 1450-1999), for the tester at
25 MHz."""
import argparse
import hashlib
import os
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
CLOCKS = ("clk", "aclk")
RESETS = ("rst_n", "aresetn")
PROTOCOL_PORTS = ("test_mode", "scan_en") + CLOCKS + RESETS
RESET_KINDS = {"reset_core": ("rst_n",), "reset_axi": ("aresetn",), "reset_both": ("rst_n", "aresetn")}
KINDS = ("chain", "capture") + tuple(RESET_KINDS)
TABLE = "tester_cycle"
UNLOAD_CODES = str.maketrans({"0": "L", "1": "H"})


def fail(message):
    sys.exit(f"write_stil: {message}")


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        fail(f"{where}: '{text}' is not a number")
    return int(text)


def read_ports(path):
    text = open(path).read()
    module = MODULE.search(text)
    if not module:
        fail(f"{path}: no module")
    ports = []
    for direction, first, last, name in PORT.findall(text):
        if direction == "inout":
            fail(f"{path}: inout port {name}")
        name = name.lstrip("\\")
        if first:
            step = 1 if int(last) >= int(first) else -1
            for bit in range(int(first), int(last) + step, step):
                ports.append((f"{name}[{bit}]", direction))
        else:
            ports.append((name, direction))
    if not ports:
        fail(f"{path}: no ports")
    return module.group(1).lstrip("\\"), ports


def read_chains(path):
    chains = []
    cells = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "chain" and len(words) == 5:
                if integer(words[1], where) != len(chains) or any(chain["cells"] for chain in chains):
                    fail(f"{where}: chain {words[1]} out of order")
                chains.append({"length": integer(words[2], where), "scan_in": words[3], "scan_out": words[4],
                               "cells": []})
            elif words[0] == "cell" and len(words) == 5:
                index, position = integer(words[1], where), integer(words[2], where)
                name, invert = words[3], words[4]
                previous = chains[index - 1] if 0 < index <= len(chains) else None
                if not 0 <= index < len(chains) or (previous and len(previous["cells"]) != previous["length"]):
                    fail(f"{where}: cell of chain {index} out of order")
                if position != len(chains[index]["cells"]):
                    fail(f"{where}: position {position} out of order")
                # a chain with an inverting link would need its scan data inverted from that cell on
                if invert != "0":
                    fail(f"{where}: inverting scan path at {name} is not supported")
                if name in cells:
                    fail(f"{where}: {name} is on a chain twice")
                cells.add(name)
                chains[index]["cells"].append(name)
            else:
                fail(f"{where}: cannot read '{line.strip()[:60]}'")
    if not chains:
        fail(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["cells"]) != chain["length"] or chain["length"] == 0:
            fail(f"{path}: chain {index} has {len(chain['cells'])} cells for length {chain['length']}")
    return chains


class Patterns:
    def __init__(self, path):
        self.path = path
        self.source = open(path)
        self.number = 0
        self.count = integer(self.expect("patterns", 1)[0], path)
        self.inputs = self.expect("inputs")
        self.outputs = self.expect("outputs")
        self.cells = integer(self.expect("cells", 1)[0], path)

    def line(self):
        for line in self.source:
            self.number += 1
            words = line.split()
            if words:
                return words
        return None

    def expect(self, keyword, size=None):
        words = self.line()
        if words is None or words[0] != keyword:
            self.fail(f"expected a '{keyword}' line")
        if size is None:
            if len(words) < 2 or integer(words[1], f"{self.path}:{self.number}") != len(words) - 2:
                self.fail(f"'{keyword}' count does not match its names")
            return words[2:]
        if len(words) != size + 1:
            self.fail(f"'{keyword}' line has {len(words) - 1} fields")
        return words[1:]

    def bits(self, keyword, width, alphabet):
        value = self.expect(keyword, 1)[0]
        if len(value) != width:
            self.fail(f"{keyword} has {len(value)} bits, not {width}")
        if value.strip(alphabet):
            self.fail(f"{keyword} holds a character other than {alphabet}")
        return value

    def fail(self, message):
        fail(f"{self.path}:{self.number}: {message}")

    def __iter__(self):
        for index in range(self.count):
            number, kind = self.expect("pattern", 2)
            if integer(number, f"{self.path}:{self.number}") != index:
                self.fail(f"pattern {number} where {index} was expected")
            if kind not in KINDS:
                self.fail(f"unknown kind {kind}")
            load = self.bits("load", self.cells, "01")
            force = measure = None
            if kind != "chain":
                force = self.bits("force", len(self.inputs), "01")
                measure = self.bits("measure", len(self.outputs), "01X")
            unload = self.bits("unload", self.cells, "01X")
            if kind == "chain" and any(u != "X" and u != l for l, u in zip(load, unload)):
                self.fail(f"chain pattern {index} unloads other bits than it loads")
            if kind in RESET_KINDS and measure.strip("X"):
                self.fail(f"reset pattern {index} measures outputs in its reset cycle")
            yield index, kind, load, force, measure, unload
        if self.line() is not None:
            self.fail(f"more than the {self.count} patterns announced")


def quoted(name):
    if '"' in name or "\\" in name or any(character.isspace() for character in name):
        fail(f"name {name} cannot be written in STIL")
    return f'"{name}"'


def group(name, members):
    lines = []
    for start in range(0, len(members), 6):
        lines.append(" + ".join(quoted(member) for member in members[start:start + 6]))
    body = " +\n      ".join(lines)
    return f"   {quoted(name)} = '{body}';\n"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def check_ports(arguments, ports, chains, patterns):
    direction = dict(ports)
    for name in PROTOCOL_PORTS:
        if direction.get(name) != "input":
            fail(f"{arguments.netlist}: no input port {name}")
    for index, chain in enumerate(chains):
        if direction.get(chain["scan_in"]) != "input" or direction.get(chain["scan_out"]) != "output":
            fail(f"chain {index}: {chain['scan_in']} or {chain['scan_out']} is not a port of that direction")
    for names, kind in ((patterns.inputs, "input"), (patterns.outputs, "output")):
        if len(set(names)) != len(names):
            fail(f"{arguments.patterns}: a port is listed twice in the {kind}s")
        for name in names:
            if direction.get(name) != kind or name in PROTOCOL_PORTS:
                fail(f"{arguments.patterns}: {name} is not an {kind} that the patterns may set")
    unset = [name for name, kind in ports
             if kind == "input" and name not in PROTOCOL_PORTS and name not in patterns.inputs]
    if unset:
        fail(f"{arguments.patterns}: {len(unset)} inputs neither forced nor set by the protocol, e.g. {unset[0]}")
    if patterns.cells != sum(chain["length"] for chain in chains):
        fail(f"{arguments.patterns}: {patterns.cells} cells, {arguments.chains} has "
             f"{sum(chain['length'] for chain in chains)}")
    unmeasured = [name for name, kind in ports if kind == "output" and name not in patterns.outputs]
    if unmeasured:
        print(f"write_stil: {len(unmeasured)} outputs are never measured, e.g. {unmeasured[0]}")


def write_definitions(out, title, sources, ports, chains, patterns, name):
    inputs = [port for port, kind in ports if kind == "input"]
    outputs = [port for port, kind in ports if kind == "output"]
    scan_ins = [chain["scan_in"] for chain in chains]
    scan_outs = [chain["scan_out"] for chain in chains]
    data_inputs = [port for port in inputs if port not in CLOCKS + RESETS]
    longest = max(chain["length"] for chain in chains)

    out.write("STIL 1.0;\n\nHeader {\n")
    out.write(f'   Title "{title}";\n')
    out.write(f'   Source "{sources}";\n')
    out.write(f"   Ann {{* {patterns.count} patterns on {len(chains)} chains of up to {longest} cells *}}\n")
    out.write("   Ann {* Scan data is in shift order: character j of a chain's data is applied or strobed in "
              "shift cycle j, so the first character is shifted first. *}\n")
    out.write(f"   Ann {{* Load character j ends in ScanCells entry {longest - 1} - j (entry 0 is next to ScanIn), "
              f"and a chain shorter than {longest} cells takes that many leading N. *}}\n")
    out.write("   Ann {* Unload character j is ScanCells entry L - 1 - j of a chain of L cells, and a chain "
              f"shorter than {longest} cells ends in that many X. *}}\n")
    out.write("}\n\n")

    out.write("Signals {\n")
    for port, kind in ports:
        attribute = " { ScanIn; }" if port in scan_ins else " { ScanOut; }" if port in scan_outs else ";"
        out.write(f"   {quoted(port)} {'In' if kind == 'input' else 'Out'}{attribute}\n")
    out.write("}\n\nSignalGroups {\n")
    out.write(group("all_inputs", inputs))
    out.write(group("all_outputs", outputs))
    out.write(group("scan_ins", scan_ins))
    out.write(group("scan_outs", scan_outs))
    out.write(group("clocks", list(CLOCKS)))
    out.write(group("resets", list(RESETS)))
    out.write(group("data_inputs", data_inputs))
    out.write(group("forced_inputs", patterns.inputs))
    out.write(group("measured_outputs", patterns.outputs))
    out.write("}\n\n")

    # one tester cycle for every vector
    out.write("Timing {\n")
    out.write(f'   WaveformTable "{TABLE}" {{\n      Period \'40ns\';\n      Waveforms {{\n')
    out.write("         \"data_inputs\" { 01N { '0ns' D/U/N; } }\n")
    out.write("         \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '20ns' U; } }\n")
    out.write("         \"resets\" { 1 { '0ns' U; } P { '0ns' U; '10ns' D; '30ns' U; } }\n")
    out.write("         \"all_outputs\" { LHX { '0ns' X; '15ns' L/H/X; } }\n")
    out.write("      }\n   }\n}\n\n")

    out.write("ScanStructures {\n")
    for index, chain in enumerate(chains):
        out.write(f'   ScanChain "chain{index}" {{\n')
        out.write(f"      ScanLength {chain['length']};\n")
        out.write(f"      ScanIn {quoted(chain['scan_in'])};\n")
        out.write(f"      ScanOut {quoted(chain['scan_out'])};\n")
        out.write("      ScanInversion 0;\n")
        out.write('      ScanMasterClock "clk" "aclk";\n')
        out.write("      ScanCells\n")
        out.write("".join(f"         {quoted(cell)}\n" for cell in chain["cells"]))
        out.write("      ;\n   }\n")
    out.write("}\n\n")

    out.write(f'PatternBurst "{name}_burst" {{\n   PatList {{ "{name}"; }}\n}}\n\n')
    out.write(f'PatternExec {{\n   PatternBurst "{name}_burst";\n}}\n\n')

    no_compare = "X" * len(outputs)
    forced = "#" * len(patterns.inputs)
    out.write("Procedures {\n")
    out.write(f'   "load_unload" {{\n      W "{TABLE}";\n')
    out.write(f'      C {{ "test_mode" = 1; "resets" = 11; "scan_en" = 1; "clocks" = 00; '
              f'"all_outputs" = {no_compare}; }}\n')
    out.write(f'      Shift {{ V {{ "scan_ins" = {"#" * len(chains)}; "scan_outs" = {"#" * len(chains)}; '
              f'"clocks" = PP; }} }}\n   }}\n')
    out.write(f'   "capture" {{\n      W "{TABLE}";\n      C {{ "all_outputs" = {no_compare}; }}\n')
    out.write(f'      V {{ "test_mode" = 1; "resets" = 11; "scan_en" = 0; "forced_inputs" = {forced}; '
              f'"measured_outputs" = {"#" * len(patterns.outputs)}; "clocks" = PP; }}\n   }}\n')
    for kind, pulsed in RESET_KINDS.items():
        levels = "".join("P" if reset in pulsed else "1" for reset in RESETS)
        out.write(f'   "{kind}" {{\n      W "{TABLE}";\n      C {{ "all_outputs" = {no_compare}; }}\n')
        out.write(f'      V {{ "test_mode" = 1; "resets" = {levels}; "scan_en" = 0; "forced_inputs" = {forced}; '
                  f'"clocks" = 00; }}\n   }}\n')
    out.write("}\n\n")

    out.write("MacroDefs {\n")
    out.write(f'   "test_setup" {{\n      W "{TABLE}";\n')
    out.write(f'      C {{ "data_inputs" = {"0" * len(data_inputs)}; "clocks" = 00; "resets" = 11; '
              f'"all_outputs" = {no_compare}; }}\n')
    out.write('      V { "test_mode" = 1; "scan_en" = 0; }\n   }\n}\n\n')


def write_patterns(out, chains, patterns, name):
    longest = max(chain["length"] for chain in chains)
    pad_in = ["N" * (longest - chain["length"]) for chain in chains]
    pad_out = ["X" * (longest - chain["length"]) for chain in chains]
    spans = []
    start = 0
    for chain in chains:
        spans.append((start, start + chain["length"]))
        start += chain["length"]
    counts = dict.fromkeys(KINDS, 0)

    def load_unload(label, loads, unloads):
        out.write(f'   "{label}": Call "load_unload" {{\n')
        for chain, data in zip(chains, loads):
            out.write(f"      {quoted(chain['scan_in'])} = {data};\n")
        for chain, data in zip(chains, unloads):
            out.write(f"      {quoted(chain['scan_out'])} = {data};\n")
        out.write("   }\n")

    # each unload is shifted out with the next load
    out.write(f'Pattern "{name}" {{\n   W "{TABLE}";\n   "setup": Macro "test_setup";\n')
    unloads = ["X" * longest] * len(chains)
    for index, kind, load, force, measure, unload in patterns:
        counts[kind] += 1
        loads = [pad + load[first:last][::-1] for pad, (first, last) in zip(pad_in, spans)]
        load_unload(f"pattern {index}", loads, unloads)
        if kind == "capture":
            out.write(f'   Call "capture" {{ "forced_inputs" = {force}; '
                      f'"measured_outputs" = {measure.translate(UNLOAD_CODES)}; }}\n')
        elif kind != "chain":
            out.write(f'   Call "{kind}" {{ "forced_inputs" = {force}; }}\n')
        unloads = [unload[first:last][::-1].translate(UNLOAD_CODES) + pad for pad, (first, last) in zip(pad_out, spans)]
    load_unload("unload", ["N" * longest] * len(chains), unloads)
    out.write("}\n")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", default="")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design, ports = read_ports(arguments.netlist)
    chains = read_chains(arguments.chains)
    patterns = Patterns(arguments.patterns)
    check_ports(arguments, ports, chains, patterns)

    title = " ".join(word for word in (design, arguments.outline, "stuck-at scan patterns") if word)
    name = f"{design}_{arguments.outline}" if arguments.outline else design
    sources = ", ".join(f"{os.path.basename(path)} sha256 {digest(path)}"
                        for path in (arguments.netlist, arguments.chains, arguments.patterns))

    # a failing pattern leaves no partial file behind
    partial = arguments.output + ".partial"
    try:
        with open(partial, "w") as out:
            write_definitions(out, title, sources, ports, chains, patterns, name)
            counts = write_patterns(out, chains, patterns, name)
    except BaseException:
        os.remove(partial)
        raise
    os.replace(partial, arguments.output)

    longest = max(chain["length"] for chain in chains)
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
    print(f"write_stil: {patterns.count} patterns ({summary}), {len(chains)} chains of up to {longest} cells, "
          f"{os.path.getsize(arguments.output)} bytes in {arguments.output}")


if __name__ == "__main__":
    main()
