source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set spef $::env(VIEW_DIR)/copynet_[corner_name $corner].spef

# One corner in the session, as sign-off times each: the port budgets count from the
# register nearest that corner's mean clock arrival, which needs the parasitics, and
# the loads that the mode sets need them read again.
read_layout [list $corner]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

if {[info exists ::env(VIEW_MODE_OUT)]} {
    write_sdc -digits 4 $::env(VIEW_MODE_OUT)
}

# worst and total negative slack, to compare the written mode with its source
set report [open $::env(VIEW_REPORT) w]
puts $report [format "%s setup %.4f %.4f hold %.4f %.4f" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
