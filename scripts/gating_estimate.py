#!/usr/bin/env python3
"""Expected cells, area and workload power of the clock-gated revision.

Reads release 1.0's synthesized netlist, the per-instance power and the pin
activity of sign-off's power check on its final netlist, and the kit's typical
Liberty, and prints the table of the specification's section Clock gating.

usage: gating_estimate.py NETLIST POWER_DIR LIBERTY
  POWER_DIR is the --out folder of `signoff run ... --only power`
"""
import collections
import math
import re
import sys

# group: flip-flop name pattern, load rate source, clock of the gate
# A rate source is a pin whose duty gives the loads per cycle, times a factor.
# Gates on "clk" see every edge; "bank" gates sit behind the tag array's bank gates.
GROUPS = [
    ("tag array rows", r"u_queue\.u_tag_array\.g_bank\[\d+\]\.entry", 256,
     ("u_queue.g_writer[0].u_writer.u_gate.u_cell.GATE", 0.0), "bank"),
    ("tag array window", r"u_queue\.u_tag_array\.win_", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("bank writer rows", r"u_queue\.g_writer\[\d+\]\.u_writer\.row_data", 16,
     ("u_queue.g_writer[0].u_writer.u_gate.u_cell.GATE", 0.25), "clk"),
    ("bank reader even rows", r"u_queue\.g_macro\[\d\]\.u_reader\.even_row", 8,
     ("u_queue.g_macro[0].u_reader.g_lane[0].u_gate.u_cell.GATE", 0.25), "clk"),
    ("ingress slot start", r"u_ingress\.(accept_mask|arrival_count|rank|cells_accepted|cells_dropped)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("ingress cell valid", r"u_ingress\.cell_valid", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("queue arrival", r"u_queue\.(arrival_row|tail)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("queue run", r"u_queue\.(head|run_head)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("queue read", r"u_queue\.(read_active|read_row|lane_start|lane_end)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("adder window", r"u_running_adder\.(near_sum|present|config_cell|group)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("adder admit", r"u_running_adder\.(prefix|previous_count|previous_total)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("adder interval", r"u_running_adder\.(run_start|run_end|cells_admitted)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("adder output", r"u_running_adder\.(out_active|out_config|out_addr)", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("translator entry", r"g_translator\[\d+\]\.u_translator\.entry_", 16,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
    ("translator gfc", r"g_translator\[\d+\]\.u_translator\.gfc", 16,
     ("g_translator[0].u_translator.word[0]$_DFF_PP0_.Q", 1.0), "clk"),
    ("translator hec", r"g_translator\[\d+\]\.u_translator\.hec", 16,
     ("g_translator[0].u_translator.word[1]$_DFF_PP0_.Q", 1.0), "clk"),
    ("table address", r"g_table\[\d\]\.u_table\.addr", 4,
     ("g_table[0].u_table.enable$_DFF_PP0_.Q", 1.0), "clk"),
    ("table write data", r"g_table\[\d\]\.u_table\.wdata", 4,
     ("g_table[0].u_table.write$_DFF_PP0_.Q", 1.0), "clk"),
    ("config fields", r"u_config\.(op|replica|addr|error|wdata_high|reg_addr|reg_wdata|table_rdata|read_low)", 6,
     ("u_config.busy$_DFFE_PP0P_.Q", 1.0 / 8), "clk"),
    ("copies sent", r"u_config\.copies_sent", 1,
     ("u_running_adder.window_event$_DFF_PP0_.Q", 1.0), "clk"),
]
# the tag array's rows load once per bank write, one row in 16
ROW_SHARE = 1.0 / 16
CLOCK_PIN = "u_running_adder.window_event$_DFF_PP0_.CLK"
FANOUT = 8


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_areas(path):
    text = open(path).read()
    return {m.group(1): float(m.group(2))
            for m in re.finditer(r"cell \((\w+)\) \{\s*area : ([\d.]+)", text)}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for kind, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        cells[name] = (kind, pins)
        for pin in ("Y", "X", "Q", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    return cells, driver


def hold_cells(cells, driver, flop):
    """The AND-OR-invert and inverter of a flop's recirculating multiplexer."""
    kind, pins = cells[flop]
    inverter = driver.get(pins.get("D"))
    if not inverter or not cells[inverter][0].startswith("sg13g2_inv"):
        return []
    aoi = driver.get(cells[inverter][1].get("A"))
    if not aoi or not cells[aoi][0].startswith("sg13g2_a22oi"):
        return []
    if pins.get("Q") not in cells[aoi][1].values():
        return []
    return [aoi, inverter]


def main():
    netlist, power_dir, liberty = sys.argv[1:4]
    areas = read_areas(liberty)
    cells, driver = read_netlist(netlist)
    activity = read_activity(power_dir + "/activity/activity.tcl")
    power = {}
    for line in open(power_dir + "/power/instances.tsv"):
        field = line.rstrip("\n").split("\t")
        if field[0] == "instance":
            continue
        power[field[0].lstrip("\\")] = (field[1], float(field[2]), float(field[3]))
    clock_rate = activity[CLOCK_PIN][0]
    released_power = sum(p[1] + p[2] for p in power.values()) + sum(float(line.split("\t")[4]) for line in open(power_dir + "/power/instances.tsv") if not line.startswith("instance"))

    def rate(pin):
        toggles, duty = activity[pin]
        return toggles / clock_rate

    # clock energy of a flip-flop per edge, from flip-flops that never load in the workload
    never = [name for name in cells if re.match(r"g_table\[\d\]\.u_table\.wdata|u_config\.(wdata_high|table_rdata)", name)]
    flop_clock = [power[n][1] / rate(n + ".CLK") for n in never]
    flop_clock_mean = sum(flop_clock) / len(flop_clock)

    # tree power per clocked sink, weighted by each sink's clock rate
    tree = sum(p[1] + p[2] for n, p in power.items() if n.startswith(("clkbuf", "clkload", "clock_")))
    gates = [n for n, p in power.items() if "gcp" in p[0]]
    tree += sum(power[n][2] for n in gates)
    sink_rate = 0.0
    for name, (kind, pins) in cells.items():
        if "dfrb" in kind and name + ".CLK" in activity:
            sink_rate += rate(name + ".CLK")
    sink_rate += 12 + len(gates)
    tree_per_sink = tree / sink_rate
    gate_clock = sum(power[n][1] for n in gates) / len(gates)

    print(f"flip-flop clock power at every edge: {flop_clock_mean * 1e6:.2f} uW "
          f"(range {min(flop_clock) * 1e6:.2f} to {max(flop_clock) * 1e6:.2f}, {len(flop_clock)} flip-flops)")
    print(f"clock tree power per clocked sink: {tree_per_sink * 1e6:.2f} uW ({tree * 1e3:.2f} mW over {sink_rate:.0f} sinks)")
    print(f"clock gate power at every edge: {gate_clock * 1e6:.2f} uW ({len(gates)} gates)")
    print()
    header = f"{'group':24s} {'flops':>6s} {'gates':>5s} {'now':>6s} {'load':>6s} {'hold':>6s} {'other':>6s} {'saved mW':>9s}"
    print(header)
    totals = collections.Counter()
    low = high = 0.0
    for group, pattern, gate_count, (pin, factor), parent in GROUPS:
        flops = [n for n, (kind, pins) in cells.items() if "dfrb" in kind and re.match(pattern, n)]
        if not flops:
            sys.exit(f"group {group}: no flip-flop matches {pattern}")
        now = sum(rate(n + ".CLK") for n in flops) / len(flops)
        if parent == "bank":
            load = now * ROW_SHARE
        else:
            load = activity[pin][1] * factor if factor else 0.0
        hold = []
        other = 0
        for flop in flops:
            found = hold_cells(cells, driver, flop)
            hold += found
            other += not found
        hold_power = sum(power[n][1] + power[n][2] for n in hold if n in power)
        gate_rate = now if parent == "bank" else 1.0
        buffers = gate_count * max(0, math.ceil(len(flops) / gate_count / FANOUT) - 1)
        saved_clock = len(flops) * (now - load)
        cost = gate_count * gate_rate * (gate_clock + tree_per_sink)
        saved = saved_clock * (flop_clock_mean + tree_per_sink) + hold_power - cost
        saved_low = saved_clock * (min(flop_clock) + 0.5 * tree_per_sink) - cost
        saved_high = saved_clock * (max(flop_clock) + 1.5 * tree_per_sink) + hold_power - cost
        low += saved_low
        high += saved_high
        totals["flops"] += len(flops)
        totals["gates"] += gate_count
        totals["hold"] += len(hold)
        totals["other"] += other
        totals["buffers"] += buffers
        totals["saved"] += saved
        print(f"{group:24s} {len(flops):6d} {gate_count:5d} {now:6.3f} {load:6.3f} {len(hold):6d} {other:6d} {saved * 1e3:9.2f}")
    print(f"{'total':24s} {totals['flops']:6d} {totals['gates']:5d} {'':6s} {'':6s} {totals['hold']:6d} {totals['other']:6d} {totals['saved'] * 1e3:9.2f}")
    print()
    print(f"power saved: {totals['saved'] * 1e3:.1f} mW, range {low * 1e3:.1f} to {high * 1e3:.1f} mW")

    # cells and area
    released = len(cells)
    area_now = sum(areas[kind] for kind, pins in cells.values())
    cell_area = 0.5 * (areas["sg13g2_a22oi_1"] + areas["sg13g2_inv_1"])
    # flip-flops whose hold is merged into other logic lose between none and one cell each
    merged = 0.5 * totals["other"]
    expected = released - totals["hold"] - merged + totals["gates"]
    area = area_now - totals["hold"] * cell_area - merged * areas["sg13g2_inv_1"] + totals["gates"] * areas["sg13g2_slgcp_1"]
    print(f"synthesized cells: {released} now, expected {expected:.0f} +/- {merged:.0f} "
          f"({totals['hold']} hold cells and about {merged:.0f} merged hold cells out, {totals['gates']} gates in)")
    print(f"synthesized cell area: {area_now:.0f} um2 now, expected {area:.0f} +/- {merged * areas['sg13g2_inv_1']:.0f} um2")
    print(f"tree buffers below gates whose groups pass the fanout of {FANOUT}: {totals['buffers']}, "
          f"{totals['buffers'] * areas['sg13g2_buf_2']:.0f} um2 at sg13g2_buf_2")
    print(f"workload power: {(released_power - totals['saved']) * 1e3:.1f} mW, range "
          f"{(released_power - high) * 1e3:.1f} to {(released_power - low) * 1e3:.1f} mW "
          f"(release 1.0: {released_power * 1e3:.2f} mW)")

if __name__ == "__main__":
    main()
