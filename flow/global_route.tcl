source [file dirname [info script]]/load.tcl
use_settings place

open_stage {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# an edge left short of tracks stops the stage
set congestion [file rootname $::env(STAGE_OUT)]_congestion.rpt
global_route -congestion_report_file $congestion -verbose {*}$global_route_options

# Hold is left to the detailed routing stage, where it is repaired on extracted wires.
# Repaired here on the estimates, it still came out 0.05 ns short, and the incremental
# route of its buffers added overflow that no later step removed.
estimate_parasitics -global_routing
follow_tree
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

save_stage
