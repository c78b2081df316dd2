"""Cut the elaborated block for a proof and write the miter around two of them.

The proof runs on one clock. load_enables() works on the flattened design
before its memories are mapped, and turns every clock gate into a load
enable: a latch-based gate passes an edge exactly when GATE or SCE is high at
the end of the cycle, and a gate behind another gate passes one when both
enables are high. A flip-flop on a gated clock gets a hold multiplexer, and a
memory write port has the enable added to its own, so both run on the gate's
root clock. This must come before the memories are mapped, because a memory
whose write ports have different clocks is left unmapped.

cut() works on the mapped design that the elaborate script writes as JSON.
The clock multiplexer is removed and every flip-flop runs on the clk pin, so
test mode is the same function on the same clock. Every macro is cut out:
its inputs become outputs of the block and its read data an input, which the
miter drives from its own macro model.

Flip-flops without an asynchronous reset power up to any value. Each gets a
multiplexer on its output that shows a free input in the first cycle, and the
miter gives both sides the same value for registers of the same name. The
reset synchroniser alone keeps its zero start, so that the block begins in
reset.
"""

import json
import re

GATE_CELL = "sg13g2_slgcp_1"
CLOCK_MUX_CELL = "sg13g2_mux2_2"
MACRO_NAMES = (
    (re.compile(r"u_queue\.g_macro\[(\d+)\]\.u_sram\.u_macro$"), "queue"),
    (re.compile(r"g_table\[(\d+)\]\.u_table\.u_sram\.u_macro$"), "table"),
)
MACRO_INPUTS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")
ZERO_START = re.compile(r"u_reset_sync\.")
# mode pins, static in both modes
STATIC_PINS = ("test_mode", "scan_en")
RESET_PIN = "rst_n"


class CutError(Exception):
    pass


def binary(value, width=32):
    return format(value, f"0{width}b")


def free_bits(module):
    """A function that hands out net numbers that the module does not use."""
    used = [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used.extend(bit for bit in bits if isinstance(bit, int))
    next_bit = max(used) + 1

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    return new_bits


def logic_cell(kind, a, b, y):
    return {
        "hide_name": 1,
        "type": kind,
        "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0),
                       "A_WIDTH": binary(len(a)), "B_WIDTH": binary(len(b)),
                       "Y_WIDTH": binary(len(y))},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": a, "B": b, "Y": y},
    }


def load_enables(design, top):
    module = design["modules"][top]
    cells = module["cells"]
    new_bits = free_bits(module)

    muxes = [cell for cell in cells.values() if cell["type"] == CLOCK_MUX_CELL]
    if len(muxes) != 1:
        raise CutError(f"expected one clock multiplexer, found {len(muxes)}")
    core_clock = muxes[0]["connections"]["X"][0]

    gates = {cell["connections"]["GCLK"][0]: name
             for name, cell in cells.items() if cell["type"] == GATE_CELL}
    enables = {}

    def enable_of(clock):
        if clock in enables:
            return enables[clock]
        name = gates[clock]
        connections = cells[name]["connections"]
        own = new_bits(1)
        cells[f"$proof$enable${name}"] = logic_cell("$or", connections["GATE"], connections["SCE"], own)
        parent = connections["CLK"][0]
        if parent in gates:
            both = new_bits(1)
            cells[f"$proof$chain${name}"] = logic_cell("$and", enable_of(parent), own, both)
            own = both
        elif parent != core_clock:
            raise CutError(f"clock gate {name} is on neither the core clock nor a gate")
        enables[clock] = own
        return own

    for clock in gates:
        enable_of(clock)
    for name in gates.values():
        del cells[name]

    flops = 0
    ports = 0
    for name in list(cells):
        cell = cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$memwr_v2":
            source = connections["CLK"][0]
            if source not in enables:
                continue
            if int(cell["parameters"]["CLK_ENABLE"], 2) != 1 or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise CutError(f"{name}: write port on a gated clock is not a rising-edge port")
            width = len(connections["EN"])
            enable = new_bits(width)
            cells[f"$proof$write${name}"] = logic_cell("$and", connections["EN"], enables[source] * width, enable)
            connections["EN"] = enable
            connections["CLK"] = [core_clock]
            ports += 1
        elif kind == "$memrd_v2":
            if int(cell["parameters"]["CLK_ENABLE"], 2) and connections["CLK"][0] in enables:
                raise CutError(f"{name}: read port on a gated clock")
        elif "CLK" in connections and connections["CLK"][0] in enables:
            if kind not in ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
                raise CutError(f"{name}: {kind} on a gated clock")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise CutError(f"{name}: falling-edge flip-flop on a gated clock")
            source = connections["CLK"][0]
            width = len(connections["D"])
            data = new_bits(width)
            cells[f"$proof$hold${name}"] = {
                "hide_name": 1,
                "type": "$mux",
                "parameters": {"WIDTH": binary(width)},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": connections["Q"], "B": connections["D"],
                                "S": enables[source], "Y": data},
            }
            connections["D"] = data
            connections["CLK"] = [core_clock]
            flops += 1

    # a gated clock that is read as data would lose its meaning
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if any(bit in enables for bit in bits):
                raise CutError(f"{name}: pin {pin} still reads a gated clock")
    return {"clock_gates": len(gates), "gated_flops": flops, "write_ports": ports}


