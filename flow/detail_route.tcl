source [file dirname [info script]]/load.tcl
use_settings place
use_settings repair

open_stage {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

set violations [file rootname $::env(STAGE_OUT)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $routing_layer_bottom \
    -top_routing_layer $routing_layer_top

# antennas the router could not cure get diodes or repeaters, and the touched nets are routed again
if {[check_antennas]} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $violations -bottom_routing_layer $routing_layer_bottom \
        -top_routing_layer $routing_layer_top
}

# setup, hold and limits on extracted wires at each corner's capacitance, as sign-off
# reads them; new cells are placed and routed in place
set rules $platform_dir/rcx_patterns.rules
extract_corners $rules
follow_tree
extract_corners $rules
report_corners
repair_routed [corner_rules $rules slow] [corner_rules $rules fast]
extract_corners $rules
report_corners

puts "antenna violations [check_antennas]"
puts "router violations [detailed_route_num_drvs]"

save_stage
