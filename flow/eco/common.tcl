source [file dirname [file dirname [file normalize [info script]]]]/load.tcl
use_settings place

set gate_limit 30

# the wiring check is the layout tool's own, from its hooks
if {[info procs wiring_faults] eq ""} {
    proc wiring_faults {} {
        error "the layout tool has no hook for a check of the routed wires"
    }
}

# the kit's Liberty fanout limit
set fanout_limit 8

# routed database in, incremental routing open before the first edit
proc open_eco {prefix} {
    global routing_layer_bottom routing_layer_top layer_adjustment eco_prefix eco_gates touched_nets
    open_stage {slow fast}
    set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set eco_prefix $prefix
    set eco_gates {}
    set touched_nets {}
    index_registers
}

# registers by the name that synthesis gave them, without its suffix
proc register_name {inst} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {}
}

proc index_registers {} {
    global registers
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set registers [register_name $inst] $inst
        }
    }
}

proc find_register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    dict get $registers $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    $iterm getNet
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc outputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }
}

proc inputs {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

# buffer, inverter or neither, from the Liberty view
proc passes {inst} {
    global pass_kind
    set master [[$inst getMaster] getName]
    if {![info exists pass_kind($master)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set pass_kind($master) ""
        if {$cell ne ""} {
            if {[get_property $cell is_buffer]} { set pass_kind($master) buffer }
            if {[get_property $cell is_inverter]} { set pass_kind($master) inverter }
        }
    }
    return $pass_kind($master)
}

# register pins that a net reaches through combinational cells, as {register pin}
proc endpoints {net} {
    global endpoint_memo
    if {[info exists endpoint_memo($net)]} { return $endpoint_memo($net) }
    set endpoint_memo($net) {}
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [list [register_name $inst] [[$iterm getMTerm] getName]]
        } else {
            foreach out [outputs $inst] { lappend found {*}[endpoints [$out getNet]] }
        }
    }
    set endpoint_memo($net) [lsort -unique $found]
}

proc iterm_endpoints {iterm} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [list [list [register_name $inst] [[$iterm getMTerm] getName]]]
    }
    set found {}
    foreach out [outputs $inst] { lappend found {*}[endpoints [$out getNet]] }
    lsort -unique $found
}

