#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist.

usage: scan_chains.py NETLIST CHAINS OUTPUT

Each chain is followed from scan_in[i] through buffers and inverters to the
next flop's scan data pin, and so on to scan_out[i]. OUTPUT receives one
plusarg line for each chain (+length<i>=N +invert<i>=0|1), which the shift
simulation reads. The script exits 1 where a chain forks, breaks, loops, or
where a scan flop is on no chain.
"""

import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", re.M)

# single-input cells that a chain may pass through, and whether they invert
PASS_CELLS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"scan_chains: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chains.py NETLIST CHAINS OUTPUT")
    netlist, chains, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    text = open(netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]

    # nets joined by assign statements read as one net
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[left.strip()] = right.strip()

    def net_name(name):
        name = name.strip()
        seen = set()
        while name in alias and name not in seen:
            seen.add(name)
            name = alias[name]
        return name

    cells = {}
    loads = {}
    for master, name, pins in CELL.findall(body):
        if master in ("module", "assign", "input", "output", "wire"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    scan_flops = {name for name, (_, pins) in cells.items() if "SCD" in pins}
    if not scan_flops:
        fail("the netlist holds no scan flop")
    outputs = {net_name(f"scan_out[{chain}]"): chain for chain in range(chains)}

    lines = []
    on_chain = set()
    for chain in range(chains):
        net = net_name(f"scan_in[{chain}]")
        length = 0
        invert = 0
        while True:
            if net in outputs:
                if outputs[net] != chain:
                    fail(f"chain {chain} ends at scan_out[{outputs[net]}]")
                break
            # the next link may lie behind a buffer tree that also feeds logic
            steps = []
            frontier = [(net, 0)]
            visited = {net}
            while frontier:
                current, parity = frontier.pop()
                if current in outputs and current != net:
                    steps.append((None, current, parity))
                for name, pin in loads.get(current, []):
                    master = cells[name][0]
                    if pin == "SCD" and name in scan_flops:
                        steps.append((name, cells[name][1].get("Q"), parity))
                    elif pin == "A" and PASS_CELLS.match(master):
                        inverting = 1 if INVERTING.match(master) else 0
                        following = cells[name][1].get("Y" if inverting else "X")
                        if following is not None and following not in visited:
                            visited.add(following)
                            frontier.append((following, parity ^ inverting))
            if len(steps) != 1:
                fail(f"chain {chain} has {len(steps)} next links at net {net} after {length} flops")
            name, following, parity = steps[0]
            invert ^= parity
            if name is None:
                net = following
                continue
            if name in on_chain:
                fail(f"chain {chain} reaches {name} a second time")
            if following is None:
                fail(f"chain {chain} stops at {name}, whose Q is unconnected")
            on_chain.add(name)
            length += 1
            net = following
        if length == 0:
            fail(f"chain {chain} holds no flop")
        lines.append(f"+length{chain}={length} +invert{chain}={invert}")
        print(f"chain {chain}: {length} flops, {'inverting' if invert else 'not inverting'}")

    missing = scan_flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    print(f"scan_chains: {chains} chains hold all {len(scan_flops)} scan flops")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
