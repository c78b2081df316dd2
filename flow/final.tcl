source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl

open_stage {slow fast}

# fill cells in every gap, on the supplies with the rest
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v

# timing on extracted wires, for our own view only; sign-off extracts its own
# The mean clock arrival that the constraints read needs parasitics, and the loads that
# they set are timed right only once the layout is extracted again.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
follow_tree
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners
foreach corner {slow fast} {
    report_clock_tree [measure_clock_tree $corner $port_register_ports]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
