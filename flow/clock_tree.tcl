source [file dirname [info script]]/load.tcl
source $flow_dir/settings/place.tcl

open_stage {slow fast}
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set block [ord::get_db_block]

# one balanced tree from the clock ports through the clock mux, gated branches included
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_skew $clock_max_skew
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

# insertion delay and skew at both corners
set tree {}
foreach corner {slow fast} {
    dict set tree $corner [measure_clock_tree $corner $port_register_ports]
    report_clock_tree [dict get $tree $corner]
}
set slow [dict get $tree slow]
if {abs([dict get $slow mean] - $insertion_target) > $insertion_tolerance ||
    [dict get $slow last] > $insertion_limit || [dict get $slow skew] > $skew_limit} {
    error "the clock tree misses its insertion delay or skew at the slow corner"
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage
