#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the original at the pins.

The original and the mutant are elaborated and flattened, cut as miter.py
describes, and joined in one miter whose output rises when a pin differs or
when the two sides use a macro differently. Both sides start in reset: the
reset synchroniser and every register with an asynchronous reset start at
zero, and every other register and macro output starts at a free value that
the two sides share. Every input is free in every cycle, except that the
first cycle asserts the reset, that test_mode, a static pin, keeps the value
of the first cycle, and that scan_en is held at 0. The RTL has no scan
chains, so with scan_en at 1 every clock gate would open and every gated
register load at every edge, which no netlist does: there the flip-flops
shift their chains instead, and the scan shift simulation checks that.

The miter is reduced by signal correspondence and then given to property
directed reachability. A proof there holds for every input sequence. If it
stops undecided, bounded model checking from the start state gives the depth
to which no input sequence makes a pin differ. Only a proof or a bound counts
as a result: a counterexample, a time-out before the first bound or a tool
failure ends the script with a non-zero status.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import miter  # noqa: E402
import mutations  # noqa: E402

ELABORATE = """\
read_verilog -sv {cells}
read_slang --top {top} --ignore-assertions {files}
hierarchy -top {top}
proc
flatten
opt_clean
write_json {front}
"""

# after the clock gates have become load enables
MAP = """\
read_json {front}
memory -nomap
memory_map
opt_clean
select -write {resets} t:$adff t:$aldff t:$adffe t:$aldffe t:$dffsr t:$dffsre
async2sync
dffunmap
opt_clean
write_json {json}
"""

JOIN = """\
read_json {gold}
rename {top} gold
read_json {gate}
rename {top} gate
read_verilog -sv {wrapper}
hierarchy -top proof_top
proc
flatten
delete t:$scopeinfo
opt_clean
setundef -zero
opt -fast
dffunmap
techmap
opt_clean
aigmap
opt_clean
setundef -zero -init
check -assert
write_aiger -map {map} {aiger}
"""

# With the default conflict limit, signal correspondence kept 23,448 of the
# 25,146 registers of release 1.0's mutant 109 miter, and pdr then found no
# proof. The bounded check uses the same limit.
PROVE = "read {aiger}; print_stats; &get -n; &scorr -C 1000; &put; print_stats; pdr -T {seconds}; print_status"
CONSTANT = "read {aiger}; &get -n; &scorr -C 1000; &put; print_stats; dsat; print_status"
BOUND = "read {aiger}; print_stats; &get -n; &scorr -C 1000; &put; print_stats; bmc3 -F {depth} -T {seconds}; print_status"


# the first banyan stage zeroes the data of invalid lanes
BANYAN_INPUT = r"u_banyan\.g_stage\[0\]\.g_element\[\d\]\.u_element\.(out_data|out_valid|out_soc|route_held)"

# The mutant reads the original's macro data, so every macro access must
# agree as well as the pins. A mutant whose change is hidden only further on
# gets a frontier of registers: the mutant's registers are compared with the
# original's, while the logic behind them reads the original's. Lemmas are
# proved with the rest and help the solver. {gold:NET} and {gate:NET} name a
# net of either side.
CONFIG_READ = "{gold:u_config.busy} && {gold:u_config.op} == 2'd3"
SLAVES = ("u_ingress.reg_rdata", "u_queue.reg_rdata", "u_running_adder.reg_rdata", "u_config.own_rdata")
ALIGNED = "{gold:u_ingress.slot_aligned}"
CYCLE = "{gold:u_ingress.slot_cycle}"


def reader_lemmas(macro):
    """Lemmas of a bank reader whose capture register the mutant disturbs.

    The even bank of a macro is read in slot cycles 2 mod 4, the odd bank in
    cycles 3 mod 4, and the capture register loads in the cycle after. A
    capture that a reset cancels leaves a stale value, and the lanes of the
    reader then stay invalid until the next read has been captured.
    """
    reader = f"u_queue.g_macro[{macro}].u_reader"
    phase = f"{CYCLE}[1:0]"
    even = f"{{gold:u_queue.read_active}}[{2 * macro}]"
    odd = f"{{gold:u_queue.read_active}}[{2 * macro + 1}]"
    active = f"({even} || {odd})"
    lanes = f"{{gold:{reader}.lane_valid}}"
    early = f"{CYCLE} >= 5'd17 && {CYCLE} <= 5'd20"
    data = f"gold_queue{macro}_dout"
    return [
        f"{{gold:u_queue.g_macro[{macro}].read}} == ({ALIGNED}"
        f" && ({phase} == 2'd2 && {even} || {phase} == 2'd3 && {odd}))",
        f"{{gold:{reader}.capture_enable}} == ({ALIGNED}"
        f" && ({phase} == 2'd3 && {even} || {phase} == 2'd0 && {odd}))",
        f"{{gold:{reader}.capture}} == {data} || {{gold:{reader}.capture_enable}}"
        f" || {lanes} == 2'd0 && (!{active} || {early})",
        f"{{gold:{reader}.capture}} == {{gate:{reader}.capture}}"
        f" || {lanes} == 2'd0 && (!{active} || {early})",
        f"{{gold:{reader}.even_row}} == {{gate:{reader}.even_row}}"
        f" || !{lanes}[0] && (!{even} || {early})",
        f"{{gold:{reader}.g_lane[0].serial}} == {{gate:{reader}.g_lane[0].serial}}"
        f" || !{lanes}[0] && (!{even} || {early} || {CYCLE} == 5'd21)",
        f"{{gold:{reader}.g_lane[1].serial}} == {{gate:{reader}.g_lane[1].serial}}"
        f" || !{lanes}[1] && (!{odd} || {early} || {CYCLE} == 5'd21)",
    ]


