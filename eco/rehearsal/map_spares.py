#!/usr/bin/env python3
"""Maps the cells of a small gate netlist onto free spares of one unit region
and lists every connection that the rewiring stage makes.

usage: map_spares.py ECO.v TAPS.txt SPARES.csv LAYOUT.v LAYOUT.def REGION MAPPING.tsv
"""
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}
COPY_CELLS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)")
CLUSTER = re.compile(r"^(spare_.+_\d\d)_")
REPEATER = "sky130_fd_sc_hd__buf_8"

# The weakest spare, o21ai_1, rose in 0.6 ns into 0.018 pF (about 80 um of
# wire) at the slow corner, against the 0.5 ns slew limit. A new net that
# spans more than this reach is repeated by a spare buf_8.
REACH = 50.0

# A cell may take a spare of another kind whose remaining inputs, still on
# the cluster's LO net, leave the same function: a nor2 is then an inverter,
# an a21oi or an o21ai a nand2.
SUBSTITUTES = {
    "sky130_fd_sc_hd__inv_1": [("sky130_fd_sc_hd__nor2_1", {"A": "A", "Y": "Y"})],
    "sky130_fd_sc_hd__nand2_1": [("sky130_fd_sc_hd__a21oi_1", {"A": "A1", "B": "A2", "Y": "Y"}),
                                 ("sky130_fd_sc_hd__o21ai_1", {"A": "A1", "B": "B1", "Y": "Y"})],
}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        for cell, name, body in INSTANCE.findall(netlist.read()):
            cells[plain(name)] = (cell, {pin: plain(net) for pin, net in PIN.findall(body)})
    return cells


