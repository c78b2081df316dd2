source [file dirname [info script]]/load.tcl
use_settings place
use_settings design

open_stage {slow fast}

# fill cells in every gap, on the supplies with the rest
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v

# timing on wires extracted as sign-off extracts them, at each corner's RC, for our own
# view only. The mean clock arrival that the constraints read needs parasitics, and the
# loads that they set are timed right only once the parasitics are read again.
extract_corners $platform_dir/rcx_patterns.rules
follow_tree
extract_corners $platform_dir/rcx_patterns.rules
report_corners
foreach corner {slow fast} {
    report_clock_tree [measure_clock_tree $corner $port_register_ports]
}
report_gating
report_clock_structure
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# room for the stepping B changes, which can neither resize nor buffer; change 1's
# paths are timed against the layout's reserve for it
foreach {label direction patterns} $eco_paths {
    set cells [get_cells $patterns]
    if {![llength $cells]} { error "no cell matches $patterns" }
    set ends [find_timing_paths -path_delay max -corner slow -$direction $cells -group_path_count 1 \
        {*}[expr {$direction eq "from" ? [list -to [all_registers -data_pins]] : ""}]]
    if {![llength $ends]} { error "no timed path $direction $patterns" }
    puts [format "room for %s: %d registers, worst setup slack %.3f ns" $label [llength $cells] \
        [get_property [lindex $ends 0] slack]]
}