def plan(macros="tied", frontier=(), lemmas=(), functional=False):
    grounded = ("scan_en", "test_mode") if functional else ("scan_en",)
    return {"macros": macros, "frontier": list(frontier), "lemmas": list(lemmas),
            "functional": functional, "grounded": grounded}


WRITER = "u_queue.g_writer[5].u_writer"
ADDER = "u_running_adder"
WINDOW_STAGE = r"u_running_adder\.(admit_event|near_sum|present|config_cell|out_addr)"

PLANS = {
    # bit 3 of the mutant's row is inverted in odd slot cycles after a load,
    # and the odd bank's write address is formed in even ones
    "4": plan(lemmas=[
        f"{{gold:{WRITER}.write_row}}[2:0] == {{gate:{WRITER}.write_row}}[2:0]",
        f"({{gold:{WRITER}.write_row}}[3] ^ {{gate:{WRITER}.write_row}}[3]) == {CYCLE}[0]"
        f" || !{{gold:{WRITER}.write_active}}",
        f"!{{gold:{WRITER}.write_active}} || {ALIGNED}"]),
    # the mutant reads a table that the original leaves idle
    "29": plan("model"),
    "95": plan(frontier=[BANYAN_INPUT], lemmas=reader_lemmas(5) + [
        "{gold:u_queue.g_macro[5].u_reader.capture_enable}"
        " == {gate:u_queue.g_macro[5].u_reader.capture_enable} || !{gold:core_rst_n}"]),
    # every write on the register bus comes with reg_valid in the original too
    "102": plan(lemmas=[
        "!({gold:u_config.busy} && {gold:u_config.word} == 4'd5 && {gold:u_config.op} >= 2'd2)"
        " || {gold:u_config.reg_valid} && {gate:u_config.reg_valid}",
        "!{gold:u_config.reg_write} || {gold:u_config.reg_valid}",
        "{gold:u_running_adder.reserve_out15} == {gate:u_running_adder.reserve_out15}",
        "{gold:u_config.read_low} == {gate:u_config.read_low}",
    ] + [f"!({CONFIG_READ} && {{gold:u_config.word}} == 4'd6)"
         f" || {{gold:{slave}}} == {{gate:{slave}}}" for slave in SLAVES]),
    "104": plan(frontier=[BANYAN_INPUT], lemmas=reader_lemmas(0) + [
        f"!{{gate:u_queue.g_macro[0].read}} || {ALIGNED} && {CYCLE}[1]",
        f"!{{gate:u_queue.g_macro[0].u_reader.capture_enable}}"
        f" || {ALIGNED} && ({CYCLE}[1:0] == 2'd3 || {CYCLE}[1:0] == 2'd0)"]),
    # A_MEN of macro 4 differs only in cycles without a read or write in
    # functional mode, and the macro is accessed in test mode
    "107": plan(functional=True),
    "107t": plan(),
    # Every edge in reset loads the register with zero, since slot_aligned is
    # reset. A window load that only the mutant makes in reset leaves group
    # unequal, and both load it again before the next output event. The
    # registers behind window_event are a frontier, since it differs in reset
    # and signal correspondence would otherwise keep every event-driven register.
    "110": plan(frontier=[WINDOW_STAGE], lemmas=[
        f"{{gold:{ADDER}.window_event}} == {{gate:{ADDER}.window_event}} || !{{gold:core_rst_n}}",
        f"{{gold:{ADDER}.group[0]}} == {{gate:{ADDER}.group[0]}}"
        f" || !{{gold:{ADDER}.admit_event}} && !{{gold:{ADDER}.interval_event}}"
        f" && !{{gold:{ADDER}.output_event}}"]),
    "21": plan(),
    # compared at the window, so that the difference shows before the run
    "101x": plan(frontier=[r"u_queue\.u_tag_array\.win_(present|config|copies_m1|group)"]),
    "4x": plan(),
    "29x": plan("model"),
    # with mutant 110's frontier, which the missing admission reaches in the first slot
    "110x": plan(frontier=[WINDOW_STAGE]),
}


