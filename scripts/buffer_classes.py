#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_")
DELAY = re.compile(r"sg13g2_dlygate")
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}

# the kit's fanout limit, above which a tree of repeaters counts as fanout repair
FANOUT_LIMIT = 8

# the repair step that inserted a cell, from the prefix that the layout tool names it with
STEP_PREFIXES = (
    ("hold", "hold"), ("clkbuf", "clock"), ("clock_delay", "clock"), ("input", "port"), ("output", "port"),
    ("fanout", "design"), ("max_cap", "design"), ("load_slew", "design"), ("max_length", "design"),
    ("wire", "design"), ("rebuffer", "rebuffer"), ("split", "rebuffer"), ("remap", "restructure"),
)

CLASSES = (
    "slew and load", "fanout", "ports", "clock tree", "scan-chain hold", "functional hold", "output hold",
    "setup", "logic inverters", "spare cells", "unplaced",
)


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"area": 0.0, "outputs": set()})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in masters:
                    master = None
    if not masters:
        raise Failure("no cells in the LEF files")
    return masters


def read_synthesized(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells


def read_def(path, connections):
    """Components, and with connections also ports and nets, of one DEF."""
    components, ports, nets = {}, {}, {}
    part, net, heading = None, None, False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == part:
                part = None
                if not connections and words[1] == "COMPONENTS":
                    break
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                part = words[0]
                continue
            if part == "COMPONENTS" and words[0] == "-":
                components[unescape(words[1])] = words[2]
            elif part == "PINS" and words[0] == "-":
                if "DIRECTION" in words and "SPECIAL" not in words:
                    ports[unescape(words[1])] = words[words.index("DIRECTION") + 1]
            elif part == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    heading = True
                    words = words[2:]
                if heading:
                    text = " ".join(words)
                    heading = "+" not in words and ";" not in words
                    text = text.split(" + ", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        nets[net].append((unescape(inst), pin))
    if not components:
        raise Failure(f"{path} holds no components")
    return components, ports, nets


def stage_files(folder):
    stages = []
    for path in glob.glob(os.path.join(folder, "*.def")):
        stem = os.path.basename(path)[:-4]
        match = re.match(r"(\d+)_\w+$", stem)
        if match:
            stages.append((int(match.group(1)), stem, path))
        elif stem == "final":
            stages.append((1000, stem, path))
    if not stages:
        raise Failure(f"no stage DEF in {folder}")
    return [(stem, path) for _, stem, path in sorted(stages)]


class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.masters = masters
        self.reached = {}
        self.driver, self.loads, self.pins = {}, collections.defaultdict(list), collections.defaultdict(dict)
        for net, terms in nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = components.get(inst)
                if master is None:
                    continue
                self.pins[inst][pin] = net
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.components[inst]) is not None

    def output_net(self, inst):
        master = self.components[inst]
        for pin, net in self.pins[inst].items():
            if pin in self.masters[master]["outputs"]:
                return net
        return None

    def input_net(self, inst):
        master = self.components[inst]
        for pin, net in self.pins[inst].items():
            if pin not in self.masters[master]["outputs"]:
                return net
        return None

    def sinks(self, net):
        """Pins that a net reaches through repeaters, as (instance, pin)."""
        if net in self.reached:
            return self.reached[net]
        start = net
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, ()):
                if self.repeater(inst):
                    pending.append(self.output_net(inst))
                else:
                    found.append((inst, pin))
        self.reached[start] = found
        return found

    def root(self, inst):
        """The driver ahead of a cell's chain of repeaters, and the net it drives."""
        net = self.input_net(inst)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or not self.repeater(driver[0]):
                return driver, net
            net = self.input_net(driver[0])
        return None, net

    def kind(self, inst, pin):
        """Kind of an end pin: clock, scan data, data, port, logic and so on."""
        if inst == "PIN":
            return "output port"
        master = self.components[inst]
        if pin in CLOCK_PINS:
            return "clock"
        if FLOP.match(master):
            return {"D": "data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset"}.get(pin, "logic")
        if CLOCK_GATE.match(master):
            return {"GATE": "data", "SCE": "scan enable"}.get(pin, "logic")
        if master.startswith("RM_"):
            return "data"
        return "logic"

    def endpoints(self, net, limit=500):
        """Kinds of the timing end points that a net reaches through any logic."""
        kinds, pending, seen = collections.Counter(), [net], set()
        while pending and len(seen) < limit:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, ()):
                kind = self.kind(inst, pin)
                if kind == "logic":
                    pending.append(self.output_net(inst))
                else:
                    kinds[kind] += 1
        return kinds


def family(master):
    match = REPEATER.match(master)
    return match.group(1) if match else master


def step_of(name):
    for prefix, step in STEP_PREFIXES:
        if name.startswith(prefix):
            return step
    return None


def hold_class(kinds):
    if not kinds:
        return "unplaced"
    if set(kinds) == {"scan data"}:
        return "scan-chain hold"
    if "output port" in kinds:
        return "output hold"
    if set(kinds) <= {"data", "scan data", "reset", "scan enable"}:
        return "functional hold"
    return "unplaced"