# Q_N of a flip-flop, connected to a net of its own where it drives nothing yet
proc inverted_output {inst name} {
    global eco_prefix touched_nets
    set iterm [$inst findITerm Q_N]
    if {$iterm eq "NULL"} { return "" }
    if {[$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    set net [odb::dbNet_create [ord::get_db_block] $eco_prefix$name]
    $iterm connect $net
    lappend touched_nets $net
    return $net
}

# the complement of a register: Q_N, or else a spare inverter
proc complement {inst name} {
    set net [inverted_output $inst $name]
    if {$net ne ""} { return $net }
    eco_gate $name inv A [pin_net $inst Q]
}

# net of a new gate's output
proc eco_net {name} {
    global eco_prefix touched_nets
    set net [odb::dbNet_create [ord::get_db_block] $eco_prefix$name]
    if {$net eq "NULL"} { error "net $eco_prefix$name exists already" }
    lappend touched_nets $net
    return $net
}

proc move_pin {iterm net} {
    global touched_nets endpoint_memo
    array unset endpoint_memo
    set inst [$iterm getInst]
    set dont_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { lappend touched_nets [$iterm getNet] }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $dont_touch
    lappend touched_nets $net
}

# a new gate: spare type, and the nets on its inputs; returns its output net
proc eco_gate {name type args} {
    global eco_gates
    if {[dict exists $eco_gates $name]} { error "gate $name given twice" }
    set net [eco_net $name]
    dict set eco_gates $name [dict create type $type output $net inputs $args]
    return $net
}

proc location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [microns $x] [microns $y]
}

proc spare_type {master} {
    if {[regexp {^sg13g2_(\w+?)_\d+$} [$master getName] -> type]} { return $type }
    return ""
}

# Free spares by function: every input on the net of a tie cell, the output on no load.
proc free_spares {} {
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} continue
        set pins [inputs $inst]
        if {![llength $pins]} continue
        set tied 1
        foreach iterm $pins {
            set net [$iterm getNet]
            if {$net eq "NULL"} { set tied 0; break }
            set source [driver $net]
            if {$source eq "" || [llength [inputs [$source getInst]]]} { set tied 0; break }
        }
        if {!$tied} continue
        set out [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$out eq ""} continue
        if {[$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} continue
        set box [$inst getBBox]
        dict lappend free [spare_type $master] [list $inst \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $free
}

# fixed points of each gate (pins of existing cells) and its neighbours among the new gates
proc gate_links {} {
    global eco_gates
    set driven_by {}
    dict for {name gate} $eco_gates {
        dict set driven_by [dict get $gate output] $name
    }
    set links {}
    dict for {name gate} $eco_gates {
        set fixed {}
        set neighbours {}
        foreach {pin net} [dict get $gate inputs] {
            if {[dict exists $driven_by $net]} {
                lappend neighbours [dict get $driven_by $net]
            } elseif {[set source [driver $net]] ne ""} {
                lappend fixed [location $source]
            }
        }
        set output [dict get $gate output]
        foreach iterm [loads $output] { lappend fixed [location $iterm] }
        dict for {other other_gate} $eco_gates {
            if {$output in [dict values [dict get $other_gate inputs]]} { lappend neighbours $other }
        }
        dict set links $name [dict create fixed $fixed neighbours $neighbours]
    }
    return $links
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc link_points {links name places} {
    set points [dict get $links $name fixed]
    foreach neighbour [dict get $links $name neighbours] {
        if {[dict exists $places $neighbour]} { lappend points [dict get $places $neighbour] }
    }
    return $points
}

proc wire_cost {point points} {
    set cost 0.0
    foreach other $points { set cost [expr {$cost + [distance $point $other]}] }
    return $cost
}

# the cluster of a spare, from its name
proc spare_cluster {spare} {
    if {![regexp {^spare_(\d+)_} [[lindex $spare 0] getName] -> cluster]} {
        error "[[lindex $spare 0] getName] is no spare cell"
    }
    return $cluster
}

# Each gate takes the free spare of its type with the least wire to its fixed pins and
# its neighbours, the gates with most fixed pins first; moves and swaps then shorten it.
# A gate named in same_cluster takes a spare of its anchor gate's cluster, after the
# rest, and stays there.
proc choose_spares {{same_cluster {}}} {
    global eco_gates spare_choice
    set links [gate_links]
    set pool [free_spares]

    # ideal places, from the fixed pins outwards
    set places {}
    for {set round 0} {$round < 30} {incr round} {
        dict for {name gate} $eco_gates {
            set points [link_points $links $name $places]
            if {[llength $points]} { dict set places $name [mean_point $points] }
        }
    }

    set order [lsort -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
    }}} [lmap name [dict keys $eco_gates] { list $name [dict get $links $name fixed] }]]
    set anchored [lmap item $order { expr {[dict exists $same_cluster [lindex $item 0]] ? $item : [continue]} }]
    set order [concat [lmap item $order { expr {[dict exists $same_cluster [lindex $item 0]] ? [continue] : $item} }] $anchored]
    set spare_choice {}
    foreach item $order {
        set name [lindex $item 0]
        set type [dict get $eco_gates $name type]
        if {![dict exists $pool $type] || ![llength [dict get $pool $type]]} {
            error "no free $type spare left for gate $name"
        }
        set cluster ""
        if {[dict exists $same_cluster $name]} {
            set cluster [spare_cluster [dict get $spare_choice [dict get $same_cluster $name]]]
        }
        set points [link_points $links $name $places]
        set best ""
        set best_cost 1e12
        set index 0
        foreach spare [dict get $pool $type] {
            set cost [wire_cost [lrange $spare 1 2] $points]
            if {$cost < $best_cost && ($cluster eq "" || [spare_cluster $spare] eq $cluster)} {
                set best_cost $cost
                set best $index
            }
            incr index
        }
        if {$best eq ""} { error "no free $type spare left in cluster $cluster for gate $name" }
        set spare [lindex [dict get $pool $type] $best]
        dict set pool $type [lreplace [dict get $pool $type] $best $best]
        dict set spare_choice $name $spare
        dict set places $name [lrange $spare 1 2]
    }

    for {set pass 0} {$pass < 4} {incr pass} {
        set changed 0
        dict for {name gate} $eco_gates {
            if {[dict exists $same_cluster $name]} continue
            set type [dict get $gate type]
            set current [dict get $spare_choice $name]
            set points [link_points $links $name $places]
            set best_cost [wire_cost [lrange $current 1 2] $points]
            set best ""
            set index 0
            foreach spare [dict get $pool $type] {
                set cost [wire_cost [lrange $spare 1 2] $points]
                if {$cost < $best_cost - 0.01} {
                    set best_cost $cost
                    set best $index
                }
                incr index
            }
            if {$best ne ""} {
                set spare [lindex [dict get $pool $type] $best]
                dict set pool $type [lreplace [dict get $pool $type] $best $best $current]
                dict set spare_choice $name $spare
                dict set places $name [lrange $spare 1 2]
                set changed 1
            }
            foreach other [dict keys $eco_gates] {
                if {$other eq $name || [dict get $eco_gates $other type] ne $type} continue
                if {[dict exists $same_cluster $other]} continue
                set mine [dict get $spare_choice $name]
                set theirs [dict get $spare_choice $other]
                set other_points [link_points $links $other $places]
                set now [expr {[wire_cost [lrange $mine 1 2] $points] + [wire_cost [lrange $theirs 1 2] $other_points]}]
                set swapped [expr {[wire_cost [lrange $theirs 1 2] $points] + [wire_cost [lrange $mine 1 2] $other_points]}]
                if {$swapped < $now - 0.01} {
                    dict set spare_choice $name $theirs
                    dict set spare_choice $other $mine
                    dict set places $name [lrange $theirs 1 2]
                    dict set places $other [lrange $mine 1 2]
                    set points [link_points $links $name $places]
                    set changed 1
                }
            }
        }
        if {!$changed} break
    }

    foreach name [dict keys $eco_gates] {
        set spare [dict get $spare_choice $name]
        set points [link_points $links $name $places]
        set far [tcl::mathfunc::max {*}[lmap point $points { distance [lrange $spare 1 2] $point }]]
        puts [format "spare %-18s %-7s gate %-12s at (%.1f, %.1f) um, farthest pin %.1f um, wire %.1f um" \
            [[lindex $spare 0] getName] [dict get $eco_gates $name type] $name {*}[lrange $spare 1 2] \
            $far [wire_cost [lrange $spare 1 2] $points]]
    }
}

