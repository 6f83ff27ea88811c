"""Test-mode model of a full-scan netlist for stuck-at test generation.

The capture view is combinational: input ports and scan cell outputs drive the
logic, and every scan cell's next state and every output port are observed.
test_mode is the constant 1. The SRAM outputs and the outputs of flops that
are on no chain are unknown. Clock buffers and clock gates stay out of the
logic: a clock gate's enable becomes a gate of its own, and a clock pin fault
stops the flops below it.
"""

import re
from collections import defaultdict, deque

from netlist import (CLOCK_GATE, MACRO, PHYSICAL_CELLS, PLAIN_FLOP, SCAN_FLOP, TIE_CELL, display_name,
                     read_liberty, read_netlist, support, truth_table)

CAPTURE_CLOCK = "__capture_clock"

PI, PPI, CONST0, CONST1, UNKNOWN, LOGIC = range(6)


class Model:
    def __init__(self):
        self.gates = []          # (kind, inputs, table, label)
        self.pis = []            # (gate, name)
        self.ppis = []           # gate per scan cell
        self.pos = []            # (gate, name)
        self.ppos = []           # gate per scan cell
        self.cells = []          # scan cell instance names, chain order
        self.sites = []          # (instance, pin, [(gate, pin index)], kind, frozen cells, master)
        self.constant = {}       # gate -> 0/1 under test_mode
        self.macro_inputs = []   # gates whose values enter an SRAM
        self.chains = []

    def add(self, kind, inputs=(), table=0, label=""):
        self.gates.append((kind, list(inputs), table, label))
        return len(self.gates) - 1


def mux_table():
    table = 0
    for row in range(8):
        d, scd, sce = row & 1, (row >> 1) & 1, (row >> 2) & 1
        if (scd if sce else d):
            table |= 1 << row
    return table


def next_table():
    # inputs: selected data, Q, capture enable, RESET_B, SET_B
    table = 0
    for row in range(32):
        data, q, cap, reset_b, set_b = [(row >> bit) & 1 for bit in range(5)]
        if not reset_b:
            value = 0
        elif not set_b:
            value = 1
        else:
            value = data if cap else q
        if value:
            table |= 1 << row
    return table


def enable_table():
    # inputs: upstream enable, GATE, SCE
    table = 0
    for row in range(8):
        upstream, gate, sce = row & 1, (row >> 1) & 1, (row >> 2) & 1
        if upstream and (gate or sce):
            table |= 1 << row
    return table


