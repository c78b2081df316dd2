# Global routing keeps to the tracks. When its rounds stall, laypnr would otherwise
# route the upper layers off their tracks at the rules' least pitch (GRT-9013), which
# left more overflow than it cured.
set global_route_options {-keep_to_tracks}

# Repair on the routed design, hold and the slew and capacitance limits with the
# margins of placement: each round places and routes its cells, extracts again and is
# undone if it made things worse.
proc repair_routed {rules} {
    global hold_margin routed_setup_margin slew_margin cap_margin routing_layer_bottom routing_layer_top
    repair_routed_timing -hold_margin $hold_margin -setup_margin $routed_setup_margin \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $routing_layer_bottom -top_routing_layer $routing_layer_top]
}

# Opens, dead ends, rings and joints of the routed wires, found by metal alone; returns
# the fault count.
proc wiring_faults {} {
    check_wiring
}
