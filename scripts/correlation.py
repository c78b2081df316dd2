#!/usr/bin/env python3
"""Slack of a sign-off run's worst end points against other readings of the layout.

'ends' lists the worst end points of the run's setup or hold checks at one corner,
'table' compares the tables of scripts/correlation.tcl with the run's own slack.
"""
import argparse
import csv
import statistics
import sys
from pathlib import Path


def signoff_slacks(run, mode, corner, check):
    """Slack of every end point of one check, mode and corner of a sign-off run."""
    folders = sorted((Path(run) / "timing" / mode).glob(corner + "*"))
    if len(folders) != 1:
        sys.exit(f"no single corner {corner} in {Path(run) / 'timing' / mode}")
    facts = folders[0] / "sta.tsv"
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    with open(facts) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", side] and fields[2] in (check, "output " + check):
                slacks[fields[5]] = (float(fields[4]), fields[6])
    if not slacks:
        sys.exit(f"no {check} slack in {facts}")
    return slacks, folders[0].name


def worst(slacks, count):
    return sorted(slacks, key=lambda end: slacks[end][0])[:count]


def read_reading(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"no end point in {path}")
    table = {}
    for row in rows:
        nets = dict(item.rsplit("=", 1) for item in row["nets"].split())
        table[row["end"]] = (float(row["slack"]), row["start"], {net: float(value) for net, value in nets.items()})
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["ends", "table"])
    parser.add_argument("run", help="folder of a sign-off run with timing")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow", help="corner, or the start of its name")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--reading", action="append", default=[], metavar="NAME=TSV",
                        help="a table of scripts/correlation.tcl, in the order of the columns")
    parser.add_argument("--reference", help="reading whose wire capacitance the others are compared with")
    args = parser.parse_args()

    slacks, corner = signoff_slacks(args.run, args.mode, args.corner, args.check)
    ends = worst(slacks, args.count)
    if args.command == "ends":
        print("\n".join(ends))
        return

    readings = {}
    for item in args.reading:
        name, path = item.split("=", 1)
        readings[name] = read_reading(path)
        missing = [end for end in ends if end not in readings[name]]
        if missing:
            sys.exit(f"{path} lacks {len(missing)} of the {len(ends)} end points, such as {missing[0]}")

    # each reading against sign-off's slack; a positive difference reads better than sign-off
    print(f"{len(ends)} worst {args.check} end points of {args.run} ({args.mode}, {corner}), "
          f"sign-off slack {slacks[ends[0]][0]:.3f} to {slacks[ends[-1]][0]:.3f} ns")
    print(f"{'reading':16s} {'mean':>8s} {'mean abs':>8s} {'most over':>9s} {'most under':>10s} {'worst end':>9s}")
    for name, table in readings.items():
        differences = [table[end][0] - slacks[end][0] for end in ends]
        print(f"{name:16s} {statistics.mean(differences):+8.3f} {statistics.mean(map(abs, differences)):8.3f} "
              f"{max(differences):+9.3f} {min(differences):+10.3f} {table[ends[0]][0]:+9.3f}")
    print(f"{'sign-off':16s} {'':8s} {'':8s} {'':9s} {'':10s} {slacks[ends[0]][0]:+9.3f}")

    # the worst path's nets, wire capacitance in fF
    end = ends[0]
    print(f"\nworst end point {end}, from {slacks[end][1]}")
    names = list(readings)
    reference = readings.get(args.reference)
    columns = [f"{name:>10s}" for name in names]
    if reference:
        columns += [f"{name + ' %':>10s}" for name in names if name != args.reference]
    print(f"{'net':32s} " + " ".join(columns))
    for net in readings[names[0]][end][2]:
        values = [readings[name][end][2].get(net) for name in names]
        cells = [f"{value:10.2f}" if value is not None else f"{'-':>10s}" for value in values]
        if reference:
            base = reference[end][2].get(net)
            for name, value in zip(names, values):
                if name == args.reference:
                    continue
                ratio = value / base - 1 if base and value is not None else None
                cells.append(f"{ratio * 100:+9.1f}%" if ratio is not None else f"{'-':>10s}")
        print(f"{net:32s} " + " ".join(cells))


if __name__ == "__main__":
    main()
