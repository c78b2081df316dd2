# speed grade: 7.50 ns (133.3 MHz), or 8.51 ns (117.5 MHz) where CORE_PERIOD says so
set period 7.50
if {[info exists ::env(CORE_PERIOD)]} {
    set period $::env(CORE_PERIOD)
}

# Boundary budgets of each grade. The port blocks and the routing fabric take their
# share of each path in proportion to the period, rounded in the block's disfavour.
if {$period == 7.50} {
    set ingress_budget 3.0
    set strobe_budget 3.35
    set ready_budget 4.06
    set copies_budget 2.65
} elseif {$period == 8.51} {
    set ingress_budget 3.4
    set strobe_budget 3.8
    set ready_budget 4.6
    set copies_budget 3.0
} else {
    error "no boundary budgets for a core period of $period ns"
}

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode selects clk at the clock mux and uses the reset synchroniser
set_case_analysis 0 [get_ports test_mode]
# no shift in functional mode, so the clock gates follow their own enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress streams
set ingress [get_ports {in_data[*] in_valid[*] in_soc[*]}]
set_input_delay {*}$outside -max $ingress_budget $ingress
set_input_delay {*}$outside -min 0.0 $ingress

# slot strobe
set_input_delay {*}$outside -max $strobe_budget [get_ports slot_sync]
set_input_delay {*}$outside -min 0.0 [get_ports slot_sync]

# queue ready
set_output_delay {*}$outside -max $ready_budget [get_ports queue_ready]
# Outputs hold 0.55 ns past this block's mean clock arrival: neighbours built
# within the 0.25 ns insertion tolerance can capture up to 0.5 ns later, plus
# the 50 ps hold uncertainty.
set_output_delay {*}$outside -min -0.55 [get_ports queue_ready]

# copy streams
set copies [get_ports {out_data[*] out_valid[*] out_soc[*]}]
set_output_delay {*}$outside -max $copies_budget $copies
# the same hold past the mean arrival as queue_ready
set_output_delay {*}$outside -min -0.55 $copies

# reset
# rst_n is asynchronous at the pin and enters through the two-flop synchroniser, so its
# wire is bounded to one period rather than timed against a clock edge.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# the synchroniser resolves any edge of rst_n, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# scan ports
# The chains carry nothing in this mode, but the pins stay timed: scan_in with the
# ingress budget and scan_out with the copy streams' budget, as their neighbours.
set_input_delay {*}$outside -max $ingress_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $copies_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
