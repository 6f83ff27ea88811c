#!/usr/bin/env python3
"""Compares two DEF files of one design: cells, pins, fill and power wires
as a whole, signal wires net by net and layer by layer.

usage: compare_wires.py BEFORE.def AFTER.def
"""
import re
import sys
from collections import Counter

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")
CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    sections = {name: [] for name in SECTIONS}
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split(None, 2)
            if not words:
                continue
            if current is None and words[0] in SECTIONS and len(words) > 1:
                current = words[0]
            elif current and words[0] == "END" and len(words) > 1 and words[1].strip() == current:
                current = None
            elif current:
                sections[current].append(line.strip())
    return sections


def via_layers(lines):
    cuts = {}
    name = None
    for line in lines:
        if line.startswith("- "):
            name = line.split()[1]
        for layer in re.findall(r"\b(mcon|via[234]?)\b", line):
            cuts[name] = layer
    return cuts


def statements(lines):
    """net name -> text of each of its routing statements"""
    nets = {}
    name = None
    text = []
    for line in lines:
        if line.startswith("- "):
            if name:
                nets[name] = " ".join(text)
            name = line.split()[1].replace("\\", "")
            text = [line]
        else:
            text.append(line)
    if name:
        nets[name] = " ".join(text)
    return nets


def shapes(text, cuts):
    """layer -> Counter of shapes (segments, patches and vias) of one net"""
    found = {}
    for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]:
        words = part.split()
        layer = words[0]
        last = None
        rest = part[len(layer):]
        for token in re.finditer(r"RECT\s*\(([^)]*)\)|" + POINT.pattern + r"|(\b[A-Za-z]\w*\b)", rest):
            if token.group(1) is not None:
                found.setdefault(layer, Counter())[("patch", last, token.group(1).split().__str__())] += 1
            elif token.group(2) is not None:
                x = last[0] if token.group(2) == "*" else int(token.group(2))
                y = last[1] if token.group(3) == "*" else int(token.group(3))
                if last is not None:
                    found.setdefault(layer, Counter())[("wire", last, (x, y))] += 1
                last = (x, y)
            else:
                word = token.group(4)
                cut = cuts.get(word) or next((cut for prefix, cut in CUTS.items() if word.startswith(prefix)), None)
                if cut:
                    found.setdefault(cut, Counter())[("via", word, last)] += 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read_def(sys.argv[1]), read_def(sys.argv[2])

    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        old, new = Counter(before[section]), Counter(after[section])
        print(f"{section.lower():12s} {'same' if old == new else f'{sum((old - new).values())} lines gone, {sum((new - old).values())} new'}")

    fill_old, fill_new = Counter(before["FILLS"]), Counter(after["FILLS"])
    fill_layers = Counter()
    layer = None
    for line, count in list((fill_old - fill_new).items()) + list((fill_new - fill_old).items()):
        match = re.search(r"LAYER\s+(\S+)", line)
        fill_layers[match.group(1) if match else "?"] += count
    print("fill         " + (", ".join(f"{name} {count} shapes differ" for name, count in sorted(fill_layers.items()))
                             or "same"))

    cuts = via_layers(before["VIAS"] + after["VIAS"])
    old_nets, new_nets = statements(before["NETS"]), statements(after["NETS"])
    changed = {}
    for name in sorted(set(old_nets) | set(new_nets)):
        old_text, new_text = old_nets.get(name, ""), new_nets.get(name, "")
        if old_text == new_text:
            continue
        old_shapes, new_shapes = shapes(old_text, cuts), shapes(new_text, cuts)
        layers = sorted(layer for layer in set(old_shapes) | set(new_shapes)
                        if old_shapes.get(layer, Counter()) != new_shapes.get(layer, Counter()))
        state = "new" if name not in old_nets else "gone" if name not in new_nets else "changed"
        changed[name] = (state, layers)
    print(f"nets         {len(changed)} differ")
    for name, (state, layers) in changed.items():
        print(f"  {name:40s} {state:8s} {' '.join(layers) or 'connections only'}")
    per_layer = Counter(layer for _, layers in changed.values() for layer in layers)
    print("layers       " + ", ".join(f"{layer} {count} nets" for layer, count in sorted(per_layer.items())))


if __name__ == "__main__":
    main()
