#!/usr/bin/env python3
import argparse
import re
import sys

# A model may be pessimistic up to PESSIMISM_NS against its routed block and optimistic
# up to ROUNDING_NS. The layout tool's models count the late clock latency about 1.5%
# above the block's, which makes input hold and late clock-to-output 17 to 43 ps
# pessimistic; a model of the wrong corner is off by hundreds of ps.
PESSIMISM_NS = 0.050
ROUNDING_NS = 0.005

# a written mode must time the block as its source does, to the report's last digit
MODE_ROUNDING_NS = 0.0005

SIDES = {"max": "setup", "min": "hold"}


class Failure(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 4 or words[2] not in SIDES:
                raise Failure(f"{path}:{number}: unreadable line: {line.rstrip()}")
            port, clock, side, slack = words
            try:
                slacks[(port, clock, side)] = float(slack)
            except ValueError:
                raise Failure(f"{path}:{number}: slack is no number: {slack}")
    if not slacks:
        raise Failure(f"{path}: no port slacks")
    return slacks


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(corner, block, model):
    """{(port group, clock, check): ports, worst block and model slack, largest difference and its port}"""
    missing = sorted(set(block) ^ set(model))
    if missing:
        shown = ", ".join(f"{port} {clock} {SIDES[side]} ({'model' if key in model else 'block'} only)"
                          for key in missing[:8] for port, clock, side in [key])
        raise Failure(f"{corner}: {len(missing)} port checks on one side only: {shown}")
    rows = {}
    for key in sorted(block):
        port, clock, side = key
        row = rows.setdefault((port_group(port), clock, SIDES[side]), {"ports": 0, "block": None, "model": None,
                                                                      "difference": 0.0, "worst_port": port})
        row["ports"] += 1
        row["block"] = block[key] if row["block"] is None else min(row["block"], block[key])
        row["model"] = model[key] if row["model"] is None else min(row["model"], model[key])
        difference = model[key] - block[key]
        if abs(difference) > abs(row["difference"]):
            row["difference"] = difference
            row["worst_port"] = port
    return rows


def read_mode(path):
    """{corner: (setup wns, setup tns, hold wns, hold tns)}"""
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) != 7 or words[1] != "setup" or words[4] != "hold":
                raise Failure(f"{path}:{number}: unreadable line: {line.rstrip()}")
            try:
                figures[words[0]] = tuple(float(words[at]) for at in (2, 3, 5, 6))
            except ValueError:
                raise Failure(f"{path}:{number}: slack is no number: {line.rstrip()}")
    if not figures:
        raise Failure(f"{path}: no corners")
    return figures


def compare_mode(mode, source_path, written_path):
    source, written = read_mode(source_path), read_mode(written_path)
    if set(source) != set(written):
        raise Failure(f"{mode}: corners {sorted(source)} in the source, {sorted(written)} in the written mode")
    failed = False
    print(f"{mode}: worst and total negative slack, ns, source and written constraints")
    for corner in sorted(source):
        mark = ""
        if any(abs(a - b) > MODE_ROUNDING_NS for a, b in zip(source[corner], written[corner])):
            mark = "  differs"
            failed = True
        print(f"  {corner:<6} setup {source[corner][0]:8.4f} {written[corner][0]:8.4f}  "
              f"hold {source[corner][2]:8.4f} {written[corner][2]:8.4f}  "
              f"tns {source[corner][1]:.4f} {source[corner][3]:.4f}{mark}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="timing models against the routed block, port by port")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"),
                        help="corner name, port slacks of the block and of the model")
    parser.add_argument("--mode", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "WRITTEN"),
                        help="mode name, slacks with the project's constraints and with the written ones")
    args = parser.parse_args()

    failed = False
    try:
        for corner, block_path, model_path in args.corner:
            rows = compare(corner, read_slacks(block_path), read_slacks(model_path))
            print(f"{corner}: slack at zero port delay, ns (block, model, largest difference)")
            largest = 0.0
            for (group, clock, check), row in sorted(rows.items()):
                mark = ""
                if not -PESSIMISM_NS <= row["difference"] <= ROUNDING_NS:
                    mark = f"  out of bounds at {row['worst_port']}"
                    failed = True
                largest = max(largest, abs(row["difference"]))
                print(f"  {group:<12} {clock:<14} {check:<5} {row['ports']:>4}  "
                      f"{row['block']:9.4f} {row['model']:9.4f} {row['difference']:+8.4f}{mark}")
            print(f"{corner}: {sum(row['ports'] for row in rows.values())} port checks, "
                  f"largest difference {largest:.4f} ns")
        for mode, source_path, written_path in args.mode:
            if compare_mode(mode, source_path, written_path):
                failed = True
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if failed:
        print(f"FAIL a model is more than {ROUNDING_NS:.3f} ns optimistic or {PESSIMISM_NS:.3f} ns "
              "pessimistic against its block, or a written mode times the block otherwise than its source")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
