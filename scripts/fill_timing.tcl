# Every timing end point of a routed design at one corner, on given parasitics: its
# required time, arrival and slack, for scripts/fill_bound.py, which sets a run on the
# parasitics with fill's capacitance added against one on the parasitics as they are.
# FILL_CHECK is max (setup) or min (hold); FILL_TABLE receives one line per end point.
# Any reading that fails, or a design with no end point, ends the run with FAIL.
set reading ""
if {[catch {
    foreach reading $::env(FILL_LEFS) { read_lef $reading }
    foreach reading $::env(FILL_LIBERTY) { read_liberty $reading }
    set reading $::env(FILL_DEF)
    read_def $reading
    set reading $::env(FILL_SPEF)
    read_spef $reading
    set reading $::env(FILL_SDC)
    set ::clock_tree_built 1
    read_sdc $reading
    set_propagated_clock [all_clocks]
} message]} {
    puts "FAIL reading $reading: $message"
    exit 1
}

set check $::env(FILL_CHECK)
if {$check ni {max min}} {
    puts "FAIL: FILL_CHECK is $check, not max or min"
    exit 1
}
set out [open $::env(FILL_TABLE) w]
set count 0
foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    # slack is required minus arrival for setup, arrival minus required for hold
    set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
    puts $out [format "%s\t%.4f\t%.4f\t%.4f" $pin $required $arrival $slack]
    incr count
}
close $out
if {$count == 0} {
    puts "FAIL: no timing end point"
    exit 1
}
puts "end points: $count"
report_worst_slack -$check -digits 4
