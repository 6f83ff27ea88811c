#!/usr/bin/env python3
"""Testbench data for applying stuck-at patterns to a gate-level netlist.

usage: pattern_bench.py --netlist NETLIST --chains CHAINS --patterns PATTERNS --out DIR
                        [--same-chains OTHER] [--fault-sites SITES]

The chains are traced in the netlist and must equal CHAINS cell for cell,
and OTHER where it is given. DIR receives the includes of tb/pattern_tb.sv
(bench_sizes.svh, bench.svh), the pattern memories (*.mem) and parallel.v, a
copy of the netlist in which every scan cell has scan data and scan enable
nets of its own. Every pin in SITES is also put on a net of its own, in
parallel.v and in serial.v. Exits 1 on any line it cannot parse and on any
disagreement.
"""

import argparse
import os
import re
import sys

KINDS = {"chain": 0, "capture": 1, "reset_core": 2, "reset_axi": 3, "reset_both": 4}
PROTOCOL_PORTS = {"clk", "aclk", "rst_n", "aresetn", "scan_en", "test_mode"}

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+(?:\[\d+\])?)?\s*\)")
BUS_PIN = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

# single-input cells that a chain may pass through, and whether they invert
PASS_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}


def fail(message):
    print(f"pattern_bench: {message}")
    sys.exit(1)


def reference(name):
    """Hierarchical reference to an instance of the netlist under dut."""
    if SIMPLE_NAME.match(name):
        return f"dut.{name}"
    return f"dut.\\{name} "


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        start = self.text.index("module ")
        header_end = self.text.index(");", start) + 2
        body = self.text[header_end:]

        self.ports = {}
        self.ports_end = header_end + max(match.end() for match in PORT.finditer(body))
        for direction, msb, lsb, name in PORT.findall(body):
            if msb:
                bits = [f"{name}[{index}]" for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            else:
                bits = [name]
            self.ports[name] = (direction, bits)

        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[left.strip()] = right.strip()

        self.cells = {}
        self.loads = {}
        for match in CELL.finditer(body):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("module", "assign", "input", "output", "wire"):
                continue
            connections = {pin: (net or "").strip() for pin, net in PIN.findall(pins)}
            for pin, members in BUS_PIN.findall(pins):
                nets = [member.strip() for member in members.split(",")]
                for position, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - position}]"] = net
            plain = name[1:] if name.startswith("\\") else name
            self.cells[plain] = (master, connections, header_end + match.start(3), header_end + match.end(3))
            for pin, net in connections.items():
                if net and not is_output(pin):
                    self.loads.setdefault(self.net(net), []).append((plain, pin))

    def net(self, name):
        name = name.strip()
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def input_bits(self):
        return [bit for direction, bits in self.ports.values() if direction == "input" for bit in bits]

    def output_bits(self):
        return [bit for direction, bits in self.ports.values() if direction == "output" for bit in bits]

    def trace(self, chain_count):
        """Follow each chain from scan_in through buffers to the scan cells' SCD pins."""
        ends = {self.net(f"scan_out[{chain}]"): chain for chain in range(chain_count)}
        chains = []
        for chain in range(chain_count):
            net = self.net(f"scan_in[{chain}]")
            parity = 0
            cells = []
            visited_cells = set()
            while True:
                if net in ends and cells:
                    if ends[net] != chain:
                        fail(f"chain {chain} ends at scan_out[{ends[net]}]")
                    chains.append((cells, parity))
                    break
                steps = []
                frontier = [(net, 0)]
                seen = {net}
                while frontier:
                    current, step_parity = frontier.pop()
                    if current in ends and current != net:
                        steps.append((None, current, step_parity))
                    for name, pin in self.loads.get(current, []):
                        master, connections = self.cells[name][0], self.cells[name][1]
                        if pin == "SCD":
                            steps.append((name, connections.get("Q"), step_parity))
                        elif pin == "A" and PASS_CELLS.match(master):
                            inverting = 1 if INVERTING.match(master) else 0
                            following = connections.get("Y" if inverting else "X")
                            if following and following not in seen:
                                seen.add(following)
                                frontier.append((self.net(following), step_parity ^ inverting))
                if len(steps) != 1:
                    fail(f"chain {chain}: {len(steps)} next links after {len(cells)} cells in the netlist")
                name, following, step_parity = steps[0]
                parity ^= step_parity
                if name is None:
                    if ends[following] != chain:
                        fail(f"chain {chain} ends at scan_out[{ends[following]}]")
                    chains.append((cells, parity))
                    break
                if name in visited_cells:
                    fail(f"chain {chain} reaches {name} twice")
                if not following:
                    fail(f"chain {chain} stops at {name}, whose Q is unconnected")
                visited_cells.add(name)
                cells.append((name, parity))
                net = self.net(following)
        return chains


