#!/usr/bin/env python3
"""Stuck-at test generation for a full-scan netlist."""

import argparse
import multiprocessing
import os
import random
import subprocess
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import model as test_model  # noqa: E402
import sat  # noqa: E402

CLASSES = ["detected", "tied", "unused", "redundant", "sram", "aborted", "undetected"]
RESET_KINDS = {"reset_core": ("rst_n",), "reset_axi": ("aresetn",), "reset_both": ("rst_n", "aresetn")}


def log(message):
    print("atpg: %s" % message, flush=True)


def unit_of(instance):
    if instance.startswith("spare_"):
        return "spares"
    if "." not in instance:
        return None
    parts = instance.split(".")
    name = parts[0].split("[")[0]
    if name.endswith("_reset"):
        return "resets"
    if name == "group":
        return {"lane": "lanes", "bank": "banks"}.get(parts[1].split("[")[0], "lanes")
    return name


class Run:
    def __init__(self, args):
        self.args = args
        self.out = args.out
        os.makedirs(self.out, exist_ok=True)
        self.rng = random.Random(args.seed)
        self.fsim = args.fsim

    # model and fault list
    def build(self):
        start = time.time()
        m = test_model.build(self.args.netlist, self.args.top, self.args.liberty)
        m.pi_constraints = [("scan_en", "zero")]
        self.m = m
        for problem in m.problems:
            log("model: " + problem)
        if m.problems:
            raise SystemExit("atpg: the netlist does not fit the test model")
        with open(os.path.join(self.out, "model.txt"), "w") as f:
            for g, (kind, inputs, table, _) in enumerate(m.gates):
                f.write("G %d %d %d %s %x\n" % (g, kind, len(inputs), " ".join(map(str, inputs)), table))
            for g, name in m.pis:
                f.write("PI %d %s\n" % (g, name))
            for number, g in enumerate(m.ppis):
                f.write("PPI %d %d\n" % (g, number))
            for g, name in m.pos:
                f.write("PO %d %s\n" % (g, name))
            for number, g in enumerate(m.ppos):
                f.write("PPO %d %d\n" % (g, number))
        self.pi_names = [name for _, name in m.pis]
        self.pi_index = {name: i for i, name in enumerate(self.pi_names)}
        self.po_names = [name for _, name in m.pos]
        log("model: %d gates, %d inputs, %d outputs, %d scan cells, %d sites, %.1f s" % (
            len(m.gates), len(m.pis), len(m.pos), len(m.ppis), len(m.sites), time.time() - start))

    def classify(self):
        m = self.m
        gates = m.gates
        fanout_pins = defaultdict(list)
        for g, (_, inputs, _, _) in enumerate(gates):
            for pin, source in enumerate(inputs):
                fanout_pins[source].append((g, pin))
        observed_po = set(g for g, _ in m.pos) | set(m.ppos)
        macro = set(m.macro_inputs)
        # structural reach: every gate's cone reaches an output, a cell, or only a macro
        reach = [0] * len(gates)
        for g in reversed(range(len(gates))):
            r = 0
            if g in observed_po:
                r |= 1
            if g in macro:
                r |= 2
            for t, _ in fanout_pins[g]:
                r |= reach[t]
            reach[g] = r
        self.fanout_pins = fanout_pins
        # what the shift depends on: scan inputs and enables, clears, clock enables, scan outputs
        roots = []
        for g in m.ppos:
            mux, _, enable, reset_b, set_b = gates[g][1]
            roots += [gates[mux][1][1], gates[mux][1][2], enable, reset_b, set_b]
        roots += [g for g, name in m.pos if name.startswith("scan_out")]
        shift = set()
        while roots:
            g = roots.pop()
            if g in shift:
                continue
            shift.add(g)
            label = gates[g][3]
            if label.endswith(".enable"):
                roots += [gates[g][1][0], gates[g][1][2]]
            elif gates[g][0] == test_model.LOGIC:
                roots += [source for pin, source in enumerate(gates[g][1]) if self.sensitive(g, pin)]
        self.shift_structure = shift
        # what an unknown (an SRAM output) can reach
        unknown = [False] * len(gates)
        for g, (kind, inputs, _, _) in enumerate(gates):
            unknown[g] = kind == test_model.UNKNOWN or (kind == test_model.LOGIC and any(unknown[i] for i in inputs))
        self.unknown_reach = unknown

        # constants of the tie cells alone, without test_mode
        tie = {}
        for g, (kind, inputs, table, label) in enumerate(gates):
            if kind in (test_model.CONST0, test_model.CONST1) and label != "test_mode":
                tie[g] = 1 if kind == test_model.CONST1 else 0
            elif kind == test_model.LOGIC and inputs and any(i in tie for i in inputs):
                values = set()
                for row in range(1 << len(inputs)):
                    if all(((row >> bit) & 1) == tie[i] for bit, i in enumerate(inputs) if i in tie):
                        values.add((table >> row) & 1)
                if len(values) == 1:
                    tie[g] = values.pop()
        self.tie_constant = tie

        faults = []
        for site_index, (instance, pin, targets, kind, frozen, master) in enumerate(m.sites):
            for value in (0, 1):
                faults.append({"site": site_index, "instance": instance, "pin": pin, "value": value,
                               "targets": targets, "kind": kind, "frozen": frozen, "class": None,
                               "pattern": -1, "master": master})
        for f in faults:
            kind = f["kind"]
            if kind == "clock":
                if f["frozen"]:
                    f["class"] = None
                elif "sram" in f["master"]:
                    f["class"], f["cause"] = "sram", "SRAM clock pin"
                else:
                    f["class"], f["cause"] = "unused", "clock pin of a flop on no chain"
                continue
            if kind == "open":
                source = f["targets"][0][0]
                f["class"] = "tied" if m.constant.get(source) == f["value"] else "unused"
                f["own_tied"] = f["class"] == "tied"
                f["cause"] = "input of a flop on no chain"
                f["targets"] = []
                continue
            if kind == "macro_out":
                f["class"], f["cause"] = "sram", "SRAM output pin"
                continue
            gate, pin = f["targets"][0] if f["targets"] else (None, None)
            if gate is None:
                f["class"], f["cause"] = "unused", "pin reaches nothing"
                continue
            source = gate if pin < 0 else gates[gate][1][pin]
            if m.constant.get(source) == f["value"]:
                f["class"] = "tied"
                f["own_tied"] = True
                f["cause"] = "tie cell" if source in self.tie_constant else "constant under test_mode"
                continue
            r = 0
            for g, p in f["targets"]:
                r |= reach[g]
            if kind == "macro_in":
                f["class"], f["cause"] = "sram", "SRAM input pin"
            elif not r & 1:
                f["class"] = "sram" if r & 2 else "unused"
                f["cause"] = "observed only by an SRAM input" if r & 2 else "output left open"
        self.faults = faults
        self.collapse()

    def sensitive(self, gate, pin):
        """Whether the gate's output can follow the pin with its other inputs' test-mode constants."""
        _, inputs, table, _ = self.m.gates[gate]
        known = [self.m.constant.get(g) for g in inputs]
        for row in range(1 << len(inputs)):
            if (row >> pin) & 1:
                continue
            if any(k is not None and ((row >> bit) & 1) != k for bit, k in enumerate(known) if bit != pin):
                continue
            if ((table >> row) & 1) != ((table >> (row | (1 << pin))) & 1):
                return True
        return False

    def lowers_unknown_cells(self, index):
        """Whether every cell whose scan enable the fault reaches shifts in unknown data instead."""
        gates = self.m.gates
        cells = []
        stack = []
        for g, p in self.faults[index]["targets"]:
            if gates[g][3].endswith(".mux"):
                if p == 2:
                    cells.append(g)
            else:
                stack.append(g)
        seen = set()
        while stack:
            g = stack.pop()
            if g in seen:
                continue
            seen.add(g)
            for t, pin in self.fanout_pins[g]:
                label = gates[t][3]
                if label.endswith(".mux"):
                    if pin == 2:
                        cells.append(t)
                elif label.endswith(".enable") or label.endswith(".next"):
                    return False
                else:
                    stack.append(t)
        return bool(cells) and all(self.unknown_reach[gates[g][1][0]] for g in cells)

    def redundancy_cause(self, index):
        """A redundant fault is blocked by test_mode if no path from it passes the constants."""
        gates = self.m.gates
        observed = set(g for g, _ in self.m.pos) | set(self.m.ppos) | set(self.m.macro_inputs)
        stack = []
        for g, p in self.faults[index]["targets"]:
            if p < 0 or self.sensitive(g, p):
                stack.append(g)
        seen = set()
        while stack:
            g = stack.pop()
            if g in seen:
                continue
            seen.add(g)
            if g in observed:
                return "logic redundancy"
            for t, pin in self.fanout_pins[g]:
                if self.sensitive(t, pin):
                    stack.append(t)
        return "blocked by test_mode"

    def collapse(self):
        """Equivalence collapsing: controlling values through a cell, and fanout-free nets."""
        m = self.m
        parent = list(range(len(self.faults)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        output_fault = {}
        input_fault = {}
        for i, f in enumerate(self.faults):
            if f["kind"] != "logic" or len(f["targets"]) != 1:
                continue
            gate, pin = f["targets"][0]
            if pin < 0:
                output_fault[(gate, f["value"])] = i
            else:
                input_fault[(gate, pin, f["value"])] = i
        rules = Counter()
        for (gate, pin, value), i in input_fault.items():
            _, inputs, table, _ = m.gates[gate]
            k = len(inputs)
            outputs = set((table >> row) & 1 for row in range(1 << k) if ((row >> pin) & 1) == value)
            if len(outputs) == 1:
                w = outputs.pop()
                if (gate, w) in output_fault:
                    union(i, output_fault[(gate, w)])
                    rules["cell"] += 1
        observed = set(g for g, _ in m.pos) | set(m.ppos) | set(m.macro_inputs)
        for (gate, value), i in output_fault.items():
            loads = self.fanout_pins[gate]
            if len(loads) == 1 and gate not in observed:
                target = (loads[0][0], loads[0][1], value)
                if target in input_fault:
                    union(i, input_fault[target])
                    rules["net"] += 1
        for i, f in enumerate(self.faults):
            f["rep"] = find(i)
        self.collapse_rules = rules
        representatives = [i for i, f in enumerate(self.faults) if f["rep"] == i]
        log("faults: %d, collapsed to %d (%d through cells, %d on fanout-free nets)" % (
            len(self.faults), len(representatives), rules["cell"], rules["net"]))

    # patterns
    def random_pattern(self, kind="capture"):
        m = self.m
        pi = [self.rng.getrandbits(1) for _ in m.pis]
        ppi = "".join("1" if self.rng.getrandbits(1) else "0" for _ in m.ppis)
        self.apply_kind(pi, kind)
        return ["".join(map(str, pi)), ppi, kind]

    def apply_kind(self, pi, kind):
        pi[self.pi_index["scan_en"]] = 0
        pi[self.pi_index[test_model.CAPTURE_CLOCK]] = 1 if kind == "capture" else 0
        for name in ("rst_n", "aresetn"):
            if name in self.pi_index:
                pi[self.pi_index[name]] = 0 if name in RESET_KINDS.get(kind, ()) else 1

    def write_patterns(self, patterns, path):
        with open(path, "w") as f:
            for pi, ppi, _ in patterns:
                f.write("%s %s\n" % (pi, ppi))

    def write_faults(self, indices, path):
        with open(path, "w") as f:
            for i in indices:
                fault = self.faults[i]
                if fault["frozen"] and not fault["targets"]:
                    f.write("F %d %d %s\n" % (i, len(fault["frozen"]), " ".join(map(str, fault["frozen"]))))
                else:
                    parts = " ".join("%d %d" % t for t in fault["targets"])
                    f.write("S %d %d %s %d\n" % (i, len(fault["targets"]), parts, fault["value"]))

    def fault_sim(self, patterns, indices, tag):
        pattern_path = os.path.join(self.out, "work_%s.patterns" % tag)
        fault_path = os.path.join(self.out, "work_%s.faults" % tag)
        result_path = os.path.join(self.out, "work_%s.result" % tag)
        self.write_patterns(patterns, pattern_path)
        self.write_faults(indices, fault_path)
        subprocess.run([self.fsim, "fault", os.path.join(self.out, "model.txt"), pattern_path, fault_path,
                        result_path, str(self.args.threads)], check=True)
        first = {}
        with open(result_path) as f:
            for line in f:
                i, p = line.split()
                first[int(i)] = int(p)
        if len(first) != len(indices):
            raise SystemExit("atpg: fault simulation lost faults")
        return first

    def open_faults(self):
        return [i for i, f in enumerate(self.faults) if f["rep"] == i and f["class"] is None and f["targets"]]

    def random_phase(self):
        kept = []
        batch = 2048
        rounds = 0
        kinds = ["reset_core", "reset_axi", "reset_both"]
        while True:
            open_faults = self.open_faults()
            batch_patterns = []
            for k in range(batch):
                kind = kinds[(k // 32) % 3] if k % 32 == 31 else "capture"
                batch_patterns.append(self.random_pattern(kind))
            first = self.fault_sim(batch_patterns, open_faults, "random")
            useful = sorted(set(p for p in first.values() if p >= 0))
            renumber = {}
            for p in useful:
                renumber[p] = len(kept)
                kept.append(batch_patterns[p])
            found = 0
            for i, p in first.items():
                if p >= 0:
                    self.faults[i]["class"] = "detected"
                    found += 1
            rounds += 1
            log("random round %d: %d of %d open faults detected, %d patterns kept" % (
                rounds, found, len(open_faults), len(kept)))
            if found < max(20, len(open_faults) // 200) or rounds >= self.args.random_rounds:
                break
        self.capture_patterns = kept

    # chain patterns and the serial stream that tests the shift path
    def chain_loads(self):
        loads = []
        for offset in (0, 2):
            bits = []
            for _, _, cells in self.m.chains:
                for position in range(len(cells)):
                    bits.append("1" if ((position + offset) // 2) % 2 else "0")
            loads.append("".join(bits))
        return loads

    def flush_stream(self, path):
        """The serial run of the chain patterns from power-up: their loads and unloads, and
        zeros shifted in behind the last."""
        m = self.m
        lengths = [len(cells) for _, _, cells in m.chains]
        longest = max(lengths)
        offsets = []
        total = 0
        for length in lengths:
            offsets.append(total)
            total += length
        loads = self.chain_loads() + ["0" * total]
        scan_in = [self.pi_index["scan_in[%d]" % c] for c in range(len(lengths))]
        scan_out = [self.po_names.index("scan_out[%d]" % c) for c in range(len(lengths))]
        base = ["0"] * len(m.pis)
        base[self.pi_index["scan_en"]] = "1"
        base[self.pi_index[test_model.CAPTURE_CLOCK]] = "1"
        for name in ("rst_n", "aresetn"):
            if name in self.pi_index:
                base[self.pi_index[name]] = "1"
        with open(path, "w") as f:
            f.write("init %s\n" % ("X" * total))
            # The fault is taken to appear once the first chain pattern is in. Before that the
            # cells hold unknown power-up values, which a stuck clock or a cell that keeps
            # taking its own unknown data would hold for ever.
            f.write("inject_from %d\n" % longest)
            for number, load in enumerate(loads):
                for j in range(longest):
                    pi = list(base)
                    compare = ["0"] * len(m.pos)
                    for c, length in enumerate(lengths):
                        pad = longest - length
                        if j >= pad:
                            position = length - 1 - (j - pad)
                            pi[scan_in[c]] = load[offsets[c] + position]
                        if number > 0 and j < length:
                            compare[scan_out[c]] = "1"
                    f.write("cycle %s %s\n" % ("".join(pi), "".join(compare)))

    def flush_phase(self):
        indices = [i for i, f in enumerate(self.faults)
                   if f["rep"] == i and f["class"] is None and (f["targets"] or f["frozen"])]
        model_path = os.path.join(self.out, "model.txt")
        fault_path = os.path.join(self.out, "work_flush.faults")
        stream_path = os.path.join(self.out, "work_flush.stream")
        self.write_faults(indices, fault_path)
        self.flush_stream(stream_path)
        result_path = os.path.join(self.out, "work_shift.result")
        subprocess.run([self.fsim, "shiftcheck", model_path, stream_path, fault_path, result_path], check=True)
        verdict = {}
        with open(result_path) as f:
            for line in f:
                i, cycle = line.split()
                verdict[int(i)] = int(cycle)
        if set(verdict) != set(indices):
            raise SystemExit("atpg: shift check lost faults")
        detected = set(i for i, v in verdict.items() if v >= 0)
        settled = len(detected)
        unsettled = [i for i, v in verdict.items() if v == -2]
        if unsettled:
            self.write_faults(unsettled, fault_path)
            result_path = os.path.join(self.out, "work_flush.result")
            subprocess.run([self.fsim, "flush", model_path, stream_path, fault_path, result_path,
                            str(self.args.threads)], check=True)
            with open(result_path) as f:
                for line in f:
                    i, cycle = line.split()
                    if int(cycle) >= 0:
                        detected.add(int(i))
        for i in detected:
            self.faults[i]["class"] = "detected"
            self.faults[i]["chain"] = True
        for i in indices:
            if self.faults[i]["frozen"] and i not in detected:
                self.faults[i]["class"] = "undetected"
                self.faults[i]["cause"] = "clock pin, chain patterns see no known difference"
        log("chain patterns: %d of %d open faults detected (%d from the good machine's trace, %d simulated)" % (
            len(detected), len(indices), settled, len(unsettled)))

    # deterministic top-off
    def top_off(self):
        def shift_only(f):
            return f["kind"] == "shift" or (f["kind"] == "shift_enable" and f["value"] == 0)

        open_faults = [i for i in self.open_faults() if not shift_only(self.faults[i])]
        for i in self.open_faults():
            f = self.faults[i]
            if shift_only(f):
                f["class"], f["cause"] = "undetected", "shift path, chain patterns see no known difference"
                if self.lowers_unknown_cells(i):
                    f["class"], f["cause"] = "sram", "scan enable of cells whose data is SRAM read data"
        context = sat.Context(self.m, True)
        rounds = 0
        new_patterns = []
        while open_faults:
            rounds += 1
            chunk = open_faults[:self.args.chunk]
            jobs = [(i, self.faults[i]["targets"], self.faults[i]["value"]) for i in chunk]
            with multiprocessing.get_context("fork").Pool(self.args.threads, initializer=_init_worker,
                                                          initargs=(context, self.args.conflicts)) as pool:
                results = pool.map(_solve, jobs, chunksize=4)
            cubes = []
            for i, (status, cube) in zip(chunk, results):
                if status == "test":
                    cubes.append((i, cube))
                elif status == "redundant" and any(g in self.shift_structure and (p < 0 or self.sensitive(g, p))
                                                   for g, p in self.faults[i]["targets"]):
                    # no capture can see it, but the shift could
                    self.faults[i]["class"] = "undetected"
                    self.faults[i]["cause"] = "shift structure, no capture can see it"
                    if self.faults[i]["value"] == 0 and self.lowers_unknown_cells(i):
                        self.faults[i]["class"] = "sram"
                        self.faults[i]["cause"] = "scan enable of cells whose data is SRAM read data"
                elif status in ("redundant", "sram", "aborted"):
                    self.faults[i]["class"] = status
                    self.faults[i]["cause"] = {"redundant": self.redundancy_cause(i),
                                               "sram": "needs SRAM read data",
                                               "aborted": "solver limit"}[status]
            cubes = self.relax(cubes)
            patterns = self.merge(cubes)
            attempted = set(chunk)
            remaining = [i for i in open_faults if self.faults[i]["class"] is None]
            if patterns:
                first = self.fault_sim(patterns, remaining, "topoff")
                used = sorted(set(p for p in first.values() if p >= 0))
                for p in used:
                    new_patterns.append(patterns[p])
                for i, p in first.items():
                    if p >= 0:
                        self.faults[i]["class"] = "detected"
            for i, _ in cubes:
                if self.faults[i]["class"] is None:
                    self.faults[i]["class"] = "undetected"
                    self.faults[i]["cause"] = "test cube not confirmed in simulation"
            open_faults = [i for i in open_faults if self.faults[i]["class"] is None and i not in attempted]
            counts = Counter(self.faults[i]["class"] for i in chunk)
            log("top-off round %d: %d tried, %s, %d patterns kept, %d open" % (
                rounds, len(chunk), dict(counts), len(new_patterns), len(open_faults)))
        self.capture_patterns += new_patterns

    def relax(self, cubes):
        """Drop the care bits that a cube's fault does not need."""
        if not cubes:
            return cubes
        m = self.m
        cube_path = os.path.join(self.out, "work_relax.cubes")
        fault_path = os.path.join(self.out, "work_relax.faults")
        result_path = os.path.join(self.out, "work_relax.result")
        with open(cube_path, "w") as f:
            for i, cube in cubes:
                pi = "".join(str(cube[("pi", k)]) if ("pi", k) in cube else "X" for k in range(len(m.pis)))
                ppi = "".join(str(cube[("ppi", k)]) if ("ppi", k) in cube else "X" for k in range(len(m.ppis)))
                f.write("%d %s %s\n" % (i, pi, ppi))
        self.write_faults([i for i, _ in cubes], fault_path)
        keep = ",".join(["scan_en", "rst_n", "aresetn", test_model.CAPTURE_CLOCK])
        subprocess.run([self.fsim, "relax", os.path.join(self.out, "model.txt"), cube_path, fault_path, result_path,
                        str(self.args.threads), keep], check=True)
        relaxed = []
        before = sum(len(c) for _, c in cubes)
        with open(result_path) as f:
            for line, (i, cube) in zip(f, cubes):
                parts = line.split()
                if int(parts[0]) != i:
                    raise SystemExit("atpg: relaxed cubes out of order")
                if parts[1] == "none":
                    relaxed.append((i, cube))
                    continue
                new = {}
                for k, v in enumerate(parts[1]):
                    if v != "X":
                        new[("pi", k)] = int(v)
                for k, v in enumerate(parts[2]):
                    if v != "X":
                        new[("ppi", k)] = int(v)
                relaxed.append((i, new))
        after = sum(len(c) for _, c in relaxed)
        log("cubes: %d care bits relaxed to %d" % (before, after))
        return relaxed

    def merge(self, cubes):
        patterns = []
        for i, cube in sorted(cubes, key=lambda item: -len(item[1])):
            placed = False
            for p in patterns:
                if all(p.get(k, v) == v for k, v in cube.items()):
                    p.update(cube)
                    placed = True
                    break
            if not placed:
                patterns.append(dict(cube))
        result = []
        for p in patterns:
            pi = [p.get(("pi", i), self.rng.getrandbits(1)) for i in range(len(self.m.pis))]
            clock = pi[self.pi_index[test_model.CAPTURE_CLOCK]]
            if clock:
                kind = "capture"
            else:
                low = tuple(n for n in ("rst_n", "aresetn") if n in self.pi_index and not pi[self.pi_index[n]])
                kind = {("rst_n",): "reset_core", ("aresetn",): "reset_axi"}.get(low, "reset_both")
            for name in ("rst_n", "aresetn"):
                if name in self.pi_index and ("pi", self.pi_index[name]) not in p:
                    pi[self.pi_index[name]] = 0 if name in RESET_KINDS.get(kind, ()) else 1
            pi[self.pi_index["scan_en"]] = 0
            ppi = "".join(str(p.get(("ppi", i), self.rng.getrandbits(1))) for i in range(len(self.m.ppis)))
            result.append(["".join(map(str, pi)), ppi, kind])
        return result

    def compact(self):
        detected = [i for i, f in enumerate(self.faults)
                    if f["rep"] == i and f["class"] == "detected" and not f.get("chain")]
        patterns = list(reversed(self.capture_patterns))
        first = self.fault_sim(patterns, detected, "reverse")
        keep = sorted(set(p for p in first.values() if p >= 0))
        lost = [i for i, p in first.items() if p < 0]
        if lost:
            raise SystemExit("atpg: %d detected faults not detected again" % len(lost))
        before = len(self.capture_patterns)
        self.capture_patterns = list(reversed([patterns[p] for p in keep]))
        log("compaction: %d capture patterns of %d" % (len(self.capture_patterns), before))
        first = self.fault_sim(self.capture_patterns, detected, "final")
        chains = len(self.chain_loads())
        for i, p in first.items():
            if p < 0:
                raise SystemExit("atpg: fault %d lost after compaction" % i)
            self.faults[i]["pattern"] = p + chains

    # output files
    def write_outputs(self):
        m = self.m
        chain_loads = self.chain_loads()
        good_path = os.path.join(self.out, "work_good.result")
        pattern_path = os.path.join(self.out, "work_good.patterns")
        self.write_patterns(self.capture_patterns, pattern_path)
        subprocess.run([self.fsim, "good", os.path.join(self.out, "model.txt"), pattern_path, good_path], check=True)
        with open(good_path) as f:
            expected = [line.split() for line in f]
        if len(expected) != len(self.capture_patterns):
            raise SystemExit("atpg: good-machine simulation lost patterns")

        inputs = [name for name in self.pi_names
                  if name not in ("scan_en", "rst_n", "aresetn", test_model.CAPTURE_CLOCK)]
        input_columns = [self.pi_index[name] for name in inputs]
        masked = 0
        measured = 0
        with open(os.path.join(self.out, "patterns.txt"), "w") as f:
            f.write("patterns %d\n" % (len(chain_loads) + len(self.capture_patterns)))
            f.write("inputs %d %s\n" % (len(inputs), " ".join(inputs)))
            f.write("outputs %d %s\n" % (len(self.po_names), " ".join(self.po_names)))
            f.write("cells %d\n" % len(m.ppis))
            number = 0
            for load in chain_loads:
                f.write("pattern %d chain\nload %s\nunload %s\n" % (number, load, load))
                number += 1
            for (pi, ppi, kind), (po, ppo) in zip(self.capture_patterns, expected):
                force = "".join(pi[i] for i in input_columns)
                if kind != "capture":
                    po = "X" * len(po)
                f.write("pattern %d %s\nload %s\nforce %s\nmeasure %s\nunload %s\n" % (
                    number, kind, ppi, force, po, ppo))
                masked += ppo.count("X") + po.count("X")
                measured += len(ppo) + len(po) - ppo.count("X") - po.count("X")
                number += 1
        self.masked = masked
        self.measured = measured

        with open(os.path.join(self.out, "chains.txt"), "w") as f:
            for number, (scan_in, scan_out, cells) in enumerate(m.chains):
                f.write("chain %d %d %s %s\n" % (number, len(cells), scan_in, scan_out))
            number = 0
            for chain, (_, _, cells) in enumerate(m.chains):
                for position in range(len(cells)):
                    f.write("cell %d %d %s %d\n" % (chain, position, m.cells[number], m.cell_invert[number]))
                    number += 1

        for f in self.faults:
            rep = self.faults[f["rep"]]
            f["final"] = rep["class"] or "undetected"
            f["final_cause"] = rep.get("cause", "")
            # a fault equal to a tied one has no effect, though its own pin is not constant
            if f["final"] == "tied" and not f.get("own_tied"):
                f["final"] = "redundant"
                f["final_cause"] = "equivalent to a tied fault"
            f["first"] = (0 if rep.get("chain") else rep["pattern"]) if rep["class"] == "detected" else -1
        with open(os.path.join(self.out, "faults.txt"), "w") as out:
            for i, f in enumerate(self.faults):
                out.write("fault %d %s %s sa%d %s %d %d\n" % (i, f["instance"], f["pin"], f["value"], f["final"],
                                                              f["first"], f["rep"]))
        self.write_coverage()

    def instance_units(self):
        """Unit of every instance; a repeater or tree cell takes the unit of the logic it drives."""
        m = self.m
        units = {}
        gate_instance = {}
        for instance, pin, targets, kind, frozen, master in m.sites:
            unit = unit_of(instance)
            if unit:
                units[instance] = unit
            elif kind == "clock":
                units[instance] = "clock tree"
            for g, p in targets:
                if p == -1:
                    gate_instance[g] = instance
        readers = defaultdict(list)
        for g, (_, inputs, _, label) in enumerate(m.gates):
            for source in inputs:
                readers[source].append(g)
        gate_unit = {}
        for g in reversed(range(len(m.gates))):
            label = m.gates[g][3]
            unit = unit_of(label.rsplit(".", 1)[0]) if "." in label else None
            if unit is None:
                found = [gate_unit[r] for r in readers[g] if r in gate_unit]
                unit = Counter(found).most_common(1)[0][0] if found else None
            if unit:
                gate_unit[g] = unit
        for g, instance in gate_instance.items():
            if instance not in units and g in gate_unit:
                units[instance] = gate_unit[g]
        return units

    def write_coverage(self):
        m = self.m
        lengths = [len(cells) for _, _, cells in m.chains]
        patterns = len(self.chain_loads()) + len(self.capture_patterns)
        longest = max(lengths)
        cycles = (patterns + 1) * longest + len(self.capture_patterns)
        lines = []

        def figures(faults):
            counts = Counter(f["final"] for f in faults)
            total = len(faults)
            testable = total - counts["tied"] - counts["unused"] - counts["redundant"]
            test_cov = 100.0 * counts["detected"] / testable if testable else float("nan")
            fault_cov = 100.0 * counts["detected"] / total if total else 0.0
            return counts, total, test_cov, fault_cov

        for label, selection in (("uncollapsed", self.faults),
                                 ("collapsed", [f for i, f in enumerate(self.faults) if f["rep"] == i])):
            counts, total, test_cov, fault_cov = figures(selection)
            lines.append("%s faults %d %s test_coverage %.2f fault_coverage %.2f" % (
                label, total, " ".join("%s %d" % (c, counts[c]) for c in CLASSES), test_cov, fault_cov))
        units = defaultdict(list)
        unit_of_instance = self.instance_units()
        for i, f in enumerate(self.faults):
            if f["rep"] == i:
                units[unit_of_instance.get(f["instance"], "repeaters")].append(f)
        for unit in sorted(units):
            counts, total, test_cov, fault_cov = figures(units[unit])
            lines.append("unit %s faults %d %s test_coverage %.2f fault_coverage %.2f" % (
                unit, total, " ".join("%s %d" % (c, counts[c]) for c in CLASSES), test_cov, fault_cov))
        causes = Counter()
        for i, f in enumerate(self.faults):
            if f["final"] != "detected":
                unit = unit_of_instance.get(f["instance"], "repeaters")
                causes[(f["final"], f["final_cause"] or "-", unit, "all")] += 1
                if f["rep"] == i:
                    causes[(f["final"], f["final_cause"] or "-", unit, "collapsed")] += 1
        for (cls, cause, unit, scope), count in sorted(causes.items()):
            lines.append("cause %s %s %s %d %s" % (scope, cls, unit.replace(" ", "_"), count, cause))
        lines.append("patterns %d chain %d capture %d reset %d" % (
            patterns, len(self.chain_loads()),
            sum(1 for p in self.capture_patterns if p[2] == "capture"),
            sum(1 for p in self.capture_patterns if p[2] != "capture")))
        lines.append("chains %d longest %d shift_cycles %d test_time_s_at_25MHz %.4f" % (
            len(lengths), longest, cycles, cycles / 25e6))
        lines.append("measured_bits %d masked_bits %d" % (self.measured, self.masked))
        lines.append("collapse_rules cell %d net %d" % (self.collapse_rules["cell"], self.collapse_rules["net"]))
        lines.append("seed %d threads %d conflicts %d" % (self.args.seed, self.args.threads, self.args.conflicts))
        with open(os.path.join(self.out, "coverage.txt"), "w") as f:
            f.write("\n".join(lines) + "\n")
        for line in lines[:2]:
            log(line)


_context = None
_conflicts = 0


def _init_worker(context, conflicts):
    global _context, _conflicts
    _context = context
    _conflicts = conflicts


def _solve(job):
    index, targets, value = job
    status, cube = sat.generate(_context, targets, value, False, _conflicts)
    if status == "test":
        return status, cube
    if status == "aborted":
        return "aborted", None
    proof, _ = sat.generate(_context, targets, value, True, _conflicts)
    if proof == "unsat":
        return "redundant", None
    if proof == "aborted":
        return "aborted", None
    return "sram", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fsim", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--random-rounds", type=int, default=4)
    parser.add_argument("--chunk", type=int, default=1000)
    parser.add_argument("--conflicts", type=int, default=20000)
    args = parser.parse_args()
    run = Run(args)
    start = time.time()
    run.build()
    run.classify()
    run.random_phase()
    run.flush_phase()
    run.top_off()
    run.compact()
    run.write_outputs()
    log("done in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