def classify(netlist, name, stage):
    """Class of one added repeater, from what it drives and where it sits."""
    output = netlist.output_net(name)
    loads = netlist.sinks(output) if output else []
    driver, root_net = netlist.root(name)
    if not loads:
        if driver is None or (driver[0] != "PIN" and TIE.match(netlist.components[driver[0]])):
            return "spare cells"
        return "unplaced"
    kinds = {netlist.kind(inst, pin) for inst, pin in loads}
    step = step_of(name)
    master = netlist.components[name]

    if kinds == {"clock"}:
        return "clock tree"
    if step == "restructure" and INVERTER.match(master):
        return "logic inverters"

    # an inverter that neither drives nor follows a repeater is logic, not half of a pair
    if INVERTER.match(master):
        ahead = netlist.driver.get(netlist.input_net(name))
        behind = [inst for inst, _ in netlist.loads[output] if netlist.repeater(inst)]
        if not behind and not (ahead and netlist.repeater(ahead[0])):
            return "logic inverters"
    if step == "hold" or DELAY.match(master):
        return hold_class(netlist.endpoints(output))

    # a repeater next to a port, or one only for the ports' own nets
    at_port = (driver is not None and driver[0] == "PIN") or any(inst == "PIN" for inst, _ in loads)
    if step == "port" and at_port:
        return "ports"

    tree = len(netlist.sinks(root_net)) if root_net else 0
    if tree > FANOUT_LIMIT:
        return "fanout"
    if step == "rebuffer" and not stage.startswith("5_"):
        return "setup"
    if step in ("design", "rebuffer"):
        return "slew and load"
    if at_port:
        return "ports"
    return "unplaced"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="build folder with the stage DEFs and 1_synth.v")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--list", help="write every added cell with its stage and class to this file")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    synthesized = read_synthesized(os.path.join(args.flow, "1_synth.v"))
    stages = stage_files(args.flow)

    # The stage that first holds each cell of the last one, counted from synthesis. A
    # buffer that hold repair later sized into a delay cell counts for that stage.
    origin = {name: "synthesis" for name in synthesized}
    previous = synthesized
    dropped = collections.Counter()
    for index, (stage, path) in enumerate(stages):
        last = index == len(stages) - 1
        components, ports, nets = read_def(path, connections=last)
        for name in components.keys() - previous.keys():
            origin[name] = stage
        for name in components.keys() & previous.keys():
            if family(components[name]) != family(previous[name]) and origin[name] != "synthesis":
                origin[name] = stage
        for name in previous.keys() - components.keys():
            if origin[name] != "synthesis" and REPEATER.match(previous[name]):
                dropped[origin[name]] += 1
            del origin[name]
        previous = components
    last_stage = stages[-1][0]
    unknown = sorted({m for m in components.values() if m not in masters})
    if unknown:
        raise Failure(f"masters without LEF: {', '.join(unknown[:5])}")
    netlist = Netlist(components, ports, nets, masters)

    table = collections.defaultdict(lambda: [0, 0.0])
    listing = []
    roots = collections.Counter()
    for name, master in sorted(components.items()):
        if not REPEATER.match(master) or origin[name] == "synthesis":
            continue
        stage = origin[name]
        label = classify(netlist, name, stage)
        entry = table[(label, master)]
        entry[0] += 1
        entry[1] += masters[master]["area"]
        listing.append((stage, label, master, name))
        if label == "fanout":
            driver, _ = netlist.root(name)
            roots["/".join(driver) if driver else "none"] += 1

    # the synthesized netlist's own repeaters, and what the last stage keeps of them
    own = collections.Counter(m for m in synthesized.values() if REPEATER.match(m))
    kept = collections.Counter(m for n, m in components.items() if REPEATER.match(m) and origin[n] == "synthesis")
    final = collections.Counter(m for m in components.values() if REPEATER.match(m))

    print(f"buffers, inverters and delay cells of {args.flow} ({last_stage}) that synthesis did not insert")
    print(f"{'class':18} {'cell':22} {'count':>7} {'area um2':>10}")
    totals = collections.defaultdict(lambda: [0, 0.0])
    for label in CLASSES:
        for (entry_label, master), (count, area) in sorted(table.items()):
            if entry_label != label:
                continue
            print(f"{label:18} {master:22} {count:7d} {area:10.1f}")
            totals[label][0] += count
            totals[label][1] += area
    print()
    print(f"{'class':18} {'count':>7} {'area um2':>10}")
    for label in CLASSES:
        count, area = totals[label]
        print(f"{label:18} {count:7d} {area:10.1f}")
    print(f"{'total':18} {sum(c for c, _ in totals.values()):7d} {sum(a for _, a in totals.values()):10.1f}")
    print()

    by_stage = collections.Counter((stage, label) for stage, label, _, _ in listing)
    print("added cells by stage and class")
    for stage, _ in stages:
        row = ", ".join(f"{label} {by_stage[(stage, label)]}" for label in CLASSES if by_stage[(stage, label)])
        if row or dropped[stage]:
            print(f"  {stage}: {row or 'none kept'}" + (f"; {dropped[stage]} later removed" if dropped[stage] else ""))
    print()
    print("largest fanout trees by the pin that they spread")
    for root, count in roots.most_common(5):
        print(f"  {root:40} {count:7d}")
    print()
    print(f"{'cell':22} {'synthesized':>11} {'kept':>7} {'added':>7} {last_stage:>7}")
    for master in sorted(own.keys() | final.keys()):
        added = sum(count for (_, entry), (count, _) in table.items() if entry == master)
        print(f"{master:22} {own[master]:11d} {kept[master]:7d} {added:7d} {final[master]:7d}")
    print(f"{'total':22} {sum(own.values()):11d} {sum(kept.values()):7d} {len(listing):7d} {sum(final.values()):7d}")

    if args.list:
        with open(args.list, "w") as stream:
            for row in listing:
                stream.write(" ".join(row) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"buffer classes could not be counted: {error}")
        sys.exit(2)
