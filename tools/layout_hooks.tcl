# Global routing keeps to the tracks. When its rounds stall, laypnr would otherwise
# route the upper layers off their tracks at the rules' least pitch (GRT-9013), which
# left more overflow than it cured.
set global_route_options {-keep_to_tracks}

# Repair on the routed design, each check on its own corner's capacitance: setup, slew
# and load on the slow corner's, then hold on the fast corner's, since one extraction
# serves every corner of the session. Each round places and routes its cells, extracts
# again and is undone if it made things worse. Every net is priced exactly, as the
# quick reading of the others is up to 2 % off.
proc repair_routed {setup_rules hold_rules} {
    global hold_margin routed_setup_margin slew_margin cap_margin routing_layer_bottom routing_layer_top
    set route_args [list -bottom_routing_layer $routing_layer_bottom -top_routing_layer $routing_layer_top]
    repair_routed_timing -skip_hold -setup_margin $routed_setup_margin \
        -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -extract_args [list -ext_model_file $setup_rules -exact] -route_args $route_args
    repair_routed_timing -skip_design -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $hold_rules -exact] -route_args $route_args
}

# The engine of the older commits reads the capacitance of wires over the macros 6 %
# above sign-off's extraction, and the default one 13 % above (run 33).
proc match_signoff_extraction {} {
    set_extraction_version e6c046fa
}

# Opens, dead ends, rings and joints of the routed wires, found by metal alone; returns
# the fault count.
proc wiring_faults {} {
    check_wiring
}
