# Room for the stepping B changes on a placed stage, clocks ideal and wires estimated
# from the placement, with the layout constraints (FLOW_SDC), which time change 1's paths
# against its reserve: the worst setup slack from or into each change's registers, as
# the final stage reports it on the routed design
source flow/load.tcl
use_settings place
use_settings design
open_stage
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement
foreach {label direction patterns} $eco_paths {
    set cells [get_cells $patterns]
    if {![llength $cells]} { error "no cell matches $patterns" }
    set ends [find_timing_paths -path_delay max -$direction $cells -group_path_count 1 \
        {*}[expr {$direction eq "from" ? [list -to [all_registers -data_pins]] : ""}]]
    if {![llength $ends]} { error "no timed path $direction $patterns" }
    puts [format "room for %s: %d registers, worst setup slack %.3f ns" $label [llength $cells] \
        [get_property [lindex $ends 0] slack]]
}
