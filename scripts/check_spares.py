#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

REACH_UM = 120.0

# The specification asks for about 2% of the standard-cell area. A quarter either
# side is accepted. Below that band clusters are missing, and above it the cover
# has more clusters than the staggered grid needs.
SHARE_BAND_PCT = (1.5, 2.5)

SPARE_TYPES = {
    "inverter": "sg13g2_inv_*",
    "buffer": "sg13g2_buf_*",
    "nand2": "sg13g2_nand2_*",
    "nor2": "sg13g2_nor2_*",
    "and2": "sg13g2_and2_*",
    "or2": "sg13g2_or2_*",
    "nand2b": "sg13g2_nand2b_*",
    "a21oi": "sg13g2_a21oi_*",
    "o21ai": "sg13g2_o21ai_*",
    "xor2": "sg13g2_xor2_*",
    "mux2": "sg13g2_mux2_*",
    "a21o": "sg13g2_a21o_*",
    "tie low": "sg13g2_tielo",
    "tie high": "sg13g2_tiehi",
    "scan flip-flop": "sg13g2_sdfrbp*",
}
SPARE_NAME = re.compile(r"spare_\d+_\w+$")
NOT_LOGIC = ("sg13g2_fill_*", "sg13g2_decap_*")

# cells a clock or a chain passes through: pattern, input, output
CHAIN_CELLS = (("sg13g2_buf_*", "A", "X"), ("sg13g2_inv_*", "A", "Y"), ("sg13g2_dlygate4sd?_1", "A", "X"))
TREE_CELLS = CHAIN_CELLS + (("sg13g2_slgcp_*", "CLK", "GCLK"), ("sg13g2_lgcp_*", "CLK", "GCLK"))
CLOCK_MUX = ("sg13g2_mux2_*", {"A0": "clk", "A1": "scan_clk"})
SCAN_DATA, SCAN_OUTPUT, CLOCK_PIN = "SCD", "Q", "CLK"


