source [file dirname [info script]]/load.tcl
use_settings place
use_settings repair
use_settings design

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
repair_timing -hold -hold_margin $placement_hold_margin
set mended [restore_port_buffers sg13g2_buf_1]
puts "ports whose buffer repair went round: [llength $mended] [join $mended {, }]"

# The chains were stitched by location before the tree, so most hops joined registers
# on different leaves, whose arrivals differ, and hold repair buffered those scan
# inputs. Each chain keeps its registers and is stitched again leaf by leaf, the
# leaves in the order in which the chain first reached them and, within a leaf, the
# registers in their old order. This comes after the repair, so that sizing and setup
# repair see the netlist of before; the hold cells of the old scan inputs then drive
# nothing and are removed, and the routed repair mends hold on the new ones.
set block [ord::get_db_block]
set twins [lsort -unique [dict values $scan_twin]]
set scan_data [dict get $scan_pins scan_data]
set output [dict get $scan_pins output]
set clock_pin [dict get $scan_pins clock]
set passing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {pattern pins} $chain_buffers {
        if {[string match $pattern $master]} { dict set passing $inst $pins }
    }
}

# the register or port that feeds a net through chain cells, and the pin where the way leaves it
proc chain_source {net passing} {
    set reader ""
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $reader] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![dict exists $passing $driver]} { return [list register $driver $reader] }
        set reader [$driver findITerm [lindex [dict get $passing $driver] 0]]
        set net [$reader getNet]
    }
}

# each register's successor in its chain, and the first of each chain
set first {}
set successor {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    lassign [chain_source [[$inst findITerm $scan_data] getNet] $passing] kind source
    if {$kind eq "port"} {
        dict set first [$source getName] $inst
    } else {
        dict set successor $source $inst
    }
}

set hops_before 0
set hops_after 0
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inst [dict get $first "scan_in\[$chain\]"]
    set head [[$inst findITerm $scan_data] getNet]
    set order [list $inst]
    while {[dict exists $successor $inst]} {
        set inst [dict get $successor $inst]
        lappend order $inst
    }

    # The last register stays last, so the way to scan_out keeps its cells: it can pass
    # through the buffer of a functional output port, whose input must not move.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    lassign [chain_source [$bterm getNet] $passing] kind source
    if {$source ne [lindex $order end]} { error "chain $chain does not end at scan_out\[$chain\]" }
    set last $source

    set leaves {}
    set previous ""
    foreach inst $order {
        set leaf [[$inst findITerm $clock_pin] getNet]
        if {$leaf ne $previous} { incr hops_before }
        set previous $leaf
        dict lappend leaves [$leaf getName] $inst
    }
    set order [concat {*}[dict values $leaves]]
    set order [concat [lsearch -all -inline -not -exact $order $last] [list $last]]
    set previous ""
    foreach inst $order {
        set leaf [[$inst findITerm $clock_pin] getNet]
        if {$leaf ne $previous} { incr hops_after }
        set previous $leaf
    }

    # old scan inputs off, new ones on
    set stale {}
    foreach inst $order {
        set iterm [$inst findITerm $scan_data]
        lappend stale [$iterm getNet]
        $iterm disconnect
    }
    set net $head
    foreach inst $order {
        [$inst findITerm $scan_data] connect $net
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_$output"]
            [$inst findITerm $output] connect $net
        }
    }

    # chain cells that now drive nothing, back to the register that fed them
    while {[llength $stale]} {
        set net [lindex $stale end]
        set stale [lrange $stale 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $passing $inst]} {
                lappend stale [[$inst findITerm [lindex [dict get $passing $inst] 0]] getNet]
                dict unset passing $inst
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
}
puts "scan chains by leaf: $hops_before leaves entered before, $hops_after after; $removed chain cells removed"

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
