source [file dirname [info script]]/load.tcl
use_settings place

open_stage {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set block [ord::get_db_block]

# one balanced tree from the clock ports through the clock mux, gated branches included
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the spare flip-flops must hang on leaves of the free tree, with no clock gate above them
set spares_off_tree 0
set spares_gated 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set net [[$inst findITerm [dict get $scan_pins clock]] getNet]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
        incr spares_off_tree
        continue
    }
    while {$driver ne ""} {
        if {[string match *gcp* [[$driver getMaster] getName]]} {
            incr spares_gated
            break
        }
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }] 0]
        set driver [lindex [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
        if {[llength [$input getBTerms]] || [string match *clock_mux* [$driver getName]]} break
    }
}
if {$spares_off_tree} { error "$spares_off_tree spare flip-flops are not on a leaf of the clock tree" }
if {$spares_gated} { error "$spares_gated spare flip-flops sit behind a clock gate" }

# Delay cells between the clock mux and the first tree buffer make up the agreed
# insertion delay. Each round keeps the cell that comes nearest the aim without
# passing it, and a last cell may pass it if that ends nearer. The tree is timed on
# global routes, because placement estimates read its wires 0.17 ns slower than
# extraction.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$global_route_options
estimate_parasitics -global_routing
set root [clock_root_net]
set mux [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
set mux_box [$mux getBBox]
set mux_place [list [microns [$mux_box xMin]] [microns [expr {[$mux_box yMin] - 4 * [dbu $row_height]}]]]
set ports [port_registers $port_register_ports]
set probe [get_pins [[lindex $ports 0] getName]/[dict get $scan_pins clock]]
set start [measure_clock_tree slow $port_register_ports]
report_clock_tree $start
set offset [expr {[dict get $start mean] - [clock_latency $probe slow]}]

set added {}
set passing 0
while {!$passing} {
    set now [expr {[clock_latency $probe slow] + $offset}]
    set below ""
    set below_mean $now
    set above ""
    set above_mean 1e9
    foreach cell $root_delay_cells {
        global_route -start_incremental
        set inst [insert_buffer -net [[clock_root_net] getName] -buffer_cell $cell -location $mux_place \
            -buffer_name clock_delay -net_name clock_delay]
        global_route -end_incremental
        estimate_parasitics -global_routing
        set mean [expr {[clock_latency $probe slow] + $offset}]
        global_route -start_incremental
        remove_buffers [list $inst]
        global_route -end_incremental
        estimate_parasitics -global_routing
        if {$mean <= $insertion_aim && $mean > $below_mean} {
            set below $cell
            set below_mean $mean
        } elseif {$mean > $insertion_aim && $mean < $above_mean} {
            set above $cell
            set above_mean $mean
        }
    }
    if {$below ne ""} {
        set cell $below
    } elseif {$above ne "" && $above_mean - $insertion_aim < $insertion_aim - $now} {
        set cell $above
        set passing 1
    } else {
        break
    }
    global_route -start_incremental
    insert_buffer -net [[clock_root_net] getName] -buffer_cell $cell -location $mux_place \
        -buffer_name clock_delay -net_name clock_delay
    global_route -end_incremental
    estimate_parasitics -global_routing
    lappend added $cell
}
puts "[llength $added] delay cells at the root of the tree: [join $added {, }]"

detailed_placement
check_placement -verbose
global_route {*}$global_route_options
estimate_parasitics -global_routing

# A table reads in 6.4 ns at the slow corner, so its read into the capture registers
# at its pins keeps only about 0.2 ns at 7.50 ns when the macro is clocked with them.
# Each table macro's clock pin therefore moves to the net of the free tree, nearest to
# the pin, whose arrival leads the mean arrival of its capture registers by
# table_clock_lead to table_clock_lead_max. The macro's address and data inputs have
# nanoseconds of setup to spare, and their hold gains.
proc clock_driver {net} {
    lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0
}

proc capture_clock_pins {macro} {
    global scan_pins
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pins [get_pins [[$load getInst] getName]/[dict get $scan_pins clock]]
            }
        }
    }
    return $pins
}

# nets of the free tree below the root, each with its driver's output pin; the tree may
# start with inverters, and only the nets with the root's polarity are taken
proc free_tree_nets {} {
    set found {}
    set nets [list [list [clock_root_net] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
            set parity [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    if {!$parity} { lappend found [list [$out getNet] $out] }
                    lappend nets [list [$out getNet] $parity]
                }
            }
        }
    }
    return $found
}

# A candidate's distance is that of its nearest pin, since the macro's wire branches
# from there. Candidates are tried nearest first, and a try whose lead, own wire
# included, falls outside the bounds is taken back.
proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc table_lead {macro captures} {
    global macro_clock_pin
    expr {[tcl::mathop::+ {*}[lmap pin $captures { clock_latency $pin slow }]] / [llength $captures] \
        - [clock_latency [get_pins [$macro getName]/$macro_clock_pin] slow]}
}

