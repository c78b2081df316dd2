kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# the block's share of the 2% per rail; the chip keeps 0.5% up to the block
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports at 7.5 ns; outputs hold 0.55 ns past the mean clock arrival
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "slot_sync"
modes = ["func"]
input_ns = [0.0, 3.35]

[[timing.port]]
name = "queue_ready"
modes = ["func"]
output_ns = [-0.55, 4.06]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.55, 2.65]

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# throughput
[[goal]]
figure = "bench_cells_per_slot"
min = 16.0

[[goal]]
figure = "bench_copies_per_slot"
min = 16.0

# outline of the compact derivative, about 15% below the base die
[[goal]]
figure = "die_area_um2"
max = 3150000.0
