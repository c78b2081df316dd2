set corner $::env(CLOCK_CORNER)
set failures 0
set lines {}

# the report goes to its own file, apart from the tool's messages
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

proc fail {text} {
    global failures
    say "FAIL $text"
    incr failures
}

proc finish {} {
    global failures corner lines
    say "check_clock_tree $corner [expr {$failures ? {FAIL} : {PASS}}]"
    set report [open $::env(CLOCK_REPORT) w]
    puts $report [join $lines \n]
    close $report
    exit [expr {$failures ? 1 : 0}]
}

# design, views and parasitics
set reading ""
if {[catch {
    foreach reading $::env(CLOCK_LEFS) { read_lef $reading }
    foreach reading $::env(CLOCK_LIBERTY) { read_liberty $reading }
    set reading $::env(CLOCK_DEF)
    read_def $reading
    set reading $::env(CLOCK_SDC)
    read_sdc $reading
    if {$::env(CLOCK_SPEF) ne ""} {
        set reading $::env(CLOCK_SPEF)
        read_spef $reading
    } else {
        # wires priced on the layers that the router will use
        set reading "the placement"
        source $::env(PLATFORM_DIR)/setRC.tcl
        source flow/settings/route.tcl
        set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
        estimate_parasitics -placement
    }
} message]} {
    fail "cannot read $reading: $message"
    finish
}
set parasitics [expr {$::env(CLOCK_SPEF) ne "" ? "from $::env(CLOCK_SPEF)" : "estimated from placement"}]

# The tree is judged on nominal arrivals. The SDC's OCV derates belong to the path
# checks, and here they would count 10% of the insertion delay as skew.
unset_timing_derate
set_propagated_clock [all_clocks]

# clock sinks, registers and macros alike
set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [get_full_name [get_cells -of_objects $pin]]
}
if {[dict size $sinks] == 0} {
    fail "no clock sinks"
    finish
}

# registers at the functional ports
set port_cells {}
foreach pin [get_fanout -from [get_ports {in_* slot_sync}] -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {out_* queue_ready}] -startpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# rising-edge arrival at every sink
set arrivals {}
set unclocked {}
dict for {pin cell} $sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $pin
        continue
    }
    set kind [expr {[[[$block findInst $cell] getMaster] getType] eq "BLOCK" ? "macro" :
        [dict exists $port_cells $cell] ? "port" : "register"}]
    lappend arrivals [list $arrival $pin $kind]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks without a clock arrival, such as [lindex $unclocked 0]"
}
if {[llength $arrivals] == 0} { finish }
set arrivals [lsort -real -index 0 $arrivals]
set port_arrivals [lmap item $arrivals { expr {[lindex $item 2] eq "port" ? $item : [continue]} }]
set macro_arrivals [lmap item $arrivals { expr {[lindex $item 2] eq "macro" ? $item : [continue]} }]
if {[llength $port_arrivals] == 0} {
    fail "no registers on port paths"
    finish
}

set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set port_earliest [lindex $port_arrivals 0]
set port_latest [lindex $port_arrivals end]
set port_mean [expr {[tcl::mathop::+ {*}[lmap item $port_arrivals { lindex $item 0 }]] / [llength $port_arrivals]}]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

say [format "corner %s: %d clock sinks (%d macro clock pins), %d port registers, parasitics %s" \
    $corner [llength $arrivals] [llength $macro_arrivals] [llength $port_arrivals] $parasitics]
say [format "insertion delay, mean over port registers: %.3f ns" $port_mean]
say [format "insertion delay, latest sink: %.3f ns at %s" {*}[lrange $latest 0 1]]
say [format "insertion delay, earliest sink: %.3f ns at %s" {*}[lrange $earliest 0 1]]
say [format "skew over all sinks: %.3f ns" $skew]
say [format "port registers, earliest arrival: %.3f ns at %s" {*}[lrange $port_earliest 0 1]]
say [format "port registers, latest arrival: %.3f ns at %s" {*}[lrange $port_latest 0 1]]
if {[llength $macro_arrivals]} {
    say [format "macro clock pins, earliest and latest arrival: %.3f and %.3f ns" \
        [lindex $macro_arrivals 0 0] [lindex $macro_arrivals end 0]]
}

# limits, at the corner that carries them
if {$::env(CLOCK_LIMITS) ne ""} {
    lassign $::env(CLOCK_LIMITS) insertion_max skew_max target tolerance
    if {[lindex $latest 0] > $insertion_max} {
        fail [format "insertion delay %.3f ns over %.2f ns" [lindex $latest 0] $insertion_max]
    }
    if {abs($port_mean - $target) > $tolerance} {
        fail [format "mean insertion delay %.3f ns outside %.2f +- %.2f ns" $port_mean $target $tolerance]
    }
    if {$skew > $skew_max} {
        fail [format "skew %.3f ns over %.2f ns" $skew $skew_max]
    }
}
finish