# A macro's wire loads the net that it hangs on, and a try that makes a sink below that
# net, through clock gates too, later than the latest sink of the tree would widen the
# skew; it is taken back.
proc latest_below {net} {
    global scan_pins
    set latest 0.0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)|gcp} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq [dict get $scan_pins clock]} {
                set latest [expr {max($latest, [clock_latency [get_pins [$inst getName]/[dict get $scan_pins clock]] slow])}]
            }
        }
    }
    return $latest
}
set tree_latest [dict get [measure_clock_tree slow $port_register_ports] last]

# worst setup slack of the macro's reads into its capture registers
proc table_read_slack {macro} {
    set paths [find_timing_paths -from [get_cells [$macro getName]] -path_delay max -corner slow -group_path_count 1]
    get_property [lindex $paths 0] slack
}

set tree_nets {}
set removed {}
foreach item [free_tree_nets] {
    lassign $item net out
    lappend tree_nets [list $net [clock_latency [get_pins [[$out getInst] getName]/[[$out getMTerm] getName]] slow] \
        [lmap iterm [$net getITerms] { pin_place $iterm }]]
}
foreach macro [insts_of_master $table_macro] {
    set clock_iterm [$macro findITerm $macro_clock_pin]
    set captures [capture_clock_pins $macro]
    if {![llength $captures]} { error "no capture registers at [$macro getName]" }
    set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $captures { clock_latency $pin slow }]] / [llength $captures]}]
    lassign [pin_place $clock_iterm] x y
    set candidates {}
    foreach item $tree_nets {
        lassign $item net arrival places
        if {$net in $removed} continue
        set lead [expr {$capture_mean - $arrival}]
        # the macro's own wire takes up to about 0.3 ns of the lead
        if {$lead < $table_clock_lead || $lead > $table_clock_lead_max + 0.3} continue
        # the macro's pin must not take the net past the kit's fanout limit
        if {[llength [$net getITerms]] - 1 >= $clock_fanout_limit} continue
        set distance [tcl::mathfunc::min {*}[lmap place $places { expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)} }]]
        lappend candidates [list $distance $net]
    }
    set old [$clock_iterm getNet]
    set taken ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$table_clock_tries - 1}]] {
        lassign $candidate distance net
        global_route -start_incremental
        $clock_iterm disconnect
        $clock_iterm connect $net
        global_route -end_incremental
        estimate_parasitics -global_routing
        set lead [table_lead $macro $captures]
        set latest [latest_below $net]
        set spread [expr {$tree_latest - [clock_latency [get_pins [$macro getName]/$macro_clock_pin] slow]}]
        set reads [expr {$table_read_setup eq "" ? "" : [table_read_slack $macro]}]
        puts [format "  try %s %.1f um away: lead %.3f ns, its latest sink %.3f ns, skew to the macro %.3f ns, reads %s" \
            [$net getName] $distance $lead $latest $spread $reads]
        if {$lead >= $table_clock_lead && $lead <= $table_clock_lead_max && $latest <= $tree_latest
            && $spread <= $skew_limit - $clock_routing_skew && ($reads eq "" || $reads >= $table_read_setup)} {
            set taken $candidate
            break
        }
        global_route -start_incremental
        $clock_iterm disconnect
        $clock_iterm connect $old
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    if {$taken eq ""} { error "no tree net leads the capture registers of [$macro getName] by $table_clock_lead to $table_clock_lead_max ns" }

    # a leaf buffer that clocked the macro alone goes with it
    set driver [clock_driver $old]
    if {[llength [$old getITerms]] == 1 && [string match clkbuf* [[$driver getInst] getName]]} {
        set leaf [$driver getInst]
        global_route -start_incremental
        foreach iterm [$leaf getITerms] { if {[$iterm getNet] ne "NULL"} { $iterm disconnect } }
        odb::dbInst_destroy $leaf
        lappend removed $old
        odb::dbNet_destroy $old
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    puts [format "table clock lead %s: %.3f ns over %d capture registers, from %s %.1f um away" \
        [$macro getName] [table_lead $macro $captures] [llength $captures] [[lindex $taken 1] getName] [lindex $taken 0]]
}

# insertion delay and skew at both corners
set tree {}
foreach corner {slow fast} {
    dict set tree $corner [measure_clock_tree $corner $port_register_ports]
    report_clock_tree [dict get $tree $corner]
}
set slow [dict get $tree slow]
if {abs([dict get $slow mean] - $insertion_target) > $insertion_tolerance ||
    [dict get $slow last] > $insertion_limit || [dict get $slow skew] > $skew_limit - $clock_routing_skew} {
    error "the clock tree misses its insertion delay or skew at the slow corner"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage
