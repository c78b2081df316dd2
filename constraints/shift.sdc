set period 40.0

# scan shift clock
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode selects scan_clk at the clock mux and bypasses the reset synchroniser
set_case_analysis 1 [get_ports test_mode]
# every flip-flop loads its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n reaches the registers directly in this mode and is still asynchronous at the
# pin, so its wire is bounded to one core clock period of the speed grade.
set core_period 7.50
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is held inactive while the chains shift, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# functional ports
# Nothing is captured from these pins while scan_en is high, and the outputs are not
# compared, but they keep their functional budgets against the shift clock so that
# every port stays timed.
set ingress [get_ports {in_data[*] in_valid[*] in_soc[*]}]
set_input_delay {*}$outside -max 3.4 $ingress
set_input_delay {*}$outside -min 0.0 $ingress
set_input_delay {*}$outside -max 3.8 [get_ports slot_sync]
set_input_delay {*}$outside -min 0.0 [get_ports slot_sync]
set_output_delay {*}$outside -max 4.6 [get_ports queue_ready]
set_output_delay {*}$outside -min 0.0 [get_ports queue_ready]
set copies [get_ports {out_data[*] out_valid[*] out_soc[*]}]
set_output_delay {*}$outside -max 3.0 $copies
set_output_delay {*}$outside -min 0.0 $copies