def read_chains(path):
    chains = {}
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                index, length = int(words[1]), int(words[2])
                chains[index] = (length, words[3], words[4])
            elif words[0] == "cell" and len(words) == 5 and words[4] in ("0", "1"):
                cells.append((int(words[1]), int(words[2]), words[3], int(words[4])))
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()[:80]}'")
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chain lines are not numbered 0..N-1")
    expected = [(chain, position) for chain in range(len(chains)) for position in range(chains[chain][0])]
    if [(chain, position) for chain, position, _, _ in cells] != expected:
        fail(f"{path}: cell lines are not in chain and position order, or lengths disagree")
    for chain, (length, scan_in, scan_out) in chains.items():
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            fail(f"{path}: chain {chain} runs from {scan_in} to {scan_out}")
    return chains, cells


def compare_chains(path, other_path):
    mine = read_chains(path)
    other = read_chains(other_path)
    if mine[0] != other[0]:
        fail(f"{path} and {other_path} differ in their chain lines")
    for index, (left, right) in enumerate(zip(mine[1], other[1])):
        if left != right:
            fail(f"{path} and {other_path} differ at cell {index}: {left} against {right}")
    print(f"pattern_bench: {other_path} lists the same {len(other[1])} cells")


def check_chains(netlist, chains, cells):
    traced = netlist.trace(len(chains))
    outputs = []
    offset = 0
    for chain, (traced_cells, total_parity) in enumerate(traced):
        listed = cells[offset:offset + chains[chain][0]]
        if len(traced_cells) != len(listed):
            fail(f"chain {chain}: {len(traced_cells)} cells in the netlist, {len(listed)} listed")
        for position, ((name, parity), (_, _, listed_name, invert)) in enumerate(zip(traced_cells, listed)):
            if name != listed_name:
                fail(f"chain {chain} position {position}: netlist has {name}, list has {listed_name}")
            if parity != invert:
                fail(f"chain {chain} position {position}: inversion {parity} in the netlist, {invert} listed")
        outputs.append(total_parity)
        offset += len(listed)
    return outputs


class PatternReader:
    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.number = 0

    def next(self):
        while True:
            line = self.handle.readline()
            if not line:
                return None
            self.number += 1
            words = line.split()
            if words:
                return words

    def error(self, message):
        fail(f"{self.path}:{self.number}: {message}")


def bits(reader, words, keyword, count, alphabet):
    if words is None or words[0] != keyword or len(words) != 2:
        reader.error(f"expected '{keyword} <bits>'")
    value = words[1].lower()
    if len(value) != count:
        reader.error(f"{keyword} holds {len(value)} bits, {count} expected")
    if value.strip(alphabet):
        reader.error(f"{keyword} holds a character outside '{alphabet}'")
    return value


def write_patterns(path, out, cell_count):
    reader = PatternReader(path)
    words = reader.next()
    if not words or words[0] != "patterns" or len(words) != 2:
        reader.error("expected 'patterns <N>'")
    total = int(words[1])
    words = reader.next()
    if not words or words[0] != "inputs" or len(words) != int(words[1]) + 2:
        reader.error("expected 'inputs <count> <names>'")
    inputs = words[2:]
    words = reader.next()
    if not words or words[0] != "outputs" or len(words) != int(words[1]) + 2:
        reader.error("expected 'outputs <count> <names>'")
    outputs = words[2:]
    words = reader.next()
    if not words or words[0] != "cells" or len(words) != 2:
        reader.error("expected 'cells <count>'")
    if int(words[1]) != cell_count:
        reader.error(f"{words[1]} cells, the chains hold {cell_count}")

    files = {name: open(os.path.join(out, f"{name}.mem"), "w") for name in ("kinds", "loads", "unloads", "forces", "measures")}
    counts = dict.fromkeys(KINDS, 0)
    words = reader.next()
    for index in range(total):
        if words is None or words[0] != "pattern" or len(words) != 3 or words[1] != str(index):
            reader.error(f"expected 'pattern {index} <kind>'")
        kind = words[2]
        if kind not in KINDS:
            reader.error(f"unknown kind {kind}")
        counts[kind] += 1
        load = bits(reader, reader.next(), "load", cell_count, "01")
        words = reader.next()
        if kind == "chain":
            force = "0" * len(inputs)
            measure = "x" * len(outputs)
        else:
            force = bits(reader, words, "force", len(inputs), "01")
            measure = bits(reader, reader.next(), "measure", len(outputs), "01x")
            words = reader.next()
        unload = bits(reader, words, "unload", cell_count, "01x")
        if kind == "chain" and unload != load:
            reader.error(f"chain pattern {index} unloads other values than it loads")
        files["kinds"].write(f"{KINDS[kind]:x}\n")
        files["loads"].write(load + "\n")
        files["unloads"].write(unload + "\n")
        files["forces"].write((force or "0") + "\n")
        files["measures"].write((measure or "x") + "\n")
        words = reader.next()
    if words is not None:
        reader.error("text after the last pattern")
    for handle in files.values():
        handle.close()
    return total, inputs, outputs, counts


