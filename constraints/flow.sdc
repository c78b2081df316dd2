# Layout is built to the faster of the two speed grades, 7.50 ns (133.3 MHz), whose
# budgets are also the stricter at every port. The 8.51 ns grade is signed off on the
# same layout with constraints/func.sdc.
set core_period 7.50
set shift_period 40.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# Layout sees both modes at once, with test_mode and scan_en free so that repair also
# sees the shift paths. The clock mux passes one clock at a time, so no path runs
# between the two.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set shift_outside [at_mean_arrival scan_clk]

# ingress streams and slot strobe
set ingress [get_ports {in_data[*] in_valid[*] in_soc[*]}]
set_input_delay {*}$core_outside -max 3.0 $ingress
set_input_delay {*}$core_outside -min 0.0 $ingress
set_input_delay {*}$core_outside -max 3.35 [get_ports slot_sync]
set_input_delay {*}$core_outside -min 0.0 [get_ports slot_sync]

# queue ready and copy streams
set_output_delay {*}$core_outside -max 4.06 [get_ports queue_ready]
# Outputs hold 0.55 ns past this block's mean clock arrival: neighbours built
# within the 0.25 ns insertion tolerance can capture up to 0.5 ns later, plus
# the 50 ps hold uncertainty.
set_output_delay {*}$core_outside -min -0.55 [get_ports queue_ready]
set copies [get_ports {out_data[*] out_valid[*] out_soc[*]}]
set_output_delay {*}$core_outside -max 2.65 $copies
# the same hold past the mean arrival as queue_ready
set_output_delay {*}$core_outside -min -0.55 $copies

# scan ports and test controls
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$shift_outside -max 16.0 $scan_inputs
set_input_delay {*}$shift_outside -min 0.0 $scan_inputs
set_output_delay {*}$shift_outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin, so its wire is bounded to one core clock period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# the synchroniser resolves any edge of rst_n, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# room for stepping B
# The reserved-output change puts a decrement of spare gates between these registers
# and their loads, and a metal-only change can neither resize nor buffer. Its spare
# gates and their wires took 2.4 ns on the routed database, and a spare gate's wire on
# a tapped net took up to 0.2 ns from the paths already there, so layout holds these
# paths 2.6 ns inside the clock. Sign-off's constraints time them against the clock alone.
set reserve_registers [get_cells {u_running_adder.run_count* u_running_adder.run_total* \
    u_running_adder.reserve_out15* u_running_adder.prefix?0??0?*}]
set_max_delay [expr {$core_period - 0.26 - 2.6}] -from $reserve_registers

# The invalid-entry change taps these registers for its sticky flag, and its wire
# loads their nets and slows every path that already starts there: the flag gate of
# release 1.0 added 934 um to slot_cycle[4] and took 0.2 ns from its path into a table
# address. Layout holds all paths from the tapped registers 0.5 ns inside the clock.
# A design with the change in its RTL (constraints/flow_s.sdc) has no such reserve.
if {![info exists change2_in_rtl] || !$change2_in_rtl} {
    set flag_registers [get_cells {u_ingress.slot_cycle* u_running_adder.out_active* \
        g_table*.u_table.entry?31?*}]
    set_max_delay [expr {$core_period - 0.26 - 0.5}] -from $flag_registers
}
