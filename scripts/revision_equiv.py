"""Compare a revision of the RTL with a release, register by register (run as yosys -y).

A latch-based clock gate passes an edge exactly when GATE or SCE was high at
the end of the cycle before it, so a flip-flop behind gates is moved onto
their root clock and loads when all their enables are high. test_mode and
scan_en are held at 0, which also holds SCE at 0.

REVISION_BEFORE and REVISION_AFTER name the folders that hold each side's
design.json, REVISION_OUT the work folder.
"""

import json
import os
import pathlib

from pyosys import libyosys as ys

HERE = pathlib.Path(__file__).resolve().parent
CELLS = HERE / "mutant_proofs" / "cells.v"
GATE_CELL = "\\sg13g2_slgcp_1"
CLOCK_MUX_CELL = "\\sg13g2_mux2_2"
BOXES = ("cn_sram_queue", "cn_sram_table")
FUNCTIONAL = ("test_mode", "scan_en")
CLOCK = "clk"
FLIP_FLOPS = ("$dff", "$aldff", "$adff", "$dffe", "$aldffe", "$adffe")
# Release 2.0 keeps each tag array row in a register of its own, where release 1.0
# had one array of 16 rows a bank, which reads as one wire with row 0 at the top.
ROWS = "u_queue.u_tag_array.g_bank[{bank}].g_row[{row}].entry"
ROW_ARRAY = "u_queue.u_tag_array.g_bank[{bank}].entry"


class ProofError(Exception):
    pass


def name(text):
    return ys.IdString(text)


def port(cell, pin):
    return cell.getPort(name("\\" + pin))


def bits(signal):
    return list(signal.to_sigbit_vector())


def key(bit):
    if bit.wire is None:
        return ("const", bit.data.value)
    return (bit.wire.name.str(), bit.offset)


