#!/usr/bin/env python3
"""Power by cell group, wire by net class and the clock tree by level, from a sign-off
run's per-instance power table and typical parasitics, and the net table that
scripts/net_table.tcl writes from the same routed layout."""
import argparse
import collections
import os
import re
import sys

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
MACRO = re.compile(r"^RM_IHPSG13")
FILLER = re.compile(r"sg13g2_(fill|decap)")
REPAIR_PREFIXES = ("rebuffer", "split", "fanout", "max_cap", "load_slew", "max_length", "wire", "input", "output")
CLOCK_FOLLOW = {"A", "A0", "A1", "CLK"}


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        pins = []
        for text in fields[2:]:
            kind, rest = text.split(":", 1)
            if kind == "port":
                port, direction = rest.rsplit(":", 1)
                pins.append((kind, plain(port), "port", direction))
            else:
                inst, cell, pin = rest.rsplit(":", 2)
                pins.append((kind, plain(inst), cell, pin))
        nets[plain(fields[0])] = (float(fields[1]), pins)
    return nets


def read_power(path):
    power = {}
    with open(path) as table:
        next(table)
        for line in table:
            inst, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[plain(inst)] = (cell, float(internal), float(switching), float(leakage))
    return power


def read_spef_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                caps[names.get(key, plain(key))] = float(cap)
    return caps


def unit_of(inst):
    return inst.split(".", 1)[0] if "." in inst else ""


class Layout:
    def __init__(self, nets):
        self.nets = nets
        self.driver = {}
        self.outputs = collections.defaultdict(list)
        self.cell = {}
        for name, (length, pins) in nets.items():
            for kind, inst, cell, pin in pins:
                if kind == "port":
                    if cell == "port" and pin == "INPUT":
                        self.driver[name] = ("port", inst)
                    continue
                self.cell[inst] = cell
                if kind == "out":
                    self.driver[name] = (inst, pin)
                    self.outputs[inst].append(name)

    def loads(self, net):
        return [(inst, cell, pin) for kind, inst, cell, pin in self.nets[net][1] if kind == "in"]

    def clock_tree(self, roots):
        """Tree cells with their level and whether a clock gate lies above them."""
        tree = {}
        gates = {}
        clock_nets = {}
        queue = collections.deque((root, 0, False) for root in roots if root in self.nets)
        while queue:
            net, level, gated = queue.popleft()
            if net in clock_nets:
                continue
            clock_nets[net] = (level, gated)
            for inst, cell, pin in self.loads(net):
                if pin not in CLOCK_FOLLOW:
                    continue
                if CLOCK_GATE.search(cell):
                    gates[inst] = level
                    for out in self.outputs[inst]:
                        queue.append((out, level + 1, True))
                elif REPEATER.search(cell) or inst.startswith("u_clock_mux"):
                    tree[inst] = (level + 1, gated)
                    for out in self.outputs[inst]:
                        queue.append((out, level + 1, gated))
        return tree, gates, clock_nets


def group_of(inst, cell, tree, gates):
    if inst in tree:
        return "tree, gated subtrees" if tree[inst][1] else "tree, free"
    if inst in gates:
        return "clock gates"
    if MACRO.search(cell):
        return "macros"
    if FLOP.search(cell):
        return "spare flip-flops" if inst.startswith("spare") else "flip-flops"
    if inst.startswith("spare"):
        return "spare gates"
    if inst.startswith("hold"):
        return "hold cells"
    if REPEATER.search(cell) and inst.startswith(REPAIR_PREFIXES):
        return "repair and fanout buffers"
    return "logic"


def net_class(layout, net, clock_nets, scan_en_nets, tie_nets):
    if net in clock_nets:
        return "clock"
    pins = layout.nets[net][1]
    if net in scan_en_nets:
        return "scan_en tree"
    if net in tie_nets:
        return "tie"
    if any(kind == "port" for kind, *_ in pins):
        return "ports"
    loads = layout.loads(net)
    if loads and all(pin == "SCD" for _, _, pin in loads):
        return "scan"
    units = (upstream_units(layout, net) | downstream_units(layout, net)) - {""}
    return "within a unit" if len(units) <= 1 else "unit to unit"


def upstream_units(layout, net, depth=0):
    driver = layout.driver.get(net)
    if driver is None or driver[0] == "port":
        return set()
    inst = driver[0]
    if unit_of(inst) or depth > 20 or not REPEATER.search(layout.cell[inst]):
        return {unit_of(inst)}
    found = set()
    for source in layout.inputs_of(inst):
        found |= upstream_units(layout, source, depth + 1)
    return found or {""}


def downstream_units(layout, net, depth=0):
    found = set()
    for inst, cell, pin in layout.loads(net):
        if unit_of(inst) or depth > 20 or not REPEATER.search(cell):
            found.add(unit_of(inst))
            continue
        for out in layout.outputs[inst]:
            found |= downstream_units(layout, out, depth + 1)
    return found


