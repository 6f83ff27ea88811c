#!/usr/bin/env python3
"""The synthesized netlist with the rehearsal's changed logic spliced in: the
cells of the change's own netlist join the top on the nets that taps.txt
names, and the pin that moves is moved.

usage: splice_synth.py SYNTH.v CHANGE.v TAPS.txt OUT.v
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_change(path):
    text = open(path).read()
    ports = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    ports = [port.strip() for port in ports.split(",")]
    outputs = re.findall(r"^\s*output\s+(\w+);", text, re.M)
    cells = []
    for cell, name, body in INSTANCE.findall(text):
        cells.append((cell, plain(name), [(pin, plain(net)) for pin, net in CONNECTION.findall(body)]))
    if not cells:
        sys.exit(f"{path}: no cell")
    return ports, outputs, cells


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    synth_path, change_path, taps_path, out_path = sys.argv[1:]
    text = open(synth_path).read()
    ports, outputs, cells = read_change(change_path)

    pins = {}
    for cell, name, body in INSTANCE.findall(text):
        for pin, net in CONNECTION.findall(body):
            pins[(plain(name), pin)] = plain(net)

    # each port of the change on a net of the synthesized netlist
    nets = {}
    moves = []
    for line in open(taps_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        port, rule = words[0], words[1:]
        if rule == ["keep"]:
            nets[port] = port
        elif rule[:2] == ["net", "of"]:
            nets[port] = pins[(plain(rule[2]), rule[3])]
        elif rule[0] == "pin":
            moves.append((plain(rule[1]), rule[2], port))
        else:
            nets[port] = plain(rule[0])
    for port in ports:
        if port not in nets and port not in outputs:
            sys.exit(f"{taps_path}: no net for the input {port}")
        if port in nets and not re.search(re.escape(escaped(nets[port]).rstrip()) + r"[\s,)]", text):
            sys.exit(f"{synth_path}: no net {nets[port]} for {port}")
    for port in outputs:
        nets[port] = "eco_" + port

    # the moved pin leaves its net for the change's output
    for instance, pin, port in moves:
        pattern = re.compile(r"(\n\s*sky130_\w+\s+" + re.escape(escaped(instance)) + r"\s*\(.*?\.)" + pin +
                             r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + pin + "(" + escaped(nets[port]) + ")", text, 1)
        if count != 1:
            sys.exit(f"{synth_path}: no pin {instance}/{pin}")

    # wires go ahead of the first cell, since the moved pin already uses one
    wires = []
    inner = sorted({net for _, _, body in cells for _, net in body if net not in nets})
    for net in inner + [nets[port] for port in outputs]:
        wires.append(f"  wire {escaped('eco_' + net) if net in inner else escaped(net)};")
    first = text.index("\n  wire ")
    text = text[:first + 1] + "\n".join(wires) + "\n" + text[first + 1:]

    lines = []
    for cell, name, body in cells:
        connections = ",\n".join(
            f"    .{pin}({escaped(nets[net]) if net in nets else escaped('eco_' + net)})" for pin, net in body)
        lines.append(f"  {cell} {escaped('eco_' + name)} (\n{connections}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(out_path, "w").write(text)
    print(f"splice_synth: {len(cells)} cells spliced in, {len(moves)} pin moved, into {out_path}")


if __name__ == "__main__":
    main()
