source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/repair.tcl

open_stage {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement
follow_tree
estimate_parasitics -placement
report_corners

# limits, setup, then hold at both corners, SRAM inputs included; the tree stays as built
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# scan_en must still reach the scan flip-flops through a buffer tree
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach inst $loads {
            if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
            incr buffers
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { lappend next [$iterm getNet] }
            }
        }
    }
    set nets $next
}
puts "scan_en tree: $buffers buffers, largest fanout $widest"

foreach corner {slow fast} {
    report_clock_tree [measure_clock_tree $corner $port_register_ports]
}
report_corners
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

save_stage