def lemma_nets(lemmas):
    names = []
    for lemma in lemmas:
        for name in re.findall(r"\{(?:gold|gate):([^}]+)\}", lemma):
            if name not in names:
                names.append(name)
    return names


def lemma_text(lemma, names):
    return re.sub(r"\{(gold|gate):([^}]+)\}",
                  lambda match: f"{match.group(1)}_observe_{names.index(match.group(2))}", lemma)


def run(command, log, cwd):
    started = time.time()
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode, time.time() - started


def elaborate(name, work, design, root):
    target = work / f"{name}.json"
    source = work / f"source_{name}"
    mutations.write_sources(root, design["files"], name, source)
    script = work / f"elaborate_{name}.ys"
    front = work / f"{name}_gated.json"
    script.write_text(ELABORATE.format(
        cells=HERE / "cells.v", top=design["top"],
        files=" ".join(str(source / file) for file in design["files"]), front=front))
    status, _ = run(["yosys", "-q", "-s", str(script)], work / f"elaborate_{name}.log", work)
    if status != 0:
        raise SystemExit(f"{name}: elaboration failed, see {work}/elaborate_{name}.log")

    netlist = json.loads(front.read_text())
    try:
        gating = miter.load_enables(netlist, design["top"])
    except miter.CutError as error:
        raise SystemExit(f"{name}: {error}")
    print(f"{name}: {gating['clock_gates']} clock gates as load enables of"
          f" {gating['gated_flops']} flip-flop cells and {gating['write_ports']} memory write ports",
          flush=True)
    front = work / f"{name}_enabled.json"
    front.write_text(json.dumps(netlist))

    script = work / f"map_{name}.ys"
    resets = work / f"{name}.resets"
    script.write_text(MAP.format(front=front, json=target, resets=resets))
    status, _ = run(["yosys", "-q", "-s", str(script)], work / f"map_{name}.log", work)
    if status != 0:
        raise SystemExit(f"{name}: memory mapping failed, see {work}/map_{name}.log")
    netlist = json.loads(target.read_text())
    unmapped = sorted(cell_name for cell_name, cell in netlist["modules"][design["top"]]["cells"].items()
                      if cell["type"].startswith("$mem"))
    if unmapped:
        raise SystemExit(f"{name}: memories left unmapped: {unmapped[:3]}")
    cells = [line.strip().split("/", 1)[1] for line in resets.read_text().splitlines() if line.strip()]
    if not cells:
        raise SystemExit(f"{name}: no register with an asynchronous reset found")
    return netlist, cells


def solve(script, log, work, limit):
    status, seconds = run(["timeout", str(limit), "yosys-abc", "-c", script], log, work)
    return status, seconds, pathlib.Path(log).read_text()


