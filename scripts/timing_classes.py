#!/usr/bin/env python3
"""Sort late end points into path classes by what their worst path crosses.

Reads the table of scripts/timing_paths.tcl and prints, for each class, the
count of end points below zero slack, the worst slack, the total negative
slack, the deepest logic and the wire share of the worst path, then every
class's count below the table's own bound.
"""
import argparse
import csv
import os
import re
import sys


def unit(name):
    """The top-level unit of an instance or port name."""
    if "/" not in name and "." not in name:
        return "port"
    head = name.split(".")[0].split("/")[0]
    return re.sub(r"\[\d+\]$", "", head)


# The classes are tried in order and the first that matches takes the end point.
CLASSES = [
    ("table read", lambda s, e: "u_table.u_sram" in s and s.endswith(tuple(f"A_DOUT[{i}]" for i in range(32)))),
    ("queue macro read", lambda s, e: "u_queue.g_macro" in s and "u_sram" in s),
    ("macro input", lambda s, e: "u_sram.u_macro/" in e),
    ("input port", lambda s, e: unit(s) == "port"),
    ("output port", lambda s, e: unit(e) == "port"),
    ("clock gate enable", lambda s, e: re.search(r"_gate\b|_gate\.", e) is not None and e.endswith("/GATE")),
    ("banyan stage", lambda s, e: unit(s) == "u_banyan" and unit(e) == "u_banyan"),
    ("queue to banyan", lambda s, e: unit(s) == "u_queue" and unit(e) == "u_banyan"),
    ("adder intervals", lambda s, e: unit(s) == "u_running_adder" and unit(e) in ("u_banyan", "g_translator", "g_table")),
    ("queue read control", lambda s, e: unit(s) in ("u_queue", "u_running_adder") and "read_active" in e),
    ("unit to unit", lambda s, e: unit(s) != unit(e)),
    ("within a unit", lambda s, e: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--draw", help="file for the worst path of each class, with the cells it passes")
    args = parser.parse_args()

    with open(args.paths) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {args.paths} has no end points")
    expected = {"end", "start", "slack", "depth", "cell_ns", "wire_ns", "launch_ns", "distance_um", "length_um",
                "launch_clock_ns", "capture_clock_ns", "end_ns"}
    if set(rows[0]) != expected:
        sys.exit(f"FAIL {args.paths} has the columns {sorted(rows[0])}")

    classes = {}
    for row in rows:
        end = re.sub(r"/(D|SCD|SCE|GATE|RESET_B|A_\w+)$", lambda m: "/" + m.group(1), row["end"])
        name = classify(row["start"], end)
        slack = float(row["slack"])
        entry = classes.setdefault(name, {"all": 0, "failing": 0, "worst": None, "tns": 0.0, "depth": 0})
        entry["all"] += 1
        entry["depth"] = max(entry["depth"], int(row["depth"]))
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < float(entry["worst"]["slack"]):
            entry["worst"] = row

    print(f"period {args.period:.2f} ns, {len(rows)} end points in the table")
    header = f"{'class':20} {'ends':>5} {'failing':>7} {'worst ns':>9} {'tns ns':>8} {'depth':>5} " \
             f"{'wire share':>10} {'length um':>9}  worst end point"
    print(header)
    for name, _ in CLASSES:
        if name not in classes:
            continue
        entry = classes[name]
        worst = entry["worst"]
        cell = float(worst["cell_ns"])
        wire = float(worst["wire_ns"])
        share = wire / (cell + wire) if cell + wire > 0 else 0.0
        print(f"{name:20} {entry['all']:5d} {entry['failing']:7d} {float(worst['slack']):9.3f} "
              f"{entry['tns']:8.3f} {entry['depth']:5d} {share:10.2f} {float(worst['length_um']):9.1f}  "
              f"{worst['end']} from {worst['start']}")

    print()
    print(f"budget of each class's worst path at {args.period:.2f} ns, in ns")
    print(f"{'class':20} {'to output':>9} {'logic':>6} {'wire':>6} {'derate':>6} {'check':>6} {'clock':>6} {'slack':>6}")
    for name, _ in CLASSES:
        if name not in classes:
            continue
        parts = budget(classes[name]["worst"], args.period)
        print(f"{name:20} " + " ".join(f"{value:{width}.3f}" for value, width in zip(parts, (9, 6, 6, 6, 6, 6, 6))))

    if args.draw:
        traces = {}
        with open(os.path.splitext(args.paths)[0] + "_cells.tsv") as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                traces[words[0]] = words[1:]
        with open(args.draw, "w") as handle:
            for name, _ in CLASSES:
                if name not in classes:
                    continue
                worst = classes[name]["worst"]
                if worst["end"] not in traces:
                    sys.exit(f"FAIL no cells traced for {worst['end']}")
                handle.write("\t".join([name, worst["slack"], worst["end"]] + traces[worst["end"]]) + "\n")


def budget(row, period):
    """The cycle of a path, spent: clock to output, logic and wire (each with its 5%
    derate), the derate's own share of those, the check (setup and uncertainty less the
    common clock path's credit), the clock arrival difference as the path sees it (early
    capture less late launch) and the slack."""
    launch = float(row["launch_clock_ns"])
    capture = float(row["capture_clock_ns"])
    slack = float(row["slack"])
    end = float(row["end_ns"])
    to_output = float(row["launch_ns"]) - launch
    logic = float(row["cell_ns"])
    wire = float(row["wire_ns"])
    derate = (to_output + logic + wire) * 0.05 / 1.05
    check = capture + period - (slack + end)
    return to_output, logic, wire, derate, check, capture - launch, slack


if __name__ == "__main__":
    main()