# nets of a net's buffer tree with room for another load
proc tree_room {net} {
    global fanout_limit
    set room {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue candidate]
        set free [expr {$fanout_limit - [llength [loads $candidate]]}]
        if {$free > 0} { dict set room $candidate $free }
        foreach iterm [loads $candidate] {
            set inst [$iterm getInst]
            if {[passes $inst] eq "buffer" && ![is_register $inst]} {
                lappend queue {*}[lmap out [outputs $inst] { $out getNet }]
            }
        }
    }
    return $room
}

# A net already at the fanout limit lends a buffer of its tree instead.
proc roomy_net {net} {
    set room [tree_room $net]
    if {[dict size $room]} { return [lindex [dict keys $room] 0] }
    error "[$net getName] and its buffers are all at the fanout limit"
}

# Where a net's tree has too little room for the new loads, a spare buffer takes the
# load with the most setup slack off the net and drives the new gates as well. That
# load's path is then one buffer longer, so it is the one with the most time to spare.
proc relieve_full_nets {} {
    global eco_gates eco_prefix
    set wanted {}
    dict for {name gate} $eco_gates {
        dict for {pin net} [dict get $gate inputs] {
            if {![string match $eco_prefix* [$net getName]]} { dict incr wanted $net }
        }
    }
    set relief {}
    dict for {net count} $wanted {
        set free [tcl::mathop::+ 0 {*}[dict values [tree_room $net]]]
        if {$free >= $count} continue
        set best ""
        foreach iterm [loads $net] {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} { set slack 1e30 }
            if {$best eq "" || $slack > [lindex $best 1]} { set best [list $iterm $slack] }
        }
        set buffered [eco_gate relief[dict size $relief] buf A $net]
        puts [format "relief buffer on %s: room for %d of %d new loads, %s moved behind it (setup slack %.3f ns)" \
            [$net getName] $free $count [[[lindex $best 0] getInst] getName] [lindex $best 1]]
        move_pin [lindex $best 0] $buffered
        dict set relief $net $buffered
    }
    dict for {name gate} $eco_gates {
        dict for {pin net} [dict get $gate inputs] {
            if {[dict exists $relief $net] && ![string match relief* $name]} {
                dict set eco_gates $name inputs $pin [dict get $relief $net]
            }
        }
    }
}

