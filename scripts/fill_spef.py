#!/usr/bin/env python3
"""A copy of a SPEF with the capacitance that metal fill could add to each signal net.

Each net's routed length on each layer comes from the routed DEF; the added capacitance
per um of each layer from scripts/fill_capacitance.py's table, at one fill distance
(its 'all' column: fill on both sides and on the layers below and above, or with
--model kept its 'kept' column: fill on the layers below and above also kept that far
from the wire in plan view), or at the
layer's least fill distance where that is farther (3 um on TopMetal1, TM1Fil.c).
With --model scale every net instead gains a share of its own capacitance (--distance
then gives the percent), the measure of how much evenly spread capacitance the timing
margins absorb. The net's
added capacitance, length times that figure summed over its layers, is spread over the
net's capacitances to ground in proportion to them, and its total is raised to match.
Coupling capacitances are kept. Supply nets have no D_NET and are not touched. The
table is for the typical stack: at a corner whose SPEF unit scales capacitance up (the
slow corner's 1.12) the added capacitance is scaled with it; at one that scales it down
(the fast corner's 0.88) it is not.

    python3 scripts/fill_spef.py --def final.def --spef slow.spef --table fill_cap.csv \
        --distance 0.42 --out slow_fill.spef

It fails (exit 1) where a routed net has no D_NET in the SPEF or the reverse, where a
layer of the DEF has no row in the table, and on a line of either file that it cannot
read.
"""
import argparse
import csv
import re
import sys

# the least distance from drawn metal that the kit's rules give fill on each layer
# (MnFil.c; TM1Fil.c for TopMetal1)
RULE_DISTANCE = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
                 "TopMetal1": 3.0}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def def_lengths(path):
    """Routed length in um on each layer of each signal net."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                raise Failure(f"{path}: cannot read net statement {text[:80]!r}")
            net = plain(match.group(1))
            per_layer = lengths.setdefault(net, {})
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", text)[1:]:
                part = part.split("+ USE")[0].split("+ SOURCE")[0]
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = POINT.findall(part)
                x0 = y0 = None
                for x, y in points:
                    x = x0 if x == "*" else int(x)
                    y = y0 if y == "*" else int(y)
                    if x is None or y is None:
                        raise Failure(f"{path}: {net}: a point refers to no earlier point")
                    if x0 is not None:
                        per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - x0) + abs(y - y0)) / units
                    x0, y0 = x, y
    if units is None or not in_nets:
        raise Failure(f"{path}: no UNITS or no NETS section")
    return lengths


def read_table(paths, distance, column):
    """Added fF/um of each layer with fill at the distance, or at the layer's rule where
    that is farther."""
    rows = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                rows[(row["layer"], round(float(row["distance_um"]), 3))] = float(row[column + "_ff_um"])
    added = {}
    for layer, least in RULE_DISTANCE.items():
        key = (layer, round(max(distance, least), 3))
        if key not in rows:
            raise Failure(f"{' '.join(paths)}: no row for {layer} at {key[1]} um")
        added[layer] = rows[key]
    return added


def scale(spef, out, lengths, added, percent=None):
    unit_pf = None
    names = {}
    seen = set()
    nets = 0
    total_added_ff = 0.0
    total_ff = 0.0
    with open(spef) as src:
        lines = src.readlines()
    result = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)", line)
        if match:
            unit_pf = float(match.group(1)) * (1.0 if match.group(2) == "PF" else 1e-3)
        match = re.match(r"\*(\d+)\s+(\S+)\s*$", line)
        if match and not line.startswith("*D_NET"):
            names["*" + match.group(1)] = plain(match.group(2))
        match = re.match(r"\*D_NET\s+(\S+)\s+([\d.eE+-]+)", line)
        if not match:
            result.append(line)
            index += 1
            continue
        if unit_pf is None:
            raise Failure(f"{spef}: a D_NET before *C_UNIT")
        name = names.get(match.group(1), plain(match.group(1)))
        end = index
        while not lines[end].startswith("*END"):
            end += 1
            if end >= len(lines):
                raise Failure(f"{spef}: {name} has no *END")
        body = lines[index:end + 1]
        total = float(match.group(2))
        if name not in lengths:
            raise Failure(f"{spef}: {name} is not a net of the DEF")
        seen.add(name)
        if percent is not None:
            add = total * percent / 100.0
        else:
            add_ff = 0.0
            for layer, length in lengths[name].items():
                if layer not in added:
                    raise Failure(f"no added capacitance for {layer} (net {name})")
                add_ff += length * added[layer]
            # the table is the typical stack; a corner whose SPEF unit scales capacitance up
            # (the slow corner's) scales fill's the same, and none is scaled down
            add = add_ff / (min(unit_pf, 1.0) * 1000.0)
        # ground capacitances: '*CAP' lines with one node
        in_cap = False
        grounds = []
        for offset, text in enumerate(body):
            if text.startswith("*CAP"):
                in_cap = True
                continue
            if text.startswith("*RES") or text.startswith("*END"):
                in_cap = False
            if in_cap and text.strip():
                fields = text.split()
                if len(fields) == 3:
                    grounds.append((offset, fields, float(fields[2])))
                elif len(fields) != 4:
                    raise Failure(f"{spef}: {name}: cannot read {text.strip()!r}")
        ground_sum = sum(value for _, _, value in grounds)
        if add > 0 and grounds:
            for offset, fields, value in grounds:
                share = value / ground_sum if ground_sum > 0 else 1.0 / len(grounds)
                body[offset] = f"{fields[0]} {fields[1]} {value + add * share:.6g}\n"
        elif add > 0:
            raise Failure(f"{spef}: {name} is routed but has no capacitance to ground")
        body[0] = f"*D_NET {match.group(1)} {total + add:.6g}\n"
        result.extend(body)
        nets += 1
        total_added_ff += add * unit_pf * 1000.0
        total_ff += total * unit_pf * 1000.0
        index = end + 1
    routed = {name for name, layers in lengths.items() if sum(layers.values()) > 0}
    missing = routed - seen
    if missing:
        raise Failure(f"{len(missing)} routed nets of the DEF have no D_NET, such as {sorted(missing)[:3]}")
    with open(out, "w") as dst:
        dst.writelines(result)
    return nets, total_ff, total_added_ff


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--table", nargs="+")
    parser.add_argument("--distance", type=float, required=True)
    parser.add_argument("--model", choices=("all", "kept", "scale"), default="all",
                        help="all: fill on the layers below and above may lie over the wire; "
                        "kept: it keeps the same distance from the wire in plan view; "
                        "scale: every net gains --distance percent of its own capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lengths = def_lengths(args.def_path)
        if args.model != "scale" and not args.table:
            raise Failure("--table is needed unless --model scale")
        if args.model == "scale":
            added, percent = None, args.distance
        else:
            added, percent = read_table(args.table, args.distance, args.model), None
        nets, total_ff, added_ff = scale(args.spef, args.out, lengths, added, percent)
    except (Failure, OSError, ValueError) as error:
        print(f"fill_spef: FAIL: {error}", file=sys.stderr)
        return 1
    wire_um = sum(sum(layers.values()) for layers in lengths.values())
    print(f"{nets} nets, {wire_um / 1e6:.3f} m of signal wire, {total_ff / 1000:.1f} pF in the SPEF, "
          f"{added_ff / 1000:.1f} pF added at {args.distance} {'%' if args.model == 'scale' else 'um'} ({100 * added_ff / total_ff:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