class Aliases:
    """Bits joined by the module's plain connections."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(bits(left), bits(right)):
                self.join(key(a), key(b))

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # a constant stands for its class
        if b[0] == "const":
            a, b = b, a
        self.parent[b] = a

    def __call__(self, bit):
        return self.find(key(bit))


def elaborate(side, folder, work):
    design = json.loads((folder / "design.json").read_text())
    top = design["top"]
    files = " ".join(str(folder / file) for file in design["files"])
    boxes = " ".join(f"--blackboxed-module {box}" for box in BOXES)
    window = os.environ.get("ADMIT_WINDOW", "8")

    rtlil = ys.Design()
    ys.run_pass(f"read_verilog -sv {CELLS}", rtlil)
    # Arrays stay plain registers under their own names, since memory inference
    # would fold output registers into read ports differently on the two sides.
    ys.run_pass(f"read_slang --top {top} -G ADMIT_WINDOW={window} --ignore-assertions"
                f" --no-implicit-memories {boxes} {files}", rtlil)
    ys.run_pass(f"hierarchy -top {top}", rtlil)
    ys.run_pass("proc", rtlil)
    ys.run_pass("flatten", rtlil)
    ys.run_pass("opt_clean", rtlil)
    module = rtlil.top_module()
    if len(module.memories) or any(cell.type.str().startswith("$mem") for cell in module.cells_.values()):
        raise ProofError(f"{side}: a memory is left after elaboration")

    # functional mode
    for pin in FUNCTIONAL:
        wire = module.wire(name("\\" + pin))
        if wire is None or not wire.port_input:
            raise ProofError(f"{side}: no input {pin}")
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    module.fixup_ports()
    ys.run_pass("opt_clean", rtlil)

    # clock multiplexer, on its functional input
    aliases = Aliases(module)
    clock = aliases(bits(ys.SigSpec(module.wire(name("\\" + CLOCK))))[0])
    muxes = [cell for cell in module.cells_.values() if cell.type.str() == CLOCK_MUX_CELL]
    if len(muxes) != 1:
        raise ProofError(f"{side}: expected one clock multiplexer, found {len(muxes)}")
    mux = muxes[0]
    if aliases(bits(port(mux, "S"))[0]) != ("const", 0):
        raise ProofError(f"{side}: the clock multiplexer does not select clk in functional mode")
    if aliases(bits(port(mux, "A0"))[0]) != clock:
        raise ProofError(f"{side}: input A0 of the clock multiplexer is not clk")
    module.connect(port(mux, "X"), port(mux, "A0"))
    module.remove(mux)
    ys.run_pass("opt_clean", rtlil)

    aliases = Aliases(module)
    clock = aliases(bits(ys.SigSpec(module.wire(name("\\" + CLOCK))))[0])
    cells = dict(module.cells_)

    # clock gates, as the enables of the flip-flops behind them
    gates = {}
    for cell in cells.values():
        if cell.type.str() != GATE_CELL:
            continue
        enable = port(cell, "GATE")
        if aliases(bits(port(cell, "SCE"))[0]) != ("const", 0):
            raise ProofError(f"{side}: {cell.name.str()} has a test enable other than scan_en")
        gates[aliases(bits(port(cell, "GCLK"))[0])] = (aliases(bits(port(cell, "CLK"))[0]), enable, cell)

    serial = 0

    def new_wire(width=1):
        nonlocal serial
        serial += 1
        return ys.SigSpec(module.addWire(name(f"$revision${serial}"), width))

    enables = {}

    def resolve(source, depth=0):
        """The root clock of a gated clock and its enable, gates in series joined by AND."""
        if source not in gates:
            return source, None
        if source in enables:
            return enables[source]
        if depth > 8:
            raise ProofError(f"{side}: clock gates in a loop")
        parent, enable, _ = gates[source]
        root, above = resolve(parent, depth + 1)
        if above is not None:
            joined = new_wire()
            module.addAnd(name(f"$revision${serial}$and"), above, enable, joined)
            enable = joined
        enables[source] = (root, enable)
        return root, enable

    gated = 0
    gated_bits = 0
    for cell in cells.values():
        kind = cell.type.str()
        if kind in (GATE_CELL, CLOCK_MUX_CELL) or not kind.startswith("$"):
            continue
        if "latch" in kind or kind in ("$sr", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"):
            raise ProofError(f"{side}: {cell.name.str()} is a {kind}")
        if kind not in FLIP_FLOPS:
            continue
        if cell.getParam(name("\\CLK_POLARITY")).as_int() != 1:
            raise ProofError(f"{side}: {cell.name.str()} takes the falling edge")
        source = aliases(bits(port(cell, "CLK"))[0])
        root, enable = resolve(source)
        if root != clock:
            raise ProofError(f"{side}: {cell.name.str()} is on neither clk nor a clock gate on it")
        if enable is None:
            continue
        data = port(cell, "D")
        loaded = new_wire(data.size())
        module.addMux(name(f"$revision${serial}$hold"), port(cell, "Q"), data, enable, loaded)
        cell.setPort(name("\\D"), loaded)
        cell.setPort(name("\\CLK"), ys.SigSpec(module.wire(name("\\" + CLOCK))))
        gated += 1
        gated_bits += data.size()

    for _, _, cell in gates.values():
        module.remove(cell)

    for cell in module.cells_.values():
        if cell.type.str().lstrip("\\") in BOXES:
            if aliases(bits(port(cell, "clk"))[0]) != clock:
                raise ProofError(f"{side}: {cell.name.str()} is not on clk")

    # rows of the tag array under the release's array name
    banks = 0
    for bank in range(16):
        rows = [module.wire(name("\\" + ROWS.format(bank=bank, row=row))) for row in range(16)]
        if not any(rows):
            continue
        if not all(rows):
            raise ProofError(f"{side}: bank {bank} of the tag array lacks rows")
        joined = ys.SigSpec()
        for wire in reversed(rows):
            joined.append(ys.SigSpec(wire))
        array = module.addWire(name("\\" + ROW_ARRAY.format(bank=bank)), joined.size())
        module.connect(ys.SigSpec(array), joined)
        banks += 1
    if banks not in (0, 16):
        raise ProofError(f"{side}: {banks} banks of the tag array have rows")

    ys.run_pass("opt_clean", rtlil)
    registers = register_names(module)
    ys.run_pass("async2sync", rtlil)
    ys.run_pass("opt_clean", rtlil)
    ys.run_pass(f"rename {top} {side}", rtlil)
    path = work / f"{side}.il"
    ys.run_pass(f"write_rtlil {path}", rtlil)
    print(f"{side}: {len(gates)} clock gates, {gated} flip-flop cells ({gated_bits} bits) behind them,"
          f" {len(registers['state'])} flip-flop bits, {registers['anonymous']} of them unnamed", flush=True)
    return path, registers


def register_names(module):
    """Public wires whose every bit is a flip-flop output, with those bits."""
    aliases = Aliases(module)
    state = set()
    for cell in module.cells_.values():
        if cell.type.str() in FLIP_FLOPS:
            state.update(aliases(bit) for bit in bits(port(cell, "Q")))
    named = {}
    for wire_name, wire in module.wires_.items():
        text = wire_name.str()
        if not text.startswith("\\") or wire.port_input or wire.port_output:
            continue
        wire_bits = [aliases(bit) for bit in bits(ys.SigSpec(wire))]
        if wire_bits and all(bit in state for bit in wire_bits):
            named[text[1:]] = wire_bits
    covered = {bit for wire_bits in named.values() for bit in wire_bits}
    return {"names": named, "state": state, "anonymous": len(state - covered)}


def unpaired(registers, paired):
    """Flip-flop bits that no paired name covers, by the names that they have."""
    covered = {bit for wire in paired for bit in registers["names"][wire]}
    left = registers["state"] - covered
    names = sorted(wire for wire, wire_bits in registers["names"].items() if set(wire_bits) & left)
    return len(covered), len(left), names


def prove(gold, gate, work, depth):
    (gold_path, gold_registers), (gate_path, gate_registers) = gold, gate
    rtlil = ys.Design()
    ys.run_pass(f"read_rtlil {gold_path}", rtlil)
    ys.run_pass(f"read_rtlil {gate_path}", rtlil)

    # registers of one name and width on both sides, and the ports, are paired
    gold_names, gate_names = gold_registers["names"], gate_registers["names"]
    paired = {wire for wire in set(gold_names) & set(gate_names)
              if len(gold_names[wire]) == len(gate_names[wire])}
    wires = set()
    for side in ("gold", "gate"):
        module = rtlil.module(name("\\" + side))
        for wire_name, wire in module.wires_.items():
            text = wire_name.str()
            if text.startswith("\\") and not (wire.port_input or wire.port_output) and text[1:] not in paired:
                wires.add(text[1:])
    blacklist = work / "unpaired.txt"
    blacklist.write_text("".join(f"{wire}\n" for wire in sorted(wires)))

    gold_covered, gold_left, gold_open = unpaired(gold_registers, paired)
    gate_covered, gate_left, gate_open = unpaired(gate_registers, paired)
    with open(work / "registers.txt", "w") as file:
        for wire in sorted(paired):
            file.write(f"paired {wire} {len(gold_names[wire])}\n")
        for wire in gold_open:
            file.write(f"release-only {wire} {len(gold_names[wire])}\n")
        for wire in gate_open:
            file.write(f"revision-only {wire} {len(gate_names[wire])}\n")
    print(f"registers: {len(paired)} names paired, covering {gold_covered} of {len(gold_registers['state'])}"
          f" flip-flop bits of the release and {gate_covered} of {len(gate_registers['state'])} of the revision;"
          f" unpaired bits {gold_left} in the release, {gate_left} in the revision", flush=True)
    for wire in gold_open[:20]:
        print(f"  release only: {wire}")
    for wire in gate_open[:20]:
        print(f"  revision only: {wire}")

    ys.run_pass(f"equiv_make -blacklist {blacklist} gold gate equiv", rtlil)
    ys.run_pass("hierarchy -top equiv", rtlil)
    ys.run_pass("equiv_simple -seq 1", rtlil)
    ys.run_pass(f"equiv_induct -ignore-unknown-cells -seq {depth}", rtlil)

    module = rtlil.module(name("\\equiv"))
    points = [cell for cell in module.cells_.values() if cell.type.str() == "$equiv"]
    open_points = []
    for cell in points:
        if [key(bit) for bit in bits(port(cell, "A"))] != [key(bit) for bit in bits(port(cell, "B"))]:
            open_points.append(ys.log_signal(port(cell, "Y")))
    (work / "unproved.txt").write_text("".join(f"{point}\n" for point in sorted(open_points)))
    print(f"equivalence points: {len(points)}, proved {len(points) - len(open_points)},"
          f" unproved {len(open_points)} (induction depth {depth})", flush=True)
    for point in sorted(open_points)[:20]:
        print(f"  unproved: {point}")
    return not (open_points or gold_left or gate_left)


def main():
    work = pathlib.Path(os.environ["REVISION_OUT"]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    depth = int(os.environ.get("REVISION_DEPTH", "1"))
    before = pathlib.Path(os.environ["REVISION_BEFORE"]).resolve()
    after = pathlib.Path(os.environ["REVISION_AFTER"]).resolve()
    try:
        gold = elaborate("gold", before, work)
        gate = elaborate("gate", after, work)
        equal = prove(gold, gate, work, depth)
    except ProofError as error:
        raise SystemExit(f"revision equivalence: {error}")
    if not equal:
        raise SystemExit("revision equivalence: FAIL, see " + str(work))
    print("revision equivalence: PASS, every paired register and output proved")


main()