# the chosen spares leave their tie nets for the gates' nets
proc connect_spares {} {
    global eco_gates spare_choice touched_nets
    dict for {name gate} $eco_gates {
        set inst [lindex [dict get $spare_choice $name] 0]
        set pins [dict get $gate inputs]
        set wanted [lsort [dict keys $pins]]
        set present [lsort [lmap iterm [inputs $inst] { [$iterm getMTerm] getName }]]
        if {$wanted ne $present} {
            error "gate $name gives pins $wanted, [$inst getName] has $present"
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
            if {[$iterm getNet] ne "NULL"} {
                lappend touched_nets [$iterm getNet]
                $iterm disconnect
            }
            if {[$iterm isOutputSignal]} {
                $iterm connect [dict get $gate output]
            } else {
                set net [roomy_net [dict get $pins [[$iterm getMTerm] getName]]]
                $iterm connect $net
                lappend touched_nets $net
            }
        }
        $inst setDoNotTouch $dont_touch
    }
}

proc report_gates {change} {
    global eco_gates gate_limit
    set kinds {}
    dict for {name gate} $eco_gates { dict incr kinds [dict get $gate type] }
    set count [dict size $eco_gates]
    puts "gates $change: $count ([join [lmap {type n} [lsort -stride 2 $kinds] { list $type $n }] {, }])"
    if {$count > $gate_limit} {
        error "change $change takes $count gates, more than $gate_limit"
    }
}

# Only the touched nets lose their wires, so the router takes them alone; no cell moves.
proc route_eco {} {
    global touched_nets routing_layer_bottom routing_layer_top
    set nets [lsort -unique $touched_nets]
    set rerouted 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "nets routed [llength $nets], $rerouted of them again"
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(STAGE_OUT)]_drc.rpt \
        -bottom_routing_layer $routing_layer_bottom -top_routing_layer $routing_layer_top
}

# a fault of any kind stops the stage, with the database kept aside
proc check_route {} {
    set antennas [check_antennas]
    set violations [detailed_route_num_drvs]
    set wiring [wiring_faults]
    puts "antenna violations $antennas"
    puts "router violations $violations"
    puts "wiring faults $wiring"
    if {$antennas || $violations || $wiring} {
        write_db [file rootname $::env(STAGE_OUT)]_failed.odb
        error "the change is not routed clean"
    }
}

proc save_eco {} {
    save_stage
    write_verilog [file rootname $::env(STAGE_OUT)].v
}

# timing on extracted wires at each corner's RC, and the worst paths through every new gate
proc report_eco {} {
    global platform_dir eco_gates spare_choice port_register_ports
    set rules $platform_dir/rcx_patterns.rules
    extract_corners $rules
    follow_tree
    extract_corners $rules
    report_corners
    foreach corner {slow fast} {
        report_clock_tree [measure_clock_tree $corner $port_register_ports]
    }

    set pins {}
    dict for {name gate} $eco_gates {
        set inst [lindex [dict get $spare_choice $name] 0]
        set out [lindex [outputs $inst] 0]
        set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
        lappend pins $pin
        puts [format "gate %-12s %-18s setup %7.3f ns, hold %6.3f ns" $name [$inst getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    report_checks -through $pins -path_delay max -corner slow -group_path_count 10 -format end
    report_checks -through $pins -path_delay min -corner fast -group_path_count 5 -format end
    report_checks -through $pins -path_delay max -corner slow -fields {fanout cap slew} -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