def read_layout(path, instances, nets):
    """places of some instances, and the routing layers of some nets"""
    places = {}
    layers = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if name in instances and "(" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net in nets:
                    layers.setdefault(net, set()).update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", line))
    return places, layers


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    if len(sys.argv) != 8:
        sys.exit(__doc__)
    eco_path, taps_path, spares_path, layout_path, def_path, region, out_path = sys.argv[1:]

    eco = read_netlist(eco_path)
    layout = read_netlist(layout_path)
    drivers = {}
    loads = {}
    for name, (cell, pins) in layout.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # A port taps a net, or the net on a pin, or names a pin that moves to
    # it, or keeps the spare's own net. A tap marked repeat is read through a
    # spare buf_8 next to the net's driver.
    taps = {}
    repeated = set()
    with open(taps_path) as table:
        for line in table:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            port, what = words[0], words[1:]
            if what[-1] == "repeat":
                repeated.add(port)
                what = what[:-1]
            if what[0] == "keep":
                taps[port] = ("keep", None)
            elif what[0] == "pin":
                taps[port] = ("move", (plain(what[1]), what[2]))
            elif what[:2] == ["net", "of"]:
                taps[port] = ("net", layout[plain(what[2])][1][what[3]])
            else:
                taps[port] = ("net", plain(what[0]))
    for port, (kind, net) in taps.items():
        if kind == "net" and net not in drivers:
            sys.exit(f"{port}: net {net} has no driver in {layout_path}")

    # copies of a tapped net: every net behind buffers from the same root
    def root(net):
        while net in drivers and COPY_CELLS.match(layout[drivers[net]][0]):
            net = layout[drivers[net]][1]["A"]
        return net

    roots = {}
    for net in drivers:
        roots.setdefault(root(net), []).append(net)
    copies = {port: roots[root(net)] for port, (kind, net) in taps.items() if kind == "net"}

    spares = {}
    with open(spares_path) as table:
        for row in csv.DictReader(table):
            if row["region"] == region and not row["cell"].endswith("conb_1"):
                spares[row["instance"]] = row["cell"]
    for instance in spares:
        low = CLUSTER.match(instance).group(1) + "_low"
        if any(net != low for pin, net in layout[instance][1].items() if pin not in OUTPUTS | {"CLK", "RESET_B"}):
            sys.exit(f"{instance}: an input is not on {low}, so the spare is not free")
    wanted = set(spares)
    for port, (kind, net) in taps.items():
        if kind == "net":
            for copy in copies[port]:
                wanted.add(drivers[copy])
                wanted.update(name for name, _ in loads.get(copy, []))
        elif kind == "move":
            wanted.add(net[0])
    places, layers = read_layout(def_path, wanted, {copy for port in copies for copy in copies[port]})

    upper = {copy for copy, used in layers.items() if used - {"li1", "met1", "met2", "met3"}}
    clusters = {}
    for instance in spares:
        clusters.setdefault(CLUSTER.match(instance).group(1), []).append(instance)
    cluster_places = {cluster: centre([places[instance] for instance in members]) for cluster, members in clusters.items()}

    def pin_places(net):
        return [places[name] for name in [drivers[net]] + [name for name, _ in loads.get(net, [])] if name in places]

    def anchor(port, point):
        kind, target = taps[port]
        if kind == "move":
            return places[target[0]]
        return min((place for copy in copies[port] for place in pin_places(copy)), key=lambda place: distance(place, point))

    def neighbours(name):
        shared = set(eco[name][1].values()) - set(taps)
        return [other for other in eco if other != name and shared & set(eco[other][1].values())]

    def target(name, where):
        reference = where(name) or points[name]
        near = [anchor(port, reference) for port in eco[name][1].values()
                if port in taps and taps[port][0] != "keep" and port not in repeated]
        near += [where(other) for other in neighbours(name) if where(other) is not None]
        return centre(near) if near else reference

    # cells placed between their anchors and neighbours, then gathered in
    # the cluster nearest to them all
    start = centre([place for port in taps if taps[port][0] == "net" for place in pin_places(taps[port][1])])
    points = {name: start for name in eco}
    for _ in range(50):
        points = {name: target(name, points.get) for name in eco}
    home = min(clusters, key=lambda cluster: sum(distance(points[name], cluster_places[cluster]) for name in eco))

    chosen = {}
    taken = set()

    def candidates(cell, members):
        found = [(instance, None) for instance in members if spares[instance] == cell and instance not in taken]
        for spare_cell, pins in SUBSTITUTES.get(cell, []):
            found += [(instance, pins) for instance in members if spares[instance] == spare_cell and instance not in taken]
        return found

    order = sorted(eco, key=lambda name: distance(points[name], cluster_places[home]))
    for exact in (True, False):
        for name in order:
            if name in chosen:
                continue
            for instance, pins in candidates(eco[name][0], clusters[home]):
                if exact == (pins is None):
                    chosen[name] = (instance, pins)
                    taken.add(instance)
                    break

    # the rest go to the nearest free spare outside, one at a time
    def placed(name):
        return places[chosen[name][0]] if name in chosen else None

    while len(chosen) < len(eco):
        left = [name for name in eco if name not in chosen]
        offers = []
        for name in left:
            point = target(name, placed)
            for instance, pins in candidates(eco[name][0], spares):
                offers.append((distance(point, places[instance]) + (0 if pins is None else REACH), name, instance, pins))
        if not offers:
            sys.exit(f"no free spare in region {region} for {' '.join(f'{name} ({eco[name][0]})' for name in left)}")
        _, name, instance, pins = min(offers, key=lambda offer: offer[:3])
        chosen[name] = (instance, pins)
        taken.add(instance)

    # Then cells move or swap while that shortens the wiring. A new net
    # beyond the reach of its driver costs a repeater, of which a cluster has
    # one.
    nets = {}
    for name, (cell, pins) in eco.items():
        for pin, net in pins.items():
            if taps.get(net, ("new",))[0] != "keep":
                nets.setdefault(net, []).append((name, pin))

    # a driver of size N reaches N times as far as a spare
    def strength(instance):
        size = re.search(r"_(\d+)$", layout[instance][0])
        return int(size.group(1)) if size else 1

    # A long branch on a weak driver breaks the slew limit. A long branch on
    # a net with wires on met4 has the global router plan the net anew, and
    # the detailed router then moves its met4 wires.
    def tap_cost(place, copy):
        branch = min(distance(place, other) for other in pin_places(copy))
        penalty = max(0.0, branch - REACH * strength(drivers[copy]))
        if copy in upper:
            penalty += max(0.0, branch - REACH)
        return branch + 10 * penalty

    def cost(assignment):
        total = 0.0
        repeaters = {}
        for net, ends in nets.items():
            ends_at = [(places[assignment[name][0]], pin in OUTPUTS) for name, pin in ends]
            if net in taps and taps[net][0] == "net":
                if net not in repeated:
                    total += sum(min(tap_cost(place, copy) for copy in copies[net]) for place, _ in ends_at)
                continue
            source = [place for place, output in ends_at if output]
            sinks = [place for place, output in ends_at if not output]
            if net in taps:
                sinks.append(places[taps[net][1][0]])
            if not source:
                continue
            span = max(distance(source[0], sink) for sink in sinks)
            total += span
            if span > REACH:
                cluster = min(clusters, key=lambda cluster: distance(cluster_places[cluster], source[0]))
                repeaters[cluster] = repeaters.get(cluster, 0) + 1
                total += 2 * REACH
        return total + 100 * REACH * sum(count - 1 for count in repeaters.values() if count > 1)

    def fits(cell, instance):
        if spares[instance] == cell:
            return None
        for spare_cell, pins in SUBSTITUTES.get(cell, []):
            if spares[instance] == spare_cell:
                return pins
        return False

    best = cost(chosen)
    better = True
    while better:
        better = False
        for name in eco:
            trials = [{name: (instance, fits(eco[name][0], instance))} for instance in spares
                      if instance not in taken and fits(eco[name][0], instance) is not False]
            trials += [{name: (chosen[other][0], fits(eco[name][0], chosen[other][0])),
                        other: (chosen[name][0], fits(eco[other][0], chosen[name][0]))} for other in eco
                       if other != name and fits(eco[name][0], chosen[other][0]) is not False
                       and fits(eco[other][0], chosen[name][0]) is not False]
            if not trials:
                continue
            trial_cost, trial = min(((cost(dict(chosen, **trial)), trial) for trial in trials), key=lambda pair: pair[0])
            if trial_cost < best - 0.01:
                best = trial_cost
                chosen = dict(chosen, **trial)
                taken = {instance for instance, _ in chosen.values()}
                better = True

    if len(taken) != len(eco):
        sys.exit("two cells were mapped onto one spare")

    # connections: ports to their taps, other nets new
    connections = {}
    for name, (cell, pins) in eco.items():
        instance, pin_map = chosen[name]
        for pin, net in pins.items():
            if taps.get(net, ("new",))[0] == "keep":
                continue
            connections[(instance, (pin_map or {}).get(pin, pin))] = net

    def layout_net(net, instance):
        kind = taps.get(net, ("new",))[0]
        if kind == "net":
            return min(copies[net], key=lambda copy: tap_cost(places[instance], copy))
        return "eco_" + net.strip("_")

    rows = []
    for name in sorted(eco, key=lambda name: chosen[name][0]):
        instance, pins = chosen[name]
        rows.append(["cell", name, instance, spares[instance], eco[name][0]])
    for (instance, pin), net in sorted(connections.items()):
        rows.append(["connect", instance, pin, layout_net(net, instance)])
    for port, (kind, pin_of) in taps.items():
        if kind == "move":
            inst, pin = pin_of
            rows.append(["move", inst, pin, layout[inst][1][pin], "eco_" + port])

    # repeaters of marked taps and of new nets beyond their driver's reach,
    # each the free buf_8 nearest to the driver
    def repeater(near):
        free = [instance for instance in spares if spares[instance] == REPEATER and instance not in taken]
        if not free:
            sys.exit(f"no free {REPEATER} in region {region} for a net beyond the reach of its driver")
        buffer = min(free, key=lambda instance: distance(places[instance], near))
        taken.add(buffer)
        return buffer

    for port in sorted(repeated):
        buffer = repeater(places[drivers[taps[port][1]]])
        source = min(copies[port], key=lambda copy: min(distance(places[buffer], place) for place in pin_places(copy)))
        for row in rows:
            if row[0] == "connect" and connections.get((row[1], row[2])) == port:
                row[3] = "eco_" + port + "_repeated"
        rows += [["cell", "repeat_" + port, buffer, REPEATER, REPEATER], ["connect", buffer, "A", source],
                 ["connect", buffer, "X", "eco_" + port + "_repeated"]]

    for net in sorted(set(connections.values()) - {port for port in taps if taps[port][0] != "move"}):
        name = "eco_" + net.strip("_")
        source = [places[instance] for (instance, pin), other in connections.items() if other == net and pin in OUTPUTS]
        sinks = [places[instance] for (instance, pin), other in connections.items() if other == net and pin not in OUTPUTS]
        sinks += [places[taps[net][1][0]]] if net in taps else []
        if not source or max(distance(source[0], sink) for sink in sinks) <= REACH:
            continue
        buffer = repeater(source[0])
        for row in rows:
            if row[0] == "connect" and row[3] == name and row[2] not in OUTPUTS:
                row[3] = name + "_repeated"
            elif row[0] == "move" and row[4] == name:
                row[4] = name + "_repeated"
        rows += [["cell", "repeat_" + net.strip("_"), buffer, REPEATER, REPEATER], ["connect", buffer, "A", name],
                 ["connect", buffer, "X", name + "_repeated"]]

    with open(out_path, "w", newline="") as output:
        csv.writer(output, delimiter="\t", lineterminator="\n").writerows(rows)
    used = sorted({CLUSTER.match(row[2]).group(1) for row in rows if row[0] == "cell"})
    print(f"{sum(1 for row in rows if row[0] == 'cell')} spares of {', '.join(used)}, "
          f"{sum(1 for row in rows if row[0] == 'connect')} spare pins, "
          f"{sum(1 for row in rows if row[0] == 'move')} pins moved")


if __name__ == "__main__":
    main()