def fanout_tree(layout, start_nets):
    """Nets reached from the start nets through repeaters."""
    found = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        if net in found or net not in layout.nets:
            continue
        found.add(net)
        for inst, cell, pin in layout.loads(net):
            if REPEATER.search(cell):
                queue.extend(layout.outputs[inst])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", help="net table of the routed layout")
    parser.add_argument("signoff", help="sign-off run folder (power/instances.tsv, parasitics/typ_*.spef)")
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    layout = Layout(read_nets(args.nets))
    inputs = collections.defaultdict(list)
    for net in layout.nets:
        for inst, cell, pin in layout.loads(net):
            inputs[inst].append(net)
    layout.inputs_of = lambda inst: inputs[inst]

    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    spef = [f for f in os.listdir(os.path.join(args.signoff, "parasitics")) if f.startswith("typ_") and f.endswith(".spef")]
    if len(spef) != 1:
        sys.exit("no single typical SPEF in the sign-off run's parasitics")
    caps = read_spef_caps(os.path.join(args.signoff, "parasitics", spef[0]))

    missing = [inst for inst in layout.cell if inst not in power and not FILLER.search(layout.cell[inst])]
    if missing:
        sys.exit(f"{len(missing)} instances of the layout have no power, such as {missing[0]}")

    tree, gates, clock_nets = layout.clock_tree(["clk", "scan_clk"])
    if not tree or not gates:
        sys.exit("no clock tree found from the clock ports")

    # power by group, internal and switching
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, (cell, internal, switching, leakage) in power.items():
        if FILLER.search(cell):
            continue
        row = groups[group_of(inst, cell, tree, gates)]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
    total = sum(row[1] + row[2] + row[3] for row in groups.values())
    print(f"power by group {args.name}")
    print(f"{'group':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'total mW':>9s}")
    for group, row in sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2])):
        print(f"{group:28s} {row[0]:7d} {row[1]*1e3:9.3f} {row[2]*1e3:9.3f} {(row[1]+row[2]+row[3])*1e3:9.3f}")
    print(f"{'total':28s} {sum(r[0] for r in groups.values()):7d} {'':9s} {'':9s} {total*1e3:9.3f}")

    # wire by net class, with the switching power of the nets' drivers
    scan_en_nets = fanout_tree(layout, [n for n in layout.nets if n == "scan_en"])
    tie_nets = fanout_tree(layout, [out for inst, cell in layout.cell.items() if TIE.search(cell) for out in layout.outputs[inst]])
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    switching_of_net = {}
    for inst, outs in layout.outputs.items():
        if inst not in power:
            continue
        share = sum(caps.get(n, 0.0) for n in outs) or 1.0
        for net in outs:
            switching_of_net[net] = power[inst][2] * (caps.get(net, 0.0) / share if len(outs) > 1 else 1.0)
    for net, (length, pins) in layout.nets.items():
        name = net_class(layout, net, clock_nets, scan_en_nets, tie_nets)
        row = classes[name]
        row[0] += 1
        row[1] += length
        row[2] += caps.get(net, 0.0)
        row[3] += switching_of_net.get(net, 0.0)
    print()
    print(f"wire by net class {args.name}")
    print(f"{'class':16s} {'nets':>7s} {'wire mm':>9s} {'wire pF':>9s} {'switching mW':>12s}")
    for name, row in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{name:16s} {row[0]:7d} {row[1]/1e3:9.1f} {row[2]:9.1f} {row[3]*1e3:12.3f}")
    print(f"{'total':16s} {sum(r[0] for r in classes.values()):7d} {sum(r[1] for r in classes.values())/1e3:9.1f} "
          f"{sum(r[2] for r in classes.values()):9.1f} {sum(r[3] for r in classes.values())*1e3:12.3f}")

    # the tree by level: free tree and gated subtrees apart
    for part, gated in (("free tree", False), ("gated subtrees", True)):
        levels = collections.defaultdict(lambda: [0, collections.Counter(), 0, 0.0, 0.0, 0.0, 0])
        for inst, (level, inside) in tree.items():
            if inside != gated:
                continue
            row = levels[level]
            row[0] += 1
            row[1][layout.cell[inst].replace("sg13g2_", "")] += 1
            for out in layout.outputs[inst]:
                row[2] += len(layout.loads(out))
                row[3] += layout.nets[out][0]
                row[6] += sum(1 for _, cell, pin in layout.loads(out) if pin in ("CLK", "A_CLK") and not REPEATER.search(cell) and not CLOCK_GATE.search(cell))
            cell, internal, switching, leakage = power[inst]
            row[4] += internal
            row[5] += switching
        print()
        print(f"{part} by level {args.name}")
        print(f"{'level':>5s} {'cells':>6s} {'fanout':>6s} {'sinks':>6s} {'wire mm':>8s} {'int mW':>7s} {'sw mW':>7s}  types")
        for level in sorted(levels):
            row = levels[level]
            types = ", ".join(f"{cell} {count}" for cell, count in row[1].most_common())
            print(f"{level:5d} {row[0]:6d} {row[2]/row[0]:6.2f} {row[6]:6d} {row[3]/1e3:8.2f} {row[4]*1e3:7.3f} {row[5]*1e3:7.3f}  {types}")
        cells = sum(r[0] for r in levels.values())
        print(f"{'all':>5s} {cells:6d} {'':6s} {sum(r[6] for r in levels.values()):6d} {sum(r[3] for r in levels.values())/1e3:8.2f} "
              f"{sum(r[4] for r in levels.values())*1e3:7.3f} {sum(r[5] for r in levels.values())*1e3:7.3f}")

    # sinks by the depth of the tree above them
    depth = collections.Counter()
    for net, (level, gated) in clock_nets.items():
        for inst, cell, pin in layout.loads(net):
            if pin in ("CLK", "A_CLK") and not REPEATER.search(cell) and not CLOCK_GATE.search(cell):
                depth[level] += 1
    print()
    print(f"sinks by cells above them {args.name}: " + ", ".join(f"{level}: {count}" for level, count in sorted(depth.items())))


if __name__ == "__main__":
    main()
