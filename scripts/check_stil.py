#!/usr/bin/env python3
"""Reads a STIL file of scripts/write_stil.py back, runs its vectors through a
model of the tester cycle and of the scan chains, and compares every load,
unload, force and measure, and every chain, with the ATPG's own files.

usage: check_stil.py [--netlist NETLIST] STIL CHAINS PATTERNS
"""
import argparse
import operator
import re
import sys
from collections import deque

TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<mark>[{};:=])
  | (?P<word>[A-Za-z0-9_#./]+)
)""", re.X | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
CLOCKS = ("clk", "aclk")
RESETS = ("rst_n", "aresetn")
PROTOCOL_PORTS = ("test_mode", "scan_en") + CLOCKS + RESETS
RESET_KINDS = {("rst_n",): "reset_core", ("aresetn",): "reset_axi", ("rst_n", "aresetn"): "reset_both"}
KINDS = ("chain", "capture", "reset_core", "reset_axi", "reset_both")
REPORTED = 20

# the tester cycle: event lists per waveform and what each means
PERIOD = "40ns"
CLOCK_WAVES = {((0, "D"),): "0", ((0, "D"), (20, "U")): "P"}
RESET_WAVES = {((0, "U"),): "1", ((0, "U"), (10, "D"), (30, "U")): "P"}
INPUT_WAVES = {((0, "D"),): "0", ((0, "U"),): "1", ((0, "N"),): "N"}
OUTPUT_WAVES = {((0, "X"),): "X", ((0, "X"), (15, "X")): "X", ((0, "X"), (15, "L")): "0", ((0, "X"), (15, "H")): "1"}


class CheckError(Exception):
    pass


class Statement:
    __slots__ = ("label", "items", "block", "offset")

    def __init__(self, label, items, block, offset):
        self.label, self.items, self.block, self.offset = label, items, block, offset


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def fail(self, offset, message):
        raise CheckError(f"{self.where(offset)}: {message}")

    def tokens(self):
        text = self.text
        position = 0
        result = []
        while True:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip():
                    self.fail(position + len(text[position:]) - len(text[position:].lstrip()), "cannot read this")
                return result
            position = match.end()
            kind = match.lastgroup
            if kind == "comment":
                continue
            value = match.group(kind)
            if kind in ("string", "expression"):
                value = value[1:-1]
            result.append((kind, value, match.start(kind)))

    def parse(self):
        tokens = self.tokens()
        statements, _ = self.block(tokens, 0, None)
        return statements

    def block(self, tokens, index, opened):
        statements = []
        count = len(tokens)
        while True:
            if index == count:
                if opened is not None:
                    self.fail(opened, "block is not closed before the end of the file")
                return statements, index
            kind, value, offset = tokens[index]
            if kind == "mark" and value == "}":
                if opened is None:
                    self.fail(offset, "'}' without a block")
                return statements, index + 1
            if kind == "ann":
                statements.append(Statement(None, [tokens[index]], None, offset))
                index += 1
                continue
            label = None
            if kind == "string" and index + 1 < count and tokens[index + 1][:2] == ("mark", ":"):
                label = value
                index += 2
            items = []
            start = tokens[index][2] if index < count else offset
            while True:
                if index == count:
                    self.fail(start, "statement is not ended before the end of the file")
                kind, value, offset = tokens[index]
                if kind == "mark" and value in ";{}":
                    break
                items.append(tokens[index])
                index += 1
            if not items:
                self.fail(offset, f"empty statement before '{value}'")
            if value == ";":
                statements.append(Statement(label, items, None, start))
                index += 1
            elif value == "{":
                block, index = self.block(tokens, index + 1, offset)
                statements.append(Statement(label, items, block, start))
            else:
                self.fail(offset, "statement is not ended by ';'")


def words(reader, statement, *shape):
    """The values of a statement's items, which must have the kinds given."""
    if len(statement.items) != len(shape) or any(item[0] != kind for item, kind in zip(statement.items, shape)):
        found = " ".join(item[1][:30] for item in statement.items)
        reader.fail(statement.offset, f"expected {' '.join(shape)}, found '{found}'")
    return [item[1] for item in statement.items]


class Stil:
    def __init__(self, path):
        self.reader = Reader(path)
        self.signals = {}
        self.scan_attributes = {}
        self.groups = {}
        self.tables = {}
        self.translations = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.pattern = None
        self.read(self.reader.parse())

    def fail(self, statement, message):
        self.reader.fail(statement.offset, message)

    def read(self, statements):
        if not statements or [item[1] for item in statements[0].items] != ["STIL", "1.0"] or statements[0].block:
            self.reader.fail(0, "the file does not begin with 'STIL 1.0;'")
        seen = set()
        burst = None
        for statement in statements[1:]:
            keyword = statement.items[0][1]
            if statement.block is None or statement.items[0][0] != "word":
                self.fail(statement, f"unexpected statement '{keyword}'")
            if keyword in seen:
                self.fail(statement, f"second {keyword} block")
            seen.add(keyword)
            if keyword == "Header":
                for entry in statement.block:
                    if entry.items[0][0] != "ann" and words(self.reader, entry, "word", "string")[0] not in (
                            "Title", "Date", "Source"):
                        self.fail(entry, "unexpected header statement")
            elif keyword == "Signals":
                self.read_signals(statement)
            elif keyword == "SignalGroups":
                self.read_groups(statement)
            elif keyword == "Timing":
                self.read_timing(statement)
            elif keyword == "ScanStructures":
                self.read_chains(statement)
            elif keyword == "PatternBurst":
                burst = self.read_burst(statement)
            elif keyword == "PatternExec":
                if burst is None or len(statement.block) != 1 or \
                        words(self.reader, statement.block[0], "word", "string") != ["PatternBurst", burst[0]]:
                    self.fail(statement, "PatternExec does not run the pattern burst")
            elif keyword in ("Procedures", "MacroDefs"):
                target = self.procedures if keyword == "Procedures" else self.macros
                for entry in statement.block:
                    name = words(self.reader, entry, "string")[0]
                    if entry.block is None or name in target:
                        self.fail(entry, f"procedure {name} without a body or defined twice")
                    target[name] = entry.block
            elif keyword == "Pattern":
                name = words(self.reader, statement, "word", "string")[1]
                if burst is None or name != burst[1]:
                    self.fail(statement, f"pattern {name} is not the one of the pattern burst")
                self.pattern = statement
            else:
                self.fail(statement, f"block {keyword} is not read by this check")
        for keyword in ("Signals", "SignalGroups", "Timing", "ScanStructures", "PatternBurst", "PatternExec",
                        "Procedures", "MacroDefs", "Pattern"):
            if keyword not in seen:
                self.reader.fail(len(self.reader.text), f"no {keyword} block")

    def read_signals(self, statement):
        for entry in statement.block:
            name, direction = words(self.reader, entry, "string", "word")
            if direction not in ("In", "Out") or name in self.signals:
                self.fail(entry, f"signal {name} defined twice or not In or Out")
            self.signals[name] = direction
            if entry.block is not None:
                if len(entry.block) != 1 or words(self.reader, entry.block[0], "word")[0] not in ("ScanIn", "ScanOut"):
                    self.fail(entry, f"signal {name} has attributes other than ScanIn or ScanOut")
                self.scan_attributes[name] = entry.block[0].items[0][1]

    def members(self, statement, reference):
        if reference in self.signals:
            return [reference]
        if reference in self.groups:
            return self.groups[reference]
        self.fail(statement, f"{reference} is neither a signal nor a group")

    def read_groups(self, statement):
        for entry in statement.block:
            name, _, expression = words(self.reader, entry, "string", "mark", "expression")
            if name in self.groups or name in self.signals:
                self.fail(entry, f"group {name} defined twice or named as a signal")
            parts = expression.split("+")
            names = [re.fullmatch(r'\s*"([^"]+)"\s*', part) for part in parts]
            if not all(names):
                self.fail(entry, f"cannot read the members of group {name}")
            members = []
            for match in names:
                members += self.members(entry, match.group(1))
            if len(set(members)) != len(members):
                self.fail(entry, f"group {name} holds a signal twice")
            self.groups[name] = members

    def read_timing(self, statement):
        for entry in statement.block:
            name = words(self.reader, entry, "word", "string")[1]
            if entry.items[0][1] != "WaveformTable" or entry.block is None:
                self.fail(entry, "Timing holds only WaveformTable blocks here")
            period = None
            waves = {}
            for part in entry.block:
                if part.items[0][1] == "Period":
                    period = words(self.reader, part, "word", "expression")[1]
                elif words(self.reader, part, "word") == ["Waveforms"] and part.block is not None:
                    for wave in part.block:
                        reference = words(self.reader, wave, "string")[0]
                        for shape in wave.block or []:
                            codes = words(self.reader, shape, "word")[0]
                            events = []
                            for event in shape.block or []:
                                time, names = words(self.reader, event, "expression", "word")
                                moment = re.fullmatch(r"(\d+)ns", time)
                                names = names.split("/")
                                if not moment or len(names) not in (1, len(codes)):
                                    self.fail(event, f"cannot read event '{time}' {'/'.join(names)}")
                                events.append((int(moment.group(1)), names))
                            for index, code in enumerate(codes):
                                sequence = tuple((time, names[index if len(names) > 1 else 0]) for time, names in events)
                                for signal in self.members(shape, reference):
                                    if code in waves.setdefault(signal, {}):
                                        self.fail(shape, f"waveform {code} of {signal} defined twice")
                                    waves[signal][code] = self.meaning(shape, signal, code, sequence)
                else:
                    self.fail(part, "unexpected statement in the WaveformTable")
            if period != PERIOD:
                self.fail(entry, f"period {period}, the tester cycle is {PERIOD}")
            self.tables[name] = waves
            self.translations[name] = {signal: str.maketrans(codes) for signal, codes in waves.items()}

    def meaning(self, statement, signal, code, sequence):
        # repeated levels carry no event
        events = []
        for time, event in sequence:
            if not events or events[-1][1] != event:
                events.append((time, event))
        direction = self.signals.get(signal)
        shapes = CLOCK_WAVES if signal in CLOCKS else RESET_WAVES if signal in RESETS else \
            INPUT_WAVES if direction == "In" else OUTPUT_WAVES
        if tuple(events) not in shapes:
            self.fail(statement, f"waveform {code} of {signal} is not one of the tester cycle")
        return shapes[tuple(events)]

    def read_chains(self, statement):
        for entry in statement.block:
            name = words(self.reader, entry, "word", "string")[1]
            chain = {"name": name, "length": None, "scan_in": None, "scan_out": None, "cells": None}
            for part in entry.block or []:
                keyword = part.items[0][1]
                if keyword == "ScanLength":
                    chain["length"] = int(words(self.reader, part, "word", "word")[1])
                elif keyword in ("ScanIn", "ScanOut"):
                    signal = words(self.reader, part, "word", "string")[1]
                    if self.scan_attributes.get(signal) != keyword:
                        self.fail(part, f"{signal} is not a signal with the attribute {keyword}")
                    chain["scan_in" if keyword == "ScanIn" else "scan_out"] = signal
                elif keyword == "ScanInversion":
                    if words(self.reader, part, "word", "word")[1] != "0":
                        self.fail(part, "an inverting chain is not read by this check")
                elif keyword == "ScanMasterClock":
                    for item in part.items[1:]:
                        if item[0] != "string" or item[1] not in CLOCKS:
                            self.fail(part, f"{item[1]} is not a clock")
                elif keyword == "ScanCells":
                    if any(item[0] != "string" for item in part.items[1:]):
                        self.fail(part, "scan cells other than quoted names")
                    chain["cells"] = [item[1] for item in part.items[1:]]
                else:
                    self.fail(part, f"{keyword} is not read by this check")
            if None in chain.values() or chain["length"] != len(chain["cells"]):
                self.fail(entry, f"chain {name} is incomplete or its length is not its number of cells")
            self.chains.append(chain)

    def read_burst(self, statement):
        name = words(self.reader, statement, "word", "string")[1]
        entry = statement.block[0] if len(statement.block) == 1 else None
        if entry is None or words(self.reader, entry, "word") != ["PatList"] or len(entry.block or []) != 1:
            self.fail(statement, "the pattern burst does not list one pattern")
        return name, words(self.reader, entry.block[0], "string")[0]


class Machine:
    """Runs the Pattern block vector by vector, keeping the waveform of each signal."""

    def __init__(self, stil, tester):
        self.stil = stil
        self.tester = tester
        self.state = {}
        self.table = None
        self.translation = None
        self.top = None
        tester.machine = self

    def run(self):
        for index, statement in enumerate(self.stil.pattern.block):
            self.top = (index, statement)
            self.execute(statement, None)
            self.tester.statement_done()

    def execute(self, statement, parameters):
        stil = self.stil
        keyword = statement.items[0][1] if statement.items[0][0] == "word" else None
        if statement.items[0][0] == "ann":
            return
        if keyword == "W":
            name = words(stil.reader, statement, "word", "string")[1]
            if name not in stil.tables:
                stil.fail(statement, f"no WaveformTable {name}")
            self.table = stil.tables[name]
            self.translation = stil.translations[name]
        elif keyword in ("C", "V") and statement.block is not None and len(statement.items) == 1:
            assigned = self.assign(statement, parameters, 1 if keyword == "V" else 0)
            if keyword == "V":
                self.tester.cycles(1, assigned, self.state, self.translation, statement)
        elif keyword == "Shift" and statement.block is not None and len(statement.items) == 1:
            if len(statement.block) != 1 or statement.block[0].items[0][1] != "V" or parameters is None:
                stil.fail(statement, "a Shift here holds one V with parameters")
            assigned = self.assign(statement.block[0], parameters, None)
            count = len(next(iter(assigned.values())))
            self.tester.cycles(count, assigned, self.state, self.translation, statement)
        elif keyword in ("Call", "Macro"):
            name = words(stil.reader, statement, "word", "string")[1]
            bodies = stil.procedures if keyword == "Call" else stil.macros
            if name not in bodies:
                stil.fail(statement, f"no procedure {name}")
            given = {}
            for entry in statement.block or []:
                reference, _, data = words(stil.reader, entry, "string", "mark", "word")
                stil.members(entry, reference)
                if reference in given or "#" in data:
                    stil.fail(entry, f"parameter {reference} given twice or holding #")
                given[reference] = [data, 0]
            for inner in bodies[name]:
                if inner.label is not None:
                    stil.fail(inner, "labels inside procedures are not read by this check")
                self.execute(inner, given)
            unused = [reference for reference, (data, position) in given.items() if position != len(data)]
            if unused:
                stil.fail(statement, f"data of {unused[0]} is not used up by {name}")
        else:
            stil.fail(statement, "statement not read by this check")

    def assign(self, statement, parameters, count):
        """Waveform strings of one V or C, or of every cycle of a Shift (count None)."""
        stil = self.stil
        if self.table is None:
            stil.fail(statement, "no WaveformTable selected")
        assigned = {}
        for entry in statement.block:
            reference, _, data = words(stil.reader, entry, "string", "mark", "word")
            signals = stil.members(entry, reference)
            if len(data) != len(signals):
                stil.fail(entry, f"{len(data)} waveforms for {len(signals)} signals of {reference}")
            for index, signal in enumerate(signals):
                code = data[index]
                if code == "#":
                    if parameters is None:
                        stil.fail(entry, "# outside a procedure")
                    if signal in parameters:
                        source = parameters[signal]
                        take = len(source[0]) - source[1] if count is None else 1
                    elif reference in parameters and count is not None:
                        source = parameters[reference]
                        take = 1
                    else:
                        stil.fail(entry, f"no data for {signal}")
                    value = source[0][source[1]:source[1] + take]
                    if len(value) != take or take == 0:
                        stil.fail(entry, f"data of {signal} runs out")
                    source[1] += take
                else:
                    value = code
                if signal in assigned:
                    stil.fail(entry, f"{signal} is assigned twice")
                assigned[signal] = value
        if count is None:
            lengths = {len(value) for value in assigned.values() if len(value) > 1}
            if len(lengths) != 1:
                stil.fail(statement, "scan data of unequal length or none")
            length = lengths.pop()
            assigned = {signal: value if len(value) > 1 else value * length for signal, value in assigned.items()}
        for signal, value in assigned.items():
            waves = self.table.get(signal, {})
            if any(code not in waves for code in set(value)):
                stil.fail(statement, f"{signal} takes a waveform that the table does not define")
            self.state[signal] = value[-1]
        return assigned


class Tester:
    """The cycles grouped into scan runs and capture or reset cycles, and the
    chains' contents followed through every shift."""

    def __init__(self, stil, expected):
        self.stil = stil
        self.expected = expected
        self.inputs = [name for name, direction in stil.signals.items() if direction == "In"]
        self.outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
        self.scan_outs = {chain["scan_out"] for chain in stil.chains}
        self.run = None
        self.events = []
        self.runs = 0
        self.previous = None
        self.machine = None
        self.total = 0
        self.maps = {}

    def levels(self, count, assigned, state, translation, signal):
        value = assigned.get(signal)
        if value is not None:
            return value.translate(translation[signal])
        if signal not in state:
            return None
        return state[signal].translate(translation[signal]) * count

    def cycles(self, count, assigned, state, translation, statement):
        stil = self.stil
        self.total += count
        level = {signal: self.levels(count, assigned, state, translation, signal)
                 for signal in PROTOCOL_PORTS}
        if None in level.values():
            stil.fail(statement, "a protocol port has no waveform yet")
        if set(level["test_mode"]) != {"1"}:
            stil.fail(statement, "test_mode is not high")
        shape = {signal: set(level[signal]) for signal in PROTOCOL_PORTS}
        if all(shape[clock] == {"P"} for clock in CLOCKS) and all(shape[reset] == {"1"} for reset in RESETS) \
                and shape["scan_en"] in ({"1"}, {"0"}):
            kind = "shift" if shape["scan_en"] == {"1"} else "capture"
        elif all(shape[clock] == {"0"} for clock in CLOCKS) and shape["scan_en"] <= {"0", "1"} and \
                all(shape[reset] <= {"1", "P"} for reset in RESETS):
            pulsed = tuple(reset for reset in RESETS if shape[reset] == {"P"})
            if pulsed and (count != 1 or shape["scan_en"] != {"0"}):
                stil.fail(statement, "a reset pulse outside a single reset cycle")
            kind = RESET_KINDS[pulsed] if pulsed else "idle"
        else:
            stil.fail(statement, "vector is neither a shift, capture, reset nor idle cycle of the protocol")
        if kind != "shift" and count != 1:
            stil.fail(statement, f"{count} repeated {kind} cycles")

        compared = {}
        for output in self.outputs:
            value = self.levels(count, assigned, state, translation, output)
            if value is None:
                stil.fail(statement, f"{output} has no waveform yet")
            if kind != "shift" or output not in self.scan_outs:
                if value.strip("X") and kind != "capture":
                    stil.fail(statement, f"{output} is compared in a {kind} cycle")
                compared[output] = value
        if kind == "shift":
            if self.events and self.run is None:
                stil.fail(statement, "a shift in the same statement as a capture or reset cycle")
            if self.run is None:
                self.run = {chain["scan_in"]: [] for chain in stil.chains}
                self.run.update({chain["scan_out"]: [] for chain in stil.chains})
            for signal in self.run:
                self.run[signal].append(self.levels(count, assigned, state, translation, signal))
        elif kind == "idle":
            if self.runs or self.run is not None or self.events:
                stil.fail(statement, "an idle cycle after the first scan run")
        else:
            if self.run is not None or self.events:
                stil.fail(statement, "a capture or reset cycle in the same statement as another cycle")
            if self.runs == 0:
                stil.fail(statement, f"a {kind} cycle before the first load")
            inputs = {signal: self.levels(1, assigned, state, translation, signal) for signal in self.inputs}
            if None in inputs.values():
                stil.fail(statement, "an input has no waveform yet")
            self.events.append((kind, inputs, compared, statement))

    def chain_map(self, length, count):
        """Where each strobe of a run reads and where each shifted bit stays,
        from a shift of the chain cycle by cycle."""
        key = (length, count)
        if key not in self.maps:
            cells = deque(range(length))
            unloaded = [None] * length
            shifted_in = []
            for cycle in range(count):
                if cells[-1] >= 0:
                    unloaded[cells[-1]] = cycle
                else:
                    shifted_in.append(cycle)
                cells.pop()
                cells.appendleft(-1 - cycle)
            loaded = [-1 - cell if cell < 0 else None for cell in cells]
            self.maps[key] = (unloaded, shifted_in, loaded)
        return self.maps[key]

    def statement_done(self):
        if self.run is not None:
            self.scan_run(self.run)
        elif self.events:
            if self.previous is None or self.previous.get("event") is not None:
                self.stil.fail(self.events[0][3], "two capture or reset cycles without a scan run between them")
            self.previous["event"] = self.events[0]
        self.run = None
        self.events = []

    def scan_run(self, run):
        stil = self.stil
        loads = {}
        unloads = {}
        for chain in stil.chains:
            scan_in = "".join(run[chain["scan_in"]])
            scan_out = "".join(run[chain["scan_out"]])
            unloaded, shifted_in, loaded = self.chain_map(chain["length"], len(scan_in))
            if None in unloaded or None in loaded:
                stil.fail(self.current(), f"run of {len(scan_in)} shifts does not unload and load all of "
                                          f"{chain['name']}")
            if any(scan_out[cycle] != "X" for cycle in shifted_in):
                stil.fail(self.current(), f"{chain['scan_out']} compares a bit that was shifted in during the "
                                          f"same run")
            unloads[chain["name"]] = pick(scan_out, unloaded)
            loads[chain["name"]] = pick(scan_in, loaded)
        if self.previous is not None:
            self.expected.compare(self.runs - 1, self.previous, unloads)
        elif any(value.strip("X") for value in unloads.values()):
            stil.fail(self.current(), "the first scan run compares bits before anything was loaded")
        self.previous = {"load": loads, "event": None, "statement": self.current()}
        self.runs += 1

    def current(self):
        return self.machine.top[1]


def pick(text, positions):
    if len(positions) == 1:
        return text[positions[0]]
    return "".join(operator.itemgetter(*positions)(text))


class Expected:
    """The ATPG's chains and patterns, read as the comparison goes."""

    def __init__(self, stil, chains_path, patterns_path):
        self.stil = stil
        self.differences = 0
        self.reported = []
        self.read_chains(chains_path)
        self.path = patterns_path
        self.source = open(patterns_path)
        self.number = 0
        self.count = self.integer(self.expect("patterns", 1)[0])
        self.inputs = self.expect("inputs")
        self.outputs = self.expect("outputs")
        self.cells = self.integer(self.expect("cells", 1)[0])
        if self.cells != sum(len(cells) for _, _, _, cells in self.chains):
            self.fail(f"{self.cells} cells, the chains hold {sum(len(chain[3]) for chain in self.chains)}")
        self.compare_definitions()

    def fail(self, message):
        raise CheckError(f"{self.path}:{self.number}: {message}")

    def integer(self, text):
        if not re.fullmatch(r"\d+", text):
            self.fail(f"'{text}' is not a number")
        return int(text)

    def read_chains(self, path):
        self.chains = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "chain" and len(fields) == 5 and fields[1] == str(len(self.chains)) \
                        and fields[2].isdigit():
                    self.chains.append((int(fields[2]), fields[3], fields[4], []))
                elif fields[0] == "cell" and len(fields) == 5 and fields[1].isdigit() \
                        and int(fields[1]) < len(self.chains) and fields[2] == str(len(self.chains[int(fields[1])][3])) \
                        and fields[4] == "0":
                    self.chains[int(fields[1])][3].append(fields[3])
                else:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
        for index, (length, _, _, cells) in enumerate(self.chains):
            if length != len(cells):
                raise CheckError(f"{path}: chain {index} has {len(cells)} cells for length {length}")
        if not self.chains:
            raise CheckError(f"{path}: no chains")

    def compare_definitions(self):
        stil = self.stil
        if len(stil.chains) != len(self.chains):
            raise CheckError(f"STIL has {len(stil.chains)} chains, the ATPG {len(self.chains)}")
        self.offsets = {}
        start = 0
        for index, ((length, scan_in, scan_out, cells), chain) in enumerate(zip(self.chains, stil.chains)):
            if (chain["scan_in"], chain["scan_out"], chain["length"]) != (scan_in, scan_out, length):
                raise CheckError(f"chain {index}: STIL has {chain['scan_in']} to {chain['scan_out']}, "
                                 f"{chain['length']} cells, the ATPG {scan_in} to {scan_out}, {length} cells")
            if chain["cells"] != cells:
                position = next(p for p, (a, b) in enumerate(zip(chain["cells"], cells)) if a != b)
                raise CheckError(f"chain {index}: position {position} is {chain['cells'][position]} in the STIL "
                                 f"and {cells[position]} in the ATPG's chains")
            self.offsets[chain["name"]] = (start, start + length, cells)
            start += length

        # ports of the patterns against the STIL's signals
        for names, direction in ((self.inputs, "In"), (self.outputs, "Out")):
            for name in names:
                if stil.signals.get(name) != direction or name in PROTOCOL_PORTS:
                    raise CheckError(f"{self.path}: {name} is not a STIL {direction} signal that the patterns set")
        unset = [name for name, direction in stil.signals.items()
                 if direction == "In" and name not in PROTOCOL_PORTS and name not in self.inputs]
        if unset:
            raise CheckError(f"STIL input {unset[0]} is neither forced by the patterns nor a protocol port")

    def expect(self, keyword, size=None):
        for line in self.source:
            self.number += 1
            fields = line.split()
            if fields:
                break
        else:
            self.fail(f"file ends where a '{keyword}' line was expected")
        if fields[0] != keyword:
            self.fail(f"expected a '{keyword}' line")
        if size is None:
            if len(fields) < 2 or self.integer(fields[1]) != len(fields) - 2:
                self.fail(f"'{keyword}' count does not match its names")
            return fields[2:]
        if len(fields) != size + 1:
            self.fail(f"'{keyword}' line has {len(fields) - 1} fields")
        return fields[1:]

    def bits(self, keyword, width, alphabet):
        value = self.expect(keyword, 1)[0]
        if len(value) != width or value.strip(alphabet):
            self.fail(f"{keyword} is not {width} characters of {alphabet}")
        return value

    def difference(self, message):
        self.differences += 1
        if len(self.reported) < REPORTED:
            self.reported.append(message)

    def compare_bits(self, index, what, found, wanted, names):
        if found != wanted:
            for position, (a, b) in enumerate(zip(found, wanted)):
                if a != b:
                    self.difference(f"pattern {index} {what} {names[position]}: STIL {a}, ATPG {b}")

    def compare(self, index, pattern, unloads):
        if index >= self.count:
            raise CheckError(f"STIL holds more than the {self.count} patterns of {self.path}")
        number, kind = self.expect("pattern", 2)
        if number != str(index) or kind not in KINDS:
            self.fail(f"pattern '{number} {kind}' where pattern {index} was expected")
        load = self.bits("load", self.cells, "01")
        if kind != "chain":
            force = self.bits("force", len(self.inputs), "01")
            measure = self.bits("measure", len(self.outputs), "01X")
        unload = self.bits("unload", self.cells, "01X")

        event = pattern["event"]
        found = event[0] if event else "chain"
        if found != kind:
            self.difference(f"pattern {index}: STIL applies a {found} pattern, the ATPG a {kind} pattern")
        for name, (first, last, cells) in self.offsets.items():
            self.compare_bits(index, "load", pattern["load"][name], load[first:last], cells)
            self.compare_bits(index, "unload", unloads[name], unload[first:last], cells)
        if event and kind != "chain":
            _, inputs, compared, _ = event
            self.compare_bits(index, "force", "".join(inputs[name] for name in self.inputs), force, self.inputs)
            self.compare_bits(index, "measure", "".join(compared[name] for name in self.outputs), measure,
                              self.outputs)
            others = [name for name, value in compared.items() if value != "X" and name not in self.outputs]
            if others:
                self.difference(f"pattern {index}: STIL compares {others[0]}, which the ATPG does not measure")

    def finish(self, runs):
        if runs - 1 != self.count:
            raise CheckError(f"STIL holds {max(runs - 1, 0)} patterns, {self.path} {self.count}")
        for line in self.source:
            if line.strip():
                self.fail("more lines after the last pattern")


def netlist_ports(path):
    ports = {}
    for direction, first, last, name in PORT.findall(open(path).read()):
        name = name.lstrip("\\")
        if first:
            step = 1 if int(last) >= int(first) else -1
            for bit in range(int(first), int(last) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist")
    parser.add_argument("stil")
    parser.add_argument("chains")
    parser.add_argument("patterns")
    arguments = parser.parse_args()

    try:
        stil = Stil(arguments.stil)
        if arguments.netlist:
            ports = netlist_ports(arguments.netlist)
            signals = {name: "input" if direction == "In" else "output" for name, direction in stil.signals.items()}
            if ports != signals:
                missing = sorted(set(ports.items()) ^ set(signals.items()))
                raise CheckError(f"STIL signals and netlist ports differ, e.g. {missing[0][0]}")
        expected = Expected(stil, arguments.chains, arguments.patterns)
        tester = Tester(stil, expected)
        Machine(stil, tester).run()
        if tester.previous is None:
            raise CheckError("the STIL holds no scan run")
        if tester.previous["event"] is not None:
            raise CheckError("a capture or reset cycle follows the last scan run")
        expected.finish(tester.runs)
    except CheckError as error:
        print(f"check_stil: {error}")
        print("check_stil: FAIL")
        sys.exit(1)

    for message in expected.reported:
        print(f"check_stil: {message}")
    if expected.differences:
        print(f"check_stil: {expected.differences} differences")
        print("check_stil: FAIL")
        sys.exit(1)
    print(f"check_stil: {expected.count} patterns on {len(stil.chains)} chains of {expected.cells} cells agree with "
          f"{arguments.patterns} in load, unload, force, measure and kind, and the chains with {arguments.chains}")
    print(f"check_stil: {tester.total} tester cycles, {tester.total * 40e-9:.4f} s at 25 MHz")
    print("check_stil: PASS")


if __name__ == "__main__":
    main()
