source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set spef $views/copynet_[corner_name $corner].spef

# one corner alone in the session, so that no other corner's delays reach the model
read_layout [list $corner]

# The rules hold one nominal model, so each corner scales its capacitance by the
# SPEF's unit.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_WORK)/nominal_$corner.spef
set scale [dict get $corner_capacitance $corner]
set input [open $::env(VIEW_WORK)/nominal_$corner.spef]
set text [read $input]
close $input
if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $text -> unit unit_name]} {
    error "no C_UNIT in the extracted SPEF"
}
set output [open $spef w]
puts -nonewline $output [regsub {\*C_UNIT[^\n]*} $text "*C_UNIT [expr {$unit * $scale}] $unit_name"]
close $output
file delete $::env(VIEW_WORK)/nominal_$corner.spef
read_spef $spef

# Both modes as the layout saw them, without the port drivers, which the model would
# count into every arc (the clock port's into each clock-to-output).
set ::env(FLOW_SDC) $::env(VIEW_WORK)/model_$corner.sdc
filter_sdc $::env(VIEW_SDC) $::env(FLOW_SDC) {set_driving_cell}
follow_tree
read_spef $spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The model writer drives test_mode with a transition of its own, whatever the session
# sets, and counts the select's slew at the clock mux into the late latency of every
# clock arc (40 ps at the slow corner where test_mode reaches the select unbuffered).
# test_mode is held still in both modes, so its arc through the select is cut here.
set clock_mux [get_cells u_clock_mux.u_cell]
if {![llength $clock_mux]} {
    error "no clock mux u_clock_mux.u_cell"
}
set_disable_timing -from S -to X $clock_mux

write_timing_model -corner $corner -library_name copynet_[corner_name $corner] -cell_name copynet \
    $views/copynet_[corner_name $corner].lib