def parse_stats(text):
    sizes = re.findall(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    return [tuple(int(value) for value in size) for size in sizes]


def build_miter(folder, part, gold, gate, design, lemmas):
    """Cut both sides, write the miter and return it as AIGER with a summary."""
    observe = lemma_nets(lemmas)
    top = design["top"]
    folder.mkdir(parents=True, exist_ok=True)
    (gold, gold_resets), (gate, gate_resets) = gold, gate
    gold = json.loads(json.dumps(gold))
    gate = json.loads(json.dumps(gate))
    try:
        summary = miter.cut(gold, top, part["frontier"], shadow=False, observe=observe,
                            reset_cells=gold_resets)
        gate_summary = miter.cut(gate, top, part["frontier"], shadow=True, observe=observe,
                                 reset_cells=gate_resets)
    except miter.CutError as error:
        raise SystemExit(f"{folder}: {error}")
    alone = set(summary["power_up"]) ^ set(gate_summary["power_up"])
    summary["unpaired"] = len(alone)
    print(f"{folder.name}: {len(summary['power_up'])} unreset register bits,"
          f" {len(alone)} of them on one side only", flush=True)
    for side, netlist in (("gold", gold), ("gate", gate)):
        netlist["modules"] = {top: netlist["modules"][top]}
        (folder / f"{side}.json").write_text(json.dumps(netlist))
    miter.write_top(folder / "proof_top.v", gold["modules"][top]["ports"],
                    gate["modules"][top]["ports"], summary["macros"], part["macros"],
                    [lemma_text(lemma, observe) for lemma in lemmas],
                    (summary["power_up"], gate_summary["power_up"]),
                    part["grounded"])
    aiger = folder / "miter.aig"
    join = folder / "join.ys"
    join.write_text(JOIN.format(top=top, gold=folder / "gold.json", gate=folder / "gate.json",
                                wrapper=folder / "proof_top.v", map=folder / "miter.map",
                                aiger=aiger))
    status, _ = run(["yosys", "-q", "-s", str(join)], folder / "join.log", folder)
    if status != 0 or not aiger.exists() or aiger.stat().st_size == 0:
        raise SystemExit(f"{folder}: miter not written, see {folder}/join.log")
    return aiger, summary


def prove(name, part, gold, gate, work, design, arguments):
    aiger, summary = build_miter(work / "proof", part, gold, gate, design, part["lemmas"])
    what = "pins and macro writes" if part["macros"] == "model" else "pins and macro accesses"
    if summary["frontier"]:
        what += f", {summary['frontier']} frontier bits"
    if part["lemmas"]:
        what += f", {len(part['lemmas'])} lemmas"
    if part["functional"]:
        what += ", functional mode"

    status, seconds, text = solve(PROVE.format(aiger=aiger, seconds=arguments.seconds),
                                  work / "prove.log", work, arguments.seconds + 600)
    sizes = parse_stats(text)
    size = ""
    if len(sizes) >= 2:
        size = f"{sizes[0][2]} flip-flops, {sizes[1][2]} after signal correspondence"
    if status == 0 and "Property proved" in text:
        return "equal", f"{what}: proved for every input sequence ({size}, {seconds:.0f} s)"

    # pdr leaves a miter without flip-flops undecided, so its output is checked by SAT
    if status == 0 and len(sizes) >= 2 and sizes[1][2] == 0:
        status, more, text = solve(CONSTANT.format(aiger=aiger), work / "constant.log", work, 600)
        if status == 0 and "UNSATISFIABLE" in text:
            return "equal", (f"{what}: proved for every input sequence by signal correspondence"
                             f" ({size}, {seconds + more:.0f} s)")
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if status == 0 and asserted and not part["lemmas"]:
        return "differ", f"{what}: differ in cycle {asserted.group(1)} ({size})"
    if asserted:
        print(f"mutant {name}: a lemma or the miter fails in cycle {asserted.group(1)},"
              f" bounded check without lemmas follows", flush=True)
    else:
        print(f"mutant {name}: unbounded proof undecided after {arguments.seconds} s", flush=True)

    # the bounded check never uses lemmas, so that a wrong lemma cannot show as a difference
    if part["lemmas"]:
        aiger, _ = build_miter(work / "bound", part, gold, gate, design, [])
    status, seconds, text = solve(BOUND.format(aiger=aiger, depth=arguments.depth,
                                               seconds=arguments.bound_seconds),
                                  work / "bound.log", work, arguments.bound_seconds + 600)
    asserted = re.search(r"was asserted in frame (\d+)", text)
    reached = re.findall(r"No output asserted in (\d+) frames", text)
    if status == 0 and asserted:
        return "differ", f"{what}: differ in cycle {asserted.group(1)} (bounded model checking)"
    if status == 0 and reached:
        return "bounded", (f"{what}: equal in the first {reached[-1]} cycles from reset"
                           f" (bounded model checking, {seconds:.0f} s)")
    return "undecided", f"{what}: undecided, no proof finished"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant")
    parser.add_argument("--out", default="build/mutants_work/proofs")
    parser.add_argument("--root", default=".")
    parser.add_argument("--seconds", type=int, default=1200, help="limit of the unbounded proof")
    parser.add_argument("--depth", type=int, default=80, help="frames of the bounded proof")
    parser.add_argument("--bound-seconds", type=int, default=1800)
    parser.add_argument("--expect", choices=("equal", "differ"), default="equal")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root).resolve()
    design = json.loads((root / "design.json").read_text())
    work = pathlib.Path(arguments.out).resolve() / arguments.mutant
    work.mkdir(parents=True, exist_ok=True)
    part = PLANS.get(arguments.mutant)
    if part is None:
        raise SystemExit(f"no proof plan for mutant {arguments.mutant}")

    gold = elaborate("original", work, design, root)
    gate = elaborate(arguments.mutant, work, design, root)
    result, text = prove(arguments.mutant, part, gold, gate, work, design, arguments)
    print(f"mutant {arguments.mutant}: {result}, {text}")
    if result == "differ":
        return 0 if arguments.expect == "differ" else 1
    if result in ("equal", "bounded"):
        return 0 if arguments.expect == "equal" else 1
    return 1


if __name__ == "__main__":
    sys.exit(main())