class Failure(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "size": None, "outputs": set()})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in macros:
                    macro = None
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            raise Failure(f"unplaced component: {statement[:80]}")
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
    nets = {}
    for statement in section(text, "NETS"):
        # the connections come before the first '+', wiring after it
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        words = head.split(None, 2)
        nets[unescape(words[1])] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    components, nets = read_def(args.def_file)
    unknown = sorted({c[0] for c in components.values() if c[0] not in macros})
    if unknown:
        raise Failure(f"masters without LEF: {unknown[:5]}")
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def centre(name):
        master, x, y, orient = components[name]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def area(name):
        width, height = macros[components[name][0]]["size"]
        return width * height

    # standard cells by role
    cells = [n for n, c in components.items() if macros[c[0]]["class"].startswith("CORE")
             and macros[c[0]]["class"] not in ("CORE SPACER", "CORE WELLTAP")
             and not any(fnmatch.fnmatchcase(c[0], p) for p in NOT_LOGIC)]
    spares = [n for n in cells if SPARE_NAME.match(n)]
    spare_set = set(spares)
    logic = [n for n in cells if n not in spare_set]
    if not logic or not spares:
        raise Failure(f"{len(logic)} logic cells and {len(spares)} spare cells in the layout")

    # coverage of each type
    by_type = {kind: [n for n in spares if fnmatch.fnmatchcase(components[n][0], pattern)]
               for kind, pattern in SPARE_TYPES.items()}
    logic_centres = [(n, *centre(n)) for n in logic]
    for kind, members in by_type.items():
        if not members:
            report(f"coverage {kind}", False, "no spare of this type in the layout")
            continue
        buckets = {}
        for name in members:
            x, y = centre(name)
            buckets.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append((x, y))
        worst, worst_cell, outside = 0.0, None, 0
        for name, x, y in logic_centres:
            column, row = int(x // REACH_UM), int(y // REACH_UM)
            nearest = math.inf
            for i in (column - 1, column, column + 1):
                for j in (row - 1, row, row + 1):
                    for sx, sy in buckets.get((i, j), ()):
                        nearest = min(nearest, math.hypot(sx - x, sy - y))
            if nearest > REACH_UM:
                outside += 1
            if nearest > worst:
                worst, worst_cell = nearest, name
        farthest = f"more than {REACH_UM:.0f} um" if math.isinf(worst) else f"{worst:.1f} um"
        report(f"coverage {kind}", outside == 0,
               f"{len(members)} spares, farthest cell {farthest} away ({worst_cell})"
               + (f", {outside} cells beyond {REACH_UM:.0f} um" if outside else ""))

    # share of the standard-cell area
    cell_area = sum(area(n) for n in cells)
    spare_area = sum(area(n) for n in spares)
    share = 100 * spare_area / cell_area
    low, high = SHARE_BAND_PCT
    report("spare area", low <= share <= high,
           f"{share:.2f}% ({spare_area:.0f} of {cell_area:.0f} um2 of standard cells, {len(spares)} cells, "
           f"band {low:.1f} to {high:.1f}%)")

    # connectivity
    terms = {}
    for net, members in nets.items():
        for member in members:
            terms[member] = net

    def driver(net):
        for inst, pin in nets.get(net, ()):
            if inst == "PIN":
                return ("PIN", pin)
            if inst in components and pin in macros[components[inst][0]]["outputs"]:
                return (inst, pin)
        return None

    def passing(inst, table):
        for pattern, entry, exit in table:
            if fnmatch.fnmatchcase(components[inst][0], pattern):
                return entry, exit
        return None

    def port_behind(net):
        """The port a net is driven from, through buffers only."""
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            through = passing(source[0], CHAIN_CELLS)
            if through is None:
                return None
            net = terms.get((source[0], through[0]))
        return None

    def is_clock_mux(inst):
        pattern, inputs = CLOCK_MUX
        if not fnmatch.fnmatchcase(components[inst][0], pattern):
            return False
        return all(port_behind(terms.get((inst, pin))) == port for pin, port in inputs.items())

    def clock_fault(flop):
        net = terms.get((flop, CLOCK_PIN))
        for depth in range(64):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return "clock pin not driven from the tree"
            if is_clock_mux(source[0]):
                return "clocked by the root" if depth == 0 else None
            through = passing(source[0], TREE_CELLS)
            if through is None:
                return f"clocked through {components[source[0]][0]} ({source[0]})"
            net = terms.get((source[0], through[0]))
        return "clock path does not end at the clock mux"

    # chains, from every scan input through scan flops, buffers and inverters
    chained = set()
    for port in sorted(pin for inst, pin in terms if inst == "PIN" and pin.startswith("scan_in[")):
        pending, seen = [terms[("PIN", port)]], set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, ()):
                if inst == "PIN":
                    continue
                if pin == SCAN_DATA and inst not in chained and inst in components:
                    chained.add(inst)
                    following = terms.get((inst, SCAN_OUTPUT))
                    if following:
                        pending.append(following)
                through = passing(inst, CHAIN_CELLS) if inst in components else None
                if through and pin == through[0] and (inst, through[1]) in terms:
                    pending.append(terms[(inst, through[1])])

    spare_flops = by_type["scan flip-flop"]
    clock_faults = [(n, clock_fault(n)) for n in spare_flops]
    clock_faults = [(n, fault) for n, fault in clock_faults if fault]
    report("spare flip-flop clocks", spare_flops and not clock_faults,
           f"{len(spare_flops)} flops" + (f", {len(clock_faults)} not on a leaf of the tree, such as "
                                          f"{clock_faults[0][0]}: {clock_faults[0][1]}" if clock_faults
                                          else ", each on a leaf of the tree"))
    unchained = [n for n in spare_flops if n not in chained]
    report("spare flip-flop chains", spare_flops and not unchained,
           f"{len(spare_flops) - len(unchained)} of {len(spare_flops)} in the chains "
           f"({len(chained)} registers reached from the scan inputs)"
           + (f", missing {', '.join(unchained[:3])}" if unchained else ""))

    print(f"check_spares {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, KeyError, ValueError, AttributeError, TypeError, OSError) as error:
        print(f"check_spares could not run: {type(error).__name__}: {error}")
        print("check_spares FAIL")
        sys.exit(2)
