#!/usr/bin/env python3
"""Read a pattern view with an IEEE 1450 parser that this project did not write.

    read_stil.py STIL CHAINS PATTERNS

The Semi-ATE STIL parser (package semi-ate-stil) runs its syntax and its
semantic pass over the file, and what it parsed is then compared with the
test generator's files: the scan-in and scan-out signals with the chains'
ports, the waveform table's period with the 40 ns tester cycle, and the
pattern labels and procedure calls, in order, with the patterns and their
kinds. Any parse error or difference fails. The parser does not check the
waveform characters of the data that a procedure call passes; check_stil.py
reads that data back against the patterns.
"""

import sys

try:
    from Semi_ATE.STIL.parsers.STILParser import STILParser
except ImportError as error:
    sys.exit(f"read_stil: the STIL parser is not installed ({error})")

PERIOD = "40000000fs"
RESET_KINDS = ("reset_core", "reset_axi", "reset_both")


def fail(message):
    sys.exit(f"read_stil: {message}")


def read_chains(path):
    scan_in, scan_out = [], []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                scan_in.append(words[3])
                scan_out.append(words[4])
            elif words[0] != "cell":
                fail(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
    if not scan_in:
        fail(f"{path}: no chains")
    return scan_in, scan_out


def read_kinds(path):
    kinds = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("pattern "):
                words = line.split()
                if len(words) != 3 or words[1] != str(len(kinds)):
                    fail(f"{path}:{number}: cannot read '{line.strip()[:60]}'")
                if words[2] not in ("chain", "capture") + RESET_KINDS:
                    fail(f"{path}:{number}: unknown pattern kind {words[2]}")
                kinds.append(words[2])
    if not kinds:
        fail(f"{path}: no patterns")
    return kinds


def unquote(names):
    return [str(name).strip('"') for name in names]


def main():
    if len(sys.argv) != 4:
        fail("usage: read_stil.py STIL CHAINS PATTERNS")
    stil, chains, patterns = sys.argv[1:]
    scan_in, scan_out = read_chains(chains)
    kinds = read_kinds(patterns)

    parser = STILParser(stil)
    parser.parse_syntax()
    if parser.err_line != -1:
        fail(f"syntax error at line {parser.err_line}: {parser.err_msg}")
    parser.parse_semantic()
    if parser.err_line != -1 or not parser.is_parsing_done:
        fail(f"semantic error at line {parser.err_line}: {parser.err_msg}")

    problems = []
    if sorted(unquote(parser.scanin_sigs)) != sorted(scan_in):
        problems.append(f"scan-in signals {sorted(unquote(parser.scanin_sigs))} are not the chains' {sorted(scan_in)}")
    if sorted(unquote(parser.scanout_sigs)) != sorted(scan_out):
        problems.append(f"scan-out signals {sorted(unquote(parser.scanout_sigs))} are not the chains' {sorted(scan_out)}")
    periods = sorted(set(parser.wft2period.values()))
    if periods != [PERIOD]:
        problems.append(f"waveform table periods {periods}, not {PERIOD}")
    if len(parser.patterns) != 1:
        problems.append(f"{len(parser.patterns)} Pattern blocks, not one")
    else:
        name = parser.patterns[0]
        labels = unquote(parser.patt_labels.get(name, []))
        expected_labels = ["setup"] + [f"pattern {index}" for index in range(len(kinds))] + ["unload"]
        if labels != expected_labels:
            where = next((i for i, (a, b) in enumerate(zip(labels, expected_labels)) if a != b),
                         min(len(labels), len(expected_labels)))
            problems.append(f"{len(labels)} labels where {len(expected_labels)} are expected, "
                            f"first difference at label {where}")
        calls = unquote(parser.patt2call.get(name, []))
        expected_calls = []
        for kind in kinds:
            expected_calls.append("load_unload")
            if kind != "chain":
                expected_calls.append(kind)
        expected_calls.append("load_unload")
        if calls != expected_calls:
            where = next((i for i, (a, b) in enumerate(zip(calls, expected_calls)) if a != b),
                         min(len(calls), len(expected_calls)))
            problems.append(f"{len(calls)} procedure calls where {len(expected_calls)} are expected, "
                            f"first difference at call {where}")
    for problem in problems:
        print(f"read_stil: {problem}")
    if problems:
        fail(f"STIL READ FAIL: {stil}")
    counts = {kind: kinds.count(kind) for kind in dict.fromkeys(kinds)}
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"read_stil: {stil}: no syntax or semantic error; {len(kinds)} patterns ({summary}), "
          f"{len(scan_in)} chains and a {PERIOD} cycle as the test generator's files have them")
    print("STIL READ PASS")


if __name__ == "__main__":
    main()