def frontier_bits(module, patterns):
    """Bits of the registers whose names match, in name order."""
    bits = []
    for name in sorted(module["netnames"]):
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            bits.extend(module["netnames"][name]["bits"])
    if not bits:
        raise CutError(f"no register matches {patterns}")
    return bits


def cut(design, top, frontier=(), shadow=False, observe=(), reset_cells=()):
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    new_bits = free_bits(module)
    clock = ports["clk"]["bits"][0]

    # clock multiplexer
    muxes = [name for name, cell in cells.items() if cell["type"] == CLOCK_MUX_CELL]
    if len(muxes) != 1:
        raise CutError(f"expected one clock multiplexer, found {len(muxes)}")
    core_clock = cells[muxes[0]]["connections"]["X"][0]
    del cells[muxes[0]]

    # flip-flops onto the clk pin
    for name in list(cells):
        cell = cells[name]
        kind = cell["type"]
        if kind == GATE_CELL:
            raise CutError(f"{name}: clock gate left after load_enables")
        if kind.startswith("$") and ("ff" in kind or "latch" in kind or kind == "$sr"):
            if kind != "$dff":
                raise CutError(f"{name}: flip-flop type {kind} left after the unmapping passes")
            if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                raise CutError(f"{name}: falling-edge flip-flop")
            if cell["connections"]["CLK"][0] != core_clock:
                raise CutError(f"{name}: not on the core clock")
            cell["connections"]["CLK"] = [clock]

    # power-up values of the flip-flops that no asynchronous reset sets
    reset_cells = set(reset_cells)
    started = new_bits(1)
    power_up = []
    keys = set()
    for name in sorted(cells):
        cell = cells[name]
        if cell["type"] != "$dff" or name in reset_cells or ZERO_START.search(name):
            continue
        state = cell["connections"]["Q"]
        width = len(state)
        stored = new_bits(width)
        start = new_bits(width)
        cells[f"$proof$start${name}"] = {
            "hide_name": 1,
            "type": "$mux",
            "parameters": {"WIDTH": binary(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": start, "B": stored, "S": started, "Y": state},
        }
        cell["connections"]["Q"] = stored
        # memory_map numbers its flip-flops, which differs between the two sides
        key = re.sub(r"\$\d+$", "", name)
        if key in keys:
            raise CutError(f"two unreset flip-flops are both named {key}")
        keys.add(key)
        power_up.extend((key, index, bit) for index, bit in enumerate(start))
    ports["proof_started"] = {"direction": "input", "bits": started}
    if power_up:
        ports["proof_power_up"] = {"direction": "input", "bits": [bit for _, _, bit in power_up]}

    # macros
    macros = []
    for name in sorted(cells):
        cell = cells[name]
        if not cell["type"].startswith("RM_IHPSG13_"):
            continue
        short = None
        for pattern, kind in MACRO_NAMES:
            match = pattern.search(name)
            if match:
                short = f"{kind}{match.group(1)}"
        if short is None:
            raise CutError(f"macro {name} has no known place")
        connections = cell["connections"]
        if connections["A_CLK"][0] != core_clock:
            raise CutError(f"macro {name} is not on the core clock")
        if connections["A_BIST_EN"] != ["0"]:
            raise CutError(f"macro {name}: BIST enable is not tied low")
        if any(bit != "1" for bit in connections["A_BM"]):
            raise CutError(f"macro {name}: bit mask is not tied high")
        for pin in MACRO_INPUTS:
            ports[f"{short}_{pin[2:].lower()}"] = {"direction": "output", "bits": connections[pin]}
        ports[f"{short}_dout"] = {"direction": "input", "bits": connections["A_DOUT"]}
        macros.append((short, len(connections["A_ADDR"]), len(connections["A_DIN"])))
        del cells[name]

    # frontier registers, shown as an output
    # A register with an asynchronous reset is seen through the multiplexer
    # that async2sync puts behind it, so the driver of the named bits is cut.
    if frontier:
        bits = frontier_bits(module, frontier)
        wanted = set(bits)
        drivers = []
        covered = set()
        for name, cell in cells.items():
            if cell["type"] not in ("$dff", "$mux"):
                continue
            pin = "Q" if cell["type"] == "$dff" else "Y"
            outputs = set(cell["connections"][pin])
            if not outputs & wanted:
                continue
            if not outputs <= wanted:
                raise CutError(f"{name} drives frontier and other bits")
            drivers.append(name)
            covered |= outputs
        if covered != wanted:
            raise CutError("some frontier bits are not driven by a register")
        ports["frontier"] = {"direction": "output", "bits": bits}
        if shadow:
            # The registers keep their own value for the comparison, and
            # everything that reads them takes the original's value. This is
            # sound by induction over the cycles: up to the first cycle in
            # which the two differ, the mutant reads its own value.
            fresh = dict(zip(bits, new_bits(len(bits))))
            for name in drivers:
                cell = cells[name]
                pin = "Q" if cell["type"] == "$dff" else "Y"
                cell["connections"][pin] = [fresh[bit] for bit in cell["connections"][pin]]
            ports["frontier"] = {"direction": "output", "bits": [fresh[bit] for bit in bits]}
            ports["frontier_in"] = {"direction": "input", "bits": bits}
            for net in module["netnames"].values():
                if net["bits"] and all(bit in fresh for bit in net["bits"]):
                    net["bits"] = [fresh[bit] for bit in net["bits"]]

    # nets that the lemmas of a proof read
    for index, name in enumerate(observe):
        if name not in module["netnames"]:
            raise CutError(f"no net {name} to observe")
        ports[f"observe_{index}"] = {"direction": "output", "bits": module["netnames"][name]["bits"]}

    leftover = sorted({cell["type"] for cell in cells.values() if not cell["type"].startswith("$")})
    if leftover:
        raise CutError(f"cells left that the proof cannot model: {leftover}")
    return {"macros": macros,
            "frontier": len(ports["frontier"]["bits"]) if "frontier" in ports else 0,
            "power_up": [(name, index) for name, index, _ in power_up]}


def write_top(path, gold_ports, gate_ports, macros, macro_mode, lemmas=(), power_up=((), ()),
              grounded=()):
    """Write the miter. Its output bad rises when a pin differs.

    The static mode pins keep the value of the first cycle, and the reset
    is asserted in the first cycle.

    With macro_mode model each side has its own macro data, and the writes
    must agree. With macro_mode tied the mutant reads the original's macro
    data, and every access must agree. The mutant's frontier registers are
    compared with the original's, while its own logic reads the original's.
    Lemmas are proved with the rest and name the observed nets as
    gold_observe_N and gate_observe_N. power_up lists the unreset flip-flop
    bits of either side, and bits of the same name share one start value, as
    do the read data of the two sides' macros. Pins named in grounded are
    held at 0 from the first cycle.
    """
    suffixes = ("men", "wen", "ren", "addr", "din", "dout")
    internal = {f"{short}_{suffix}" for short, _, _ in macros for suffix in suffixes}
    internal |= {"frontier", "frontier_in", "proof_started", "proof_power_up"}
    internal |= {name for name in gold_ports if name.startswith("observe_")}
    observed = [(name, len(port["bits"])) for name, port in gold_ports.items()
                if name.startswith("observe_")]
    inputs = [(name, len(port["bits"])) for name, port in gold_ports.items()
              if port["direction"] == "input" and name not in internal]
    outputs = [(name, len(port["bits"])) for name, port in gold_ports.items()
               if port["direction"] == "output" and name not in internal]
    frontier = len(gold_ports["frontier"]["bits"]) if "frontier" in gold_ports else 0
    shared = sorted(set(power_up[0]) | set(power_up[1]))
    start_index = {key: index for index, key in enumerate(shared)}

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = ["module proof_top ("]
    declarations = [f"  input {vector(width)}{name}" for name, width in inputs]
    for short, _, data in macros:
        declarations.append(f"  input [{data - 1}:0] {short}_both")
        if macro_mode == "model":
            declarations.append(f"  input [{data - 1}:0] {short}_alone")
    if shared:
        declarations.append(f"  input [{len(shared) - 1}:0] power_up")
    for short, _, data in macros:
        declarations.append(f"  input [{data - 1}:0] {short}_power_up")
    declarations.append("  output bad")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append("  reg started = 1'b0;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    started <= 1'b1;")
    lines.append("  end")
    lines.append("")
    # the first cycle is a reset cycle in either mode
    lines.append(f"  wire {RESET_PIN}_held = started && {RESET_PIN};")
    lines.append("")
    static = [name for name, _ in inputs if name in STATIC_PINS]
    for name in static:
        if name in grounded:
            lines.append(f"  wire {name}_held = 1'b0;")
            lines.append("")
            continue
        lines.append(f"  reg {name}_first = 1'b0;")
        lines.append(f"  wire {name}_held = started ? {name}_first : {name};")
        lines.append("")
        lines.append("  always @(posedge clk) begin")
        lines.append("    if (!started) begin")
        lines.append(f"      {name}_first <= {name};")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    for side in ("gold", "gate"):
        for name, width in outputs:
            lines.append(f"  wire {vector(width)}{side}_{name};")
        if frontier:
            lines.append(f"  wire {vector(frontier)}{side}_frontier;")
        for name, width in observed:
            lines.append(f"  wire {vector(width)}{side}_{name};")
        for short, address, data in macros:
            lines.append(f"  wire {side}_{short}_men;")
            lines.append(f"  wire {side}_{short}_wen;")
            lines.append(f"  wire {side}_{short}_ren;")
            lines.append(f"  wire [{address - 1}:0] {side}_{short}_addr;")
            lines.append(f"  wire [{data - 1}:0] {side}_{short}_din;")
            lines.append(f"  reg [{data - 1}:0] {side}_{short}_stored = '0;")
            lines.append(f"  wire [{data - 1}:0] {side}_{short}_dout"
                         f" = started ? {side}_{short}_stored : {short}_power_up;")
        lines.append("")

    for side in ("gold", "gate"):
        connections = [f"    .{name}({name}_held)" if name in static or name == RESET_PIN
                       else f"    .{name}({name})" for name, _ in inputs]
        connections += [f"    .{name}({side}_{name})" for name, _ in outputs + observed]
        connections.append("    .proof_started(started)")
        keys = power_up[0] if side == "gold" else power_up[1]
        if keys:
            bits = ", ".join(f"power_up[{start_index[key]}]" for key in reversed(keys))
            connections.append(f"    .proof_power_up({{{bits}}})")
        if frontier:
            connections.append(f"    .frontier({side}_frontier)")
            if side == "gate":
                connections.append("    .frontier_in(gold_frontier)")
        for short, _, _ in macros:
            for suffix in suffixes:
                source = "gold" if suffix == "dout" and side == "gate" and macro_mode == "tied" else side
                connections.append(f"    .{short}_{suffix}({source}_{short}_{suffix})")
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Both sides read the same data only when they read the same row in the
    # same cycle. Writes must agree, so the two memories always hold the same rows.
    access = []
    for short, _, _ in macros:
        gold = f"gold_{short}"
        gate = f"gate_{short}"
        lines.append(f"  wire {gold}_read = {gold}_men && {gold}_ren;")
        lines.append(f"  wire {gate}_read = {gate}_men && {gate}_ren;")
        lines.append(f"  wire {gold}_write = {gold}_men && {gold}_wen;")
        lines.append(f"  wire {gate}_write = {gate}_men && {gate}_wen;")
        lines.append(f"  wire {short}_same_read = {gold}_read && {gate}_read"
                     f" && {gold}_wen == {gate}_wen && {gold}_addr == {gate}_addr;")
        lines.append(f"  wire {short}_read_differs = ({gold}_read || {gate}_read) && !{short}_same_read;")
        lines.append(f"  wire {short}_write_differs = {gold}_write != {gate}_write"
                     f" || {gold}_write && ({gold}_addr != {gate}_addr || {gold}_din != {gate}_din);")
        lines.append("")
        # the output holds its power-up value until the first read
        lines.append("  always @(posedge clk) begin")
        lines.append(f"    if ({gold}_read) begin")
        lines.append(f"      {gold}_stored <= {gold}_wen ? {gold}_din : {short}_both;")
        lines.append("    end else if (!started) begin")
        lines.append(f"      {gold}_stored <= {short}_power_up;")
        lines.append("    end")
        if macro_mode == "model":
            lines.append(f"    if ({gate}_read) begin")
            lines.append(f"      {gate}_stored <= {gate}_wen ? {gate}_din"
                         f" : {short}_same_read ? {short}_both : {short}_alone;")
            lines.append("    end else if (!started) begin")
            lines.append(f"      {gate}_stored <= {short}_power_up;")
            lines.append("    end")
        lines.append("  end")
        lines.append("")
        access.append((f"{short}_read_differs", f"{short}_write_differs"))

    # the pins, every macro access, and the registers of the frontier
    checks = [f"gold_{name} != gate_{name}" for name, _ in outputs]
    if macro_mode == "model":
        checks += [write for _, write in access]
    else:
        checks += [check for pair in access for check in pair]
    if frontier:
        checks.append("gold_frontier != gate_frontier")

    checks += [f"!({lemma})" for lemma in lemmas]
    lines.append("  assign bad = " + "\n    || ".join(checks) + ";")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="copynet")
    parser.add_argument("--frontier", action="append", default=[], help="register name pattern")
    parser.add_argument("--shadow", action="store_true", help="let the logic read a frontier input")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as file:
        design = json.load(file)
    summary = cut(design, arguments.top, arguments.frontier, arguments.shadow)
    design["modules"] = {arguments.top: design["modules"][arguments.top]}
    with open(arguments.target, "w") as file:
        json.dump(design, file)
    print(f"cut: {len(summary['macros'])} macros, {summary['frontier']} frontier bits")


if __name__ == "__main__":
    try:
        main()
    except CutError as error:
        raise SystemExit(f"cut: {error}")
