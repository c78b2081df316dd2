#!/usr/bin/env python3
"""Least setup or hold slack that metal fill can leave, from two runs of
scripts/fill_timing.tcl: one on the parasitics as extracted, one on the same
parasitics with fill's capacitance added to every net (scripts/fill_spef.py).

Fill only adds capacitance, so it only delays. Where fill lands is not known, so at
each end point the bound takes the worst of both: for setup, the data arrival with fill
(launch clock and data path slowed) against the required time without it (capture clock
not slowed); for hold, the data arrival without fill against the required time with it
(capture clock slowed, launch and data not). The capture and launch clocks share the
tree's trunk, so this counts the trunk's slowing against the path once with no credit,
which can only make the bound larger.

    python3 scripts/fill_bound.py --check max --plain plain.tsv --filled filled.tsv

It fails (exit 1) on tables that do not list the same end points, or on a line it cannot
read.
"""
import argparse
import sys


class Failure(Exception):
    pass


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            pin = fields[0]
            required, arrival, slack = (float(value) for value in fields[1:])
            # an end point listed twice (two path groups) keeps its worst
            if pin not in table or slack < table[pin][2]:
                table[pin] = (required, arrival, slack)
    if not table:
        raise Failure(f"{path}: no end point")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--check", choices=("max", "min"), required=True)
    parser.add_argument("--plain", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    try:
        plain = read(args.plain)
        filled = read(args.filled)
        if set(plain) != set(filled):
            only = sorted(set(plain) ^ set(filled))
            raise Failure(f"{len(only)} end points are in one table only, such as {only[:3]}")
    except (Failure, OSError, ValueError) as error:
        print(f"fill_bound: FAIL: {error}", file=sys.stderr)
        return 1
    rows = []
    for pin, (required0, arrival0, slack0) in plain.items():
        required1, arrival1, slack1 = filled[pin]
        if args.check == "max":
            bound = required0 - arrival1
        else:
            bound = arrival0 - required1
        rows.append((bound, slack0, slack1, pin))
    rows.sort()
    least_plain = min(row[1] for row in rows)
    least_filled = min(row[2] for row in rows)
    cost = max(row[1] - row[0] for row in rows)
    kind = "setup" if args.check == "max" else "hold"
    print(f"{kind}: {len(rows)} end points; least slack {least_plain:+.4f} ns as extracted, "
          f"{least_filled:+.4f} ns with fill on every net, {rows[0][0]:+.4f} ns bound "
          f"(fill where it hurts most); largest cost at one end point {cost:.4f} ns")
    for bound, slack0, slack1, pin in rows[:args.worst]:
        print(f"  {bound:+.4f} ns bound, {slack0:+.4f} as extracted, {slack1:+.4f} with fill  {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
