#!/usr/bin/env python3
import os
import re
import shutil
import sys


def without_port(text, port):
    """The netlist with an output port turned into a plain wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + port + r"\s*;",
                          lambda m: "wire" + (m.group(1) or "") + " " + port + ";", text)
    if count != 1:
        sys.exit(f"eqcheck_job: no single declaration of output {port}")
    return text


def main():
    # eqcheck refuses inputs in its working folder and paths through links,
    # so the inputs are copied one folder below the real job folder
    job = os.path.realpath(sys.argv[1])
    inputs = os.path.join(job, "in")
    shutil.rmtree(job, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.environ["EQUIV_REFERENCE"]
    netlist = os.environ["EQUIV_NETLIST"]
    stages = os.environ["EQUIV_STAGES"]
    libraries = os.environ["LIBERTY"].split()
    top = os.environ["TOP"]

    shutil.copy(reference, os.path.join(inputs, "ref.v"))
    shutil.copy(reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    with open(netlist) as source:
        placed = without_port(source.read(), "scan_out")
    with open(os.path.join(inputs, "placed.v"), "w") as target:
        target.write(placed)
    shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/placed.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        "hints: ['in/stages']",
    ]
    # A revision that moved load enables into clock gates is compared with each gate
    # read as the enable of its flip-flops. Register by register (paired), the gates
    # would otherwise be latches without a partner and leave the proof undecided.
    if os.environ.get("EQUIV_GATES_AS_ENABLES"):
        lines.append("clock_gates: as_enables")
    if os.environ.get("EQUIV_REGISTERS"):
        lines.append("registers: " + os.environ["EQUIV_REGISTERS"])
    lines += [
        "budget_wall_s: 1800",
        "threads: " + os.environ.get("THREADS", "4"),
        "report_json: 'report.json'",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