def build(netlist_path, top, liberty_path, clocks=("clk", "aclk"), test_mode="test_mode"):
    library = read_liberty(liberty_path)
    ports, alias, instances = read_netlist(netlist_path, top)

    def resolve(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    model = Model()
    problems = []

    # drivers and loads of every net
    driver = {}
    loads = defaultdict(list)
    for direction, name in ports:
        if direction == "input":
            driver[name] = ("port", name)
    for index, (master, name, connections) in enumerate(instances):
        if PHYSICAL_CELLS.search(master):
            continue
        if MACRO.match(master):
            for pin, nets in connections.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_name = "%s[%d]" % (pin, bit) if len(nets) > 1 else pin
                    net = resolve(net)
                    if pin.startswith("dout"):
                        driver[net] = ("macro", index, pin_name)
                    else:
                        loads[net].append((index, pin_name))
            continue
        if master not in library:
            raise SystemExit("model: cell %s of %s is not in the library" % (master, name))
        cell = library[master]
        for pin, nets in connections.items():
            net = resolve(nets[0])
            if pin in cell["outputs"]:
                driver[net] = ("cell", index, pin)
            elif pin in cell["inputs"]:
                loads[net].append((index, pin))

    # clock network: from the clock ports through buffers and clock gates
    clock_nets = set()
    clock_cells = set()
    queue = deque(resolve(name) for name in clocks if any(p[1] == name for p in ports))
    for net in queue:
        clock_nets.add(net)
    while queue:
        net = queue.popleft()
        for index, pin in loads[net]:
            master, name, connections = instances[index]
            if MACRO.match(master) or SCAN_FLOP.search(master) or PLAIN_FLOP.search(master):
                if pin not in ("CLK",) and not pin.startswith("clk"):
                    problems.append("clock net %s reaches %s.%s" % (display_name(net), display_name(name), pin))
                continue
            if CLOCK_GATE.search(master):
                if pin != "CLK":
                    problems.append("clock net %s reaches %s.%s" % (display_name(net), display_name(name), pin))
                    continue
                clock_cells.add(index)
                out = resolve(connections["GCLK"][0])
                if out not in clock_nets:
                    clock_nets.add(out)
                    queue.append(out)
                continue
            cell = library[master]
            if len(cell["inputs"]) != 1:
                problems.append("clock net %s reaches logic %s.%s" % (display_name(net), display_name(name), pin))
                continue
            clock_cells.add(index)
            for out_pin in cell["outputs"]:
                if out_pin in connections:
                    out = resolve(connections[out_pin][0])
                    if out not in clock_nets:
                        clock_nets.add(out)
                        queue.append(out)

    # scan chains, traced from scan_in through buffers
    scan_flops = [i for i, (m, _, _) in enumerate(instances) if SCAN_FLOP.search(m)]
    chain_of = {}
    chain_count = sum(1 for d, n in ports if d == "input" and n.startswith("scan_in["))
    pass_cell = re.compile(r"__(buf|clkbuf|bufbuf|bufinv|dlygate\w*|clkdlybuf\w*|dlymetal\w*|inv|clkinv)_\d+$")
    outputs = {resolve("scan_out[%d]" % chain): chain for chain in range(chain_count)}
    for chain in range(chain_count):
        net = resolve("scan_in[%d]" % chain)
        cells = []
        invert = 0
        while True:
            if net in outputs and (cells or net != resolve("scan_in[%d]" % chain)):
                if outputs[net] != chain:
                    problems.append("chain %d ends at scan_out[%d]" % (chain, outputs[net]))
                break
            # the next link may lie behind a buffer tree that also feeds logic
            steps = []
            frontier = [(net, 0)]
            visited = {net}
            while frontier:
                current, parity = frontier.pop()
                if current in outputs and current != net:
                    steps.append((None, current, parity))
                for index, pin in loads[current]:
                    master, _, connections = instances[index]
                    if pin == "SCD" and SCAN_FLOP.search(master):
                        steps.append((index, resolve(connections["Q"][0]), parity))
                    elif pin == "A" and pass_cell.search(master) and index not in clock_cells:
                        inverting = 1 if re.search(r"__(inv|clkinv|bufinv)_", master) else 0
                        out_pin = "Y" if inverting else "X"
                        if out_pin in connections:
                            following = resolve(connections[out_pin][0])
                            if following not in visited:
                                visited.add(following)
                                frontier.append((following, parity ^ inverting))
            if len(steps) != 1:
                problems.append("chain %d has %d next links after %d cells" % (chain, len(steps), len(cells)))
                break
            index, following, parity = steps[0]
            invert ^= parity
            if index is None:
                net = following
                continue
            if index in chain_of:
                problems.append("chain %d reaches a cell twice" % chain)
                break
            cells.append((index, invert))
            chain_of[index] = (chain, len(cells) - 1)
            net = following
        model.chains.append(("scan_in[%d]" % chain, "scan_out[%d]" % chain, cells))
    unchained = [instances[i][1] for i in scan_flops if i not in chain_of]
    if unchained:
        problems.append("%d scan flops on no chain, e.g. %s" % (len(unchained), display_name(unchained[0])))
    cell_order = [index for _, _, cells in model.chains for index, _ in cells]
    cell_number = {index: number for number, index in enumerate(cell_order)}
    model.cells = [display_name(instances[i][1]) for i in cell_order]
    model.cell_invert = [inv for _, _, cells in model.chains for _, inv in cells]

    # sources
    net_gate = {}
    for direction, name in ports:
        if direction != "input" or name in clocks:
            continue
        if name == test_mode:
            net_gate[resolve(name)] = model.add(CONST1, label=name)
        else:
            gate = model.add(PI, label=name)
            model.pis.append((gate, name))
            net_gate[resolve(name)] = gate
    capture_clock = model.add(PI, label=CAPTURE_CLOCK)
    model.pis.append((capture_clock, CAPTURE_CLOCK))
    const0 = model.add(CONST0, label="0")
    const1 = model.add(CONST1, label="1")
    net_gate["1'b0"] = const0
    net_gate["1'b1"] = const1
    for number, index in enumerate(cell_order):
        gate = model.add(PPI, label=model.cells[number])
        model.ppis.append(gate)
        net_gate[resolve(instances[index][2]["Q"][0])] = gate

    def pin_site(index, pin, gates, kind="logic", frozen=()):
        master, name, _ = instances[index]
        model.sites.append((display_name(name), pin, gates, kind, list(frozen), master))

    # logic cells, one gate per output, in topological order
    pending = {}
    for index, (master, name, connections) in enumerate(instances):
        if PHYSICAL_CELLS.search(master) or MACRO.match(master) or index in clock_cells:
            continue
        if SCAN_FLOP.search(master) or PLAIN_FLOP.search(master) or CLOCK_GATE.search(master):
            continue
        cell = library[master]
        for out_pin, function in cell["outputs"].items():
            if TIE_CELL.search(master):
                continue
            if function is None:
                raise SystemExit("model: %s.%s has no function" % (master, out_pin))
            pending[(index, out_pin)] = function
    # tie cells first
    for index, (master, name, connections) in enumerate(instances):
        if TIE_CELL.search(master):
            for out_pin, value in (("HI", 1), ("LO", 0)):
                gate = model.add(CONST1 if value else CONST0, label="%s.%s" % (display_name(name), out_pin))
                if out_pin in connections:
                    net_gate[resolve(connections[out_pin][0])] = gate
                pin_site(index, out_pin, [(gate, -1)])
    # plain flops on no chain give unknown outputs
    for index, (master, name, connections) in enumerate(instances):
        if PLAIN_FLOP.search(master) or (SCAN_FLOP.search(master) and index not in chain_of):
            gate = model.add(UNKNOWN, label=display_name(name) + ".Q")
            if "Q" in connections:
                net_gate[resolve(connections["Q"][0])] = gate
            pin_site(index, "Q", [(gate, -1)])
    # macro outputs are unknown
    macro_out_gate = {}
    for index, (master, name, connections) in enumerate(instances):
        if MACRO.match(master):
            for pin, nets in connections.items():
                if not pin.startswith("dout"):
                    continue
                for bit, net in enumerate(reversed(nets)):
                    pin_name = "%s[%d]" % (pin, bit)
                    gate = model.add(UNKNOWN, label="%s.%s" % (display_name(name), pin_name))
                    net_gate[resolve(net)] = gate
                    pin_site(index, pin_name, [(gate, -1)], "macro_out")

    def gate_of(net):
        net = resolve(net)
        if net in net_gate:
            return net_gate[net]
        return None

    # topological order of the logic by repeated passes over what is ready
    waiting = defaultdict(list)
    remaining = {}
    order_queue = deque()
    for key, function in pending.items():
        index, out_pin = key
        master, name, connections = instances[index]
        inputs = support(function, library[master]["inputs"])
        nets = [resolve(connections[p][0]) if p in connections else None for p in inputs]
        missing = [n for n in nets if n is not None and n not in net_gate and n in driver
                   and driver[n][0] == "cell" and (driver[n][1], driver[n][2]) in pending]
        remaining[key] = len(set(missing))
        for n in set(missing):
            waiting[n].append(key)
        if not missing:
            order_queue.append(key)
    cell_gates = defaultdict(list)
    while order_queue:
        key = order_queue.popleft()
        index, out_pin = key
        master, name, connections = instances[index]
        function = pending[key]
        inputs = support(function, library[master]["inputs"])
        table = truth_table(function, inputs)
        input_gates = []
        for p in inputs:
            if p not in connections:
                problems.append("%s.%s is unconnected" % (display_name(name), p))
                input_gates.append(model.add(UNKNOWN, label="open"))
                continue
            g = gate_of(connections[p][0])
            if g is None:
                problems.append("net %s has no driver" % display_name(connections[p][0]))
                g = model.add(UNKNOWN, label="undriven")
                net_gate[resolve(connections[p][0])] = g
            input_gates.append(g)
        gate = model.add(LOGIC, input_gates, table, "%s.%s" % (display_name(name), out_pin))
        cell_gates[index].append((gate, inputs))
        if out_pin in connections:
            net = resolve(connections[out_pin][0])
            net_gate[net] = gate
            for other in waiting.pop(net, []):
                remaining[other] -= 1
                if remaining[other] == 0:
                    order_queue.append(other)
        pin_site(index, out_pin, [(gate, -1)])
    if len(cell_gates) != len({k[0] for k in pending}):
        stuck = [display_name(instances[k[0]][1]) for k, v in remaining.items() if v > 0][:5]
        raise SystemExit("model: combinational loop or unresolved logic near %s" % stuck)
    for index, gates in cell_gates.items():
        master, name, connections = instances[index]
        for pin in library[master]["inputs"]:
            targets = [(gate, inputs.index(pin)) for gate, inputs in gates if pin in inputs]
            pin_site(index, pin, targets)

    # clock gate enables, from the clock port down
    enable_gate = {}

    def clock_enable(net):
        """Gate of the capture enable of everything clocked by net, or None if no clock reaches it."""
        net = resolve(net)
        if net in enable_gate:
            return enable_gate[net]
        if net in (resolve(c) for c in clocks):
            enable_gate[net] = capture_clock
            return capture_clock
        source = driver.get(net)
        if source is None or source[0] != "cell" or source[1] not in clock_cells:
            return None
        index = source[1]
        master, name, connections = instances[index]
        if CLOCK_GATE.search(master):
            upstream = clock_enable(connections["CLK"][0])
            gate_in = gate_of(connections["GATE"][0])
            sce_in = gate_of(connections["SCE"][0])
            gate = model.add(LOGIC, [upstream, gate_in, sce_in], enable_table(), display_name(name) + ".enable")
            pin_site(index, "GATE", [(gate, 1)])
            pin_site(index, "SCE", [(gate, 2)])
        else:
            pin = library[master]["inputs"][0]
            gate = clock_enable(connections[pin][0])
        enable_gate[net] = gate
        return gate

    # scan cells: selected data and next state
    for number, index in enumerate(cell_order):
        master, name, connections = instances[index]
        enable = clock_enable(connections["CLK"][0])
        if enable is None:
            problems.append("no clock reaches %s" % display_name(name))
            enable = const0
        d = gate_of(connections["D"][0])
        scd = gate_of(connections["SCD"][0])
        sce = gate_of(connections["SCE"][0])
        mux = model.add(LOGIC, [d, scd, sce], mux_table(), display_name(name) + ".mux")
        reset_b = gate_of(connections["RESET_B"][0]) if "RESET_B" in connections else const1
        set_b = gate_of(connections["SET_B"][0]) if "SET_B" in connections else const1
        following = model.add(LOGIC, [mux, model.ppis[number], enable, reset_b, set_b], next_table(),
                              display_name(name) + ".next")
        model.ppos.append(following)
        pin_site(index, "D", [(mux, 0)])
        pin_site(index, "SCD", [(mux, 1)], "shift")
        pin_site(index, "SCE", [(mux, 2)], "shift_enable")
        if "RESET_B" in connections:
            pin_site(index, "RESET_B", [(following, 3)])
        if "SET_B" in connections:
            pin_site(index, "SET_B", [(following, 4)])
        pin_site(index, "Q", [(model.ppis[number], -1)], "shift")
    if any(g is None for kind, inputs, _, _ in model.gates for g in inputs):
        bad = [label for kind, inputs, _, label in model.gates if any(g is None for g in inputs)][:5]
        raise SystemExit("model: undriven inputs at %s" % bad)

    # clock network faults stop every scan cell below them
    below = {}

    def cells_below(net):
        net = resolve(net)
        if net in below:
            return below[net]
        found = []
        for index, pin in loads[net]:
            master = instances[index][0]
            if index in cell_number and pin == "CLK":
                found.append(cell_number[index])
            elif index in clock_cells:
                connections = instances[index][2]
                out_pin = "GCLK" if CLOCK_GATE.search(master) else list(library[master]["outputs"])[0]
                if out_pin in connections:
                    found.extend(cells_below(connections[out_pin][0]))
        below[net] = found
        return found

    for index in sorted(clock_cells):
        master, name, connections = instances[index]
        if CLOCK_GATE.search(master):
            pins = [("CLK", "GCLK"), ("GCLK", "GCLK")]
        else:
            out_pin = list(library[master]["outputs"])[0]
            pins = [(library[master]["inputs"][0], out_pin), (out_pin, out_pin)]
        for pin, out_pin in pins:
            frozen = cells_below(connections[out_pin][0]) if out_pin in connections else []
            pin_site(index, pin, [], "clock", frozen)
    for index, (master, name, connections) in enumerate(instances):
        if "CLK" in connections and (SCAN_FLOP.search(master) or PLAIN_FLOP.search(master)):
            frozen = [cell_number[index]] if index in cell_number else []
            pin_site(index, "CLK", [], "clock", frozen)
        if PLAIN_FLOP.search(master) or (SCAN_FLOP.search(master) and index not in cell_number):
            for pin in library[master]["inputs"]:
                if pin != "CLK" and pin in connections:
                    pin_site(index, pin, [(gate_of(connections[pin][0]), -2)], "open")

    # macro inputs are observed only by the macro
    for index, (master, name, connections) in enumerate(instances):
        if not MACRO.match(master):
            continue
        for pin, nets in connections.items():
            if pin.startswith("dout"):
                continue
            for bit, net in enumerate(reversed(nets)):
                pin_name = "%s[%d]" % (pin, bit) if len(nets) > 1 else pin
                if pin.startswith("clk"):
                    pin_site(index, pin_name, [], "clock", [])
                    continue
                g = gate_of(net)
                if g is None:
                    problems.append("macro pin %s.%s undriven" % (display_name(name), pin_name))
                    continue
                buffer = model.add(LOGIC, [g], 0b10, "%s.%s" % (display_name(name), pin_name))
                model.macro_inputs.append(buffer)
                pin_site(index, pin_name, [(buffer, 0)], "macro_in")

    # observed outputs
    for direction, name in ports:
        if direction == "output":
            g = gate_of(name)
            if g is None:
                problems.append("output %s has no driver" % name)
                continue
            model.pos.append((g, name))

    # constants under test_mode and the tie cells
    for gate, (kind, inputs, table, label) in enumerate(model.gates):
        if kind == CONST0:
            model.constant[gate] = 0
        elif kind == CONST1:
            model.constant[gate] = 1
        elif kind == LOGIC and inputs:
            known = [model.constant.get(g) for g in inputs]
            values = set()
            for row in range(1 << len(inputs)):
                if all(k is None or ((row >> bit) & 1) == k for bit, k in enumerate(known)):
                    values.add((table >> row) & 1)
                    if len(values) > 1:
                        break
            if len(values) == 1:
                model.constant[gate] = values.pop()
    model.problems = problems
    model.capture_clock = capture_clock
    return model
