#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="write a mutant copy of track_history")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("mutant", choices=["tail-place", "entry-slot-reset"])
parser.add_argument("--place", type=int, default=11)
args = parser.parse_args()

text = open(args.source).read()


def replace(old, new):
    global text
    found = text.count(old)
    if found != 1:
        sys.exit(f"mutate.py: expected one '{old.strip()}' in {args.source}, found {found}")
    text = text.replace(old, new)


replace("module track_history #(", "module track_history_mutant #(")

# tail bit 0 inverted in the comparison of one place with the tail
if args.mutant == "tail-place":
    replace("at_or_after_tail[p] = PLACE_BITS'(p) >= tail;",
            f"at_or_after_tail[p] = PLACE_BITS'(p) >= (p == {args.place} ? "
            "{tail[PLACE_BITS-1:1], !tail[0]} : tail);")

# entry_slot loses its reset and keeps its load enable
if args.mutant == "entry-slot-reset":
    replace("        entry_slot[p] <= '0;\n", "")
    replace("      entry_slot[head] <= write_slot;\n", "")
    replace("  // owner releases\n",
            "  always_ff @(posedge clk) begin\n"
            "    if (write_valid) begin\n"
            "      entry_slot[head] <= write_slot;\n"
            "    end\n"
            "  end\n"
            "\n"
            "  // owner releases\n")

open(args.output, "w").write(text)