def read_sites(path, netlist):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "site":
                fail(f"{path}:{number}: expected 'site <instance> <pin>'")
            name, pin = words[1], words[2]
            if name not in netlist.cells:
                fail(f"{path}:{number}: no instance {name} in the netlist")
            sites.append((name, pin))
    return sites


def net_reference(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def written(net):
    return net + " " if net.startswith("\\") else net


def write_copy(netlist, pins, path):
    """Copy the netlist with every listed pin on a net of its own.

    An input pin gets a branch of its net, so that a force on the pin reaches
    no other load. An output pin drives a new net that is assigned to the old
    one, and the old net is the force target, so that a force reaches every
    load but leaves the cell's own output port alone. Returns the hierarchical
    force target of every pin.
    """
    targets = {}
    replaced = {}
    wires = []
    assigns = []
    for name, pin in pins:
        if (name, pin) in targets:
            continue
        net = netlist.cells[name][1].get(pin)
        if not net:
            targets[(name, pin)] = f"{reference(name)}.{pin}"
            continue
        own = f"bench_net_{len(wires)}"
        wires.append(f" wire {own};\n")
        base, _, bit = pin.partition("[")
        replaced.setdefault((name, base), {})[int(bit[:-1]) if bit else None] = own
        if is_output(pin):
            assigns.append(f" assign {written(net)} = {own};\n")
            targets[(name, pin)] = net_reference(net)
        else:
            assigns.append(f" assign {own} = {written(net)};\n")
            targets[(name, pin)] = f"{reference(name)}.{pin}"

    edits = []
    for (name, base), bits in replaced.items():
        start, end = netlist.cells[name][2], netlist.cells[name][3]
        if None in bits:
            net = netlist.cells[name][1][base]
            pattern = re.compile(r"\." + base + r"\(\s*" + re.escape(net) + r"\s*\)")
        else:
            pattern = re.compile(r"\." + base + r"\(\s*\{(.*?)\}\s*\)", re.S)
        found = list(pattern.finditer(netlist.text, start, end))
        if len(found) != 1:
            fail(f"cannot find the connection of {name} pin {base}")
        if None in bits:
            replacement = f".{base}({bits[None]})"
        else:
            members = [member.strip() for member in found[0].group(1).split(",")]
            for bit, own in bits.items():
                members[len(members) - 1 - bit] = own
            replacement = f".{base}({{{', '.join(written(member) for member in members)}}})"
        edits.append((found[0].start(), found[0].end(), replacement))

    # new wires ahead of the cells, their assignments behind them
    edits.append((netlist.ports_end, netlist.ports_end, "\n" + "".join(wires)))
    edits.sort()
    pieces = []
    last = 0
    for start, end, replacement in edits:
        pieces.append(netlist.text[last:start])
        pieces.append(replacement)
        last = end
    tail = netlist.text[last:]
    close = tail.rindex("endmodule")
    pieces.append(tail[:close])
    pieces.extend(assigns)
    pieces.append(tail[close:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return targets


def write_include(out, chains, cells, output_parity, inputs, outputs, total, sites, targets):
    lengths = [chains[chain][0] for chain in range(len(chains))]
    offsets = [sum(lengths[:chain]) for chain in range(len(chains))]
    sizes = [
        f"localparam int PATTERNS = {total};",
        f"localparam int CELLS = {len(cells)};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int INPUTS = {max(len(inputs), 1)};",
        f"localparam int OUTPUTS = {max(len(outputs), 1)};",
        f"localparam int FAULT_SITES = {len(sites)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_OFFSET [CHAINS] = '{{{', '.join(map(str, offsets))}}};",
        f"localparam bit [0:CHAINS-1] CHAIN_OUTPUT_INVERT = {len(chains)}'b{''.join(map(str, output_parity))};",
        f"localparam bit [0:CELLS-1] CELL_INVERT = {len(cells)}'b{''.join(str(cell[3]) for cell in cells)};",
    ]
    with open(os.path.join(out, "bench_sizes.svh"), "w") as handle:
        handle.write("\n".join(sizes) + "\n")

    lines = []
    add = lines.append
    for table, names in (("cell_name", [cell[2] for cell in cells]), ("input_name", inputs), ("output_name", outputs)):
        add(f"function automatic string {table}(int index);")
        add("  case (index)")
        for index, name in enumerate(names):
            add(f"    {index}: return {sv_string(name)};")
        add("  endcase")
        add("  return \"?\";")
        add("endfunction")
        add("")

    add("task apply_inputs(input logic [0:INPUTS-1] value);")
    for index, name in enumerate(inputs):
        add(f"  {name} = value[{index}];")
    add("endtask")
    add("")

    add("function automatic logic [0:OUTPUTS-1] observed_outputs();")
    add("  logic [0:OUTPUTS-1] value;")
    add("  value = 'x;")
    for index, name in enumerate(outputs):
        add(f"  value[{index}] = {name};")
    add("  return value;")
    add("endfunction")
    add("")

    # The parallel load forces each scan cell's own scan data and scan enable,
    # and its clock pin, which takes the leaf net of the clock tree with it.
    # The load then depends on neither the scan path nor the clock tree. A
    # force target slows every change of its net, which makes shifting about
    # ten times slower, so only the parallel build holds them.
    add("`ifdef PARALLEL_LOAD")
    add("task force_scan_data();")
    for index, cell in enumerate(cells):
        add(f"  force {targets[(cell[2], 'SCD')]} = parallel_load[{index}];")
        add(f"  force {targets[(cell[2], 'SCE')]} = 1'b1;")
        add(f"  force {reference(cell[2])}.CLK = load_clock;")
    add("endtask")
    add("")
    add("task release_scan_data();")
    for cell in cells:
        add(f"  release {targets[(cell[2], 'SCD')]};")
        add(f"  release {targets[(cell[2], 'SCE')]};")
        add(f"  release {reference(cell[2])}.CLK;")
    add("endtask")
    add("`else")
    add("task force_scan_data();")
    add("endtask")
    add("")
    add("task release_scan_data();")
    add("endtask")
    add("`endif")
    add("")

    add("function automatic logic [0:CELLS-1] cell_values();")
    add("  logic [0:CELLS-1] value;")
    for index, cell in enumerate(cells):
        add(f"  value[{index}] = {reference(cell[2])}.Q;")
    add("  return value;")
    add("endfunction")
    add("")

    add("function automatic int fault_site(string instance_name, string pin_name);")
    for index, (name, pin) in enumerate(sites):
        add(f"  if (instance_name == {sv_string(name)} && pin_name == {sv_string(pin)}) return {index};")
    add("  return -1;")
    add("endfunction")
    add("")

    add("task force_fault(int site);")
    add("  case (site)")
    for index, site in enumerate(sites):
        add(f"    {index}: force {targets[site]} = fault_value;")
    add("  endcase")
    add("endtask")

    with open(os.path.join(out, "bench.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--same-chains")
    parser.add_argument("--fault-sites")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    chains, cells = read_chains(arguments.chains)
    if arguments.same_chains:
        compare_chains(arguments.chains, arguments.same_chains)

    netlist = Netlist(arguments.netlist)
    scan_cells = {name for name, (_, connections, _, _) in netlist.cells.items() if "SCD" in connections}
    for _, _, name, _ in cells:
        if name not in scan_cells:
            fail(f"{name} is no scan cell of {arguments.netlist}")
    if len(scan_cells) != len(cells):
        fail(f"the netlist holds {len(scan_cells)} scan cells, the chains {len(cells)}")
    output_parity = check_chains(netlist, chains, cells)
    print(f"pattern_bench: {len(chains)} chains of {len(cells)} cells agree with the netlist")

    total, inputs, outputs, counts = write_patterns(arguments.patterns, arguments.out, len(cells))

    input_bits = set(netlist.input_bits())
    for name in inputs:
        if name not in input_bits or name.split("[")[0] in PROTOCOL_PORTS:
            fail(f"input {name} is no input port bit that patterns may force")
    output_bits = set(netlist.output_bits())
    for name in outputs:
        if name not in output_bits:
            fail(f"output {name} is no output port bit")
    unlisted = [bit for bit in netlist.input_bits() if bit not in inputs and bit.split("[")[0] not in PROTOCOL_PORTS]
    if unlisted:
        print(f"pattern_bench: {len(unlisted)} input bits are held at 0, e.g. {unlisted[0]}")

    sites = read_sites(arguments.fault_sites, netlist) if arguments.fault_sites else []
    load_pins = [(cell[2], pin) for cell in cells for pin in ("SCD", "SCE")]
    targets = write_copy(netlist, sites + load_pins, os.path.join(arguments.out, "parallel.v"))
    if sites:
        write_copy(netlist, sites, os.path.join(arguments.out, "serial.v"))
        print(f"pattern_bench: {len(sites)} fault sites on nets of their own")

    write_include(arguments.out, chains, cells, output_parity, inputs, outputs, total, sites, targets)
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
    print(f"pattern_bench: {total} patterns ({summary}), {len(inputs)} inputs, {len(outputs)} outputs")


main()
