source [file dirname [info script]]/load.tcl
source $flow_dir/settings/spares.tcl
source $flow_dir/settings/design.tcl
source $flow_dir/settings/scan.tcl

open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# the tree's root: the output of the clock mux, the cell that both clock ports reach
proc port_readers {port} {
    lmap iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] { $iterm getInst }
}
set clock_mux ""
foreach inst [port_readers clk] {
    if {$inst in [port_readers scan_clk]} { set clock_mux $inst }
}
if {$clock_mux eq ""} { error "no cell joins clk and scan_clk" }
foreach iterm [$clock_mux getITerms] {
    if {[$iterm isOutputSignal]} { set clock_net [$iterm getNet] }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# free places: inside a row and clear of the macros
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc is_free {x y} {
    global rows spare_spread
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 + $spare_spread && $x <= $x1 - $spare_spread && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# cluster places: the grid, then the queue channels
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $spare_pitch))}]
set lines [expr {int(ceil([microns [$core dy]] / $spare_pitch))}]
set step_x [expr {[microns [$core dx]] / $columns}]
set step_y [expr {[microns [$core dy]] / $lines}]
set places {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
        set x [expr {$core_x + ($i + 0.5) * $step_x}]
        set y [expr {$core_y + ($j + 0.5) * $step_y}]
        if {[is_free $x $y]} { lappend places [list $x $y] }
    }
}
set grid_clusters [llength $places]

set upright {}
set mirrored {}
foreach inst [insts_of_master $queue_macro] {
    if {[$inst getOrient] eq "R0"} { lappend upright $inst } else { lappend mirrored $inst }
}
foreach upper $upright {
    set top [microns [[$upper getBBox] yMin]]
    set bottom ""
    foreach lower $mirrored {
        set edge [microns [[$lower getBBox] yMax]]
        if {$edge < $top && ($bottom eq "" || $edge > $bottom)} { set bottom $edge }
    }
    set y [expr {($top + $bottom) / 2}]
    set x0 [microns [[$upper getBBox] xMin]]
    set width [microns [[$upper getBBox] dx]]
    for {set k 0} {$k < $channel_clusters} {incr k} {
        lappend places [list [expr {$x0 + ($k + 0.5) * $width / $channel_clusters}] $y]
    }
}
set channel_total [expr {[llength $places] - $grid_clusters}]

# more clusters where a placed cell is still too far from one
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getName]]
}
set limit [expr {$spare_reach - $spare_spread}]
set nearest [lrepeat [llength $logic] 1e9]
set pending $places
set added 0
while {[llength $pending]} {
    foreach place $pending {
        lassign $place px py
        set index 0
        foreach cell $logic {
            set distance [expr {hypot([lindex $cell 0] - $px, [lindex $cell 1] - $py)}]
            if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
            incr index
        }
    }
    set pending {}
    set worst 0.0
    set index 0
    foreach distance $nearest {
        if {$distance > $limit && $distance > $worst} {
            set worst $distance
            set far [lindex $logic $index]
        }
        incr index
    }
    if {$worst > 0} {
        set place [lrange $far 0 1]
        lappend places $place
        lappend pending $place
        incr added
    }
}

# translators
set translator_places {}
foreach cell $logic {
    foreach pattern $translator_cells {
        if {[string match $pattern [lindex $cell 2]]} { lappend translator_places [lrange $cell 0 1] }
    }
}

proc input_pins {master} {
    lmap mterm [$master getMTerms] {
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    return $net
}

# each cluster: the gates with inputs tied low, and one scan flop on the clock tree
set site_width_dbu [dbu $site_width]
set row_height_dbu [dbu $row_height]
set spare_area 0.0
set spare_count 0
set spare_names {}
set cluster 0
foreach place $places {
    lassign $place x y
    set cells $spare_gates
    foreach spot $translator_places {
        if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < $translator_reach} {
            for {set k 1} {$k <= $translator_a21o} {incr k} {
                lappend cells a21o_$k [dict get $spare_gates a21o]
            }
            break
        }
    }
    lappend cells flop $spare_flop

    set low [new_net spare_${cluster}_low]
    set high [new_net spare_${cluster}_high]
    set tie [odb::dbInst_create $block [$db findMaster $tie_low] spare_${cluster}_tie_low]
    [$tie findITerm L_LO] connect $low
    set tie [odb::dbInst_create $block [$db findMaster $tie_high] spare_${cluster}_tie_high]
    [$tie findITerm L_HI] connect $high
    set members [list spare_${cluster}_tie_low spare_${cluster}_tie_high]

    foreach {kind master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        lappend members [$inst getName]
        foreach pin [input_pins $master] {
            [$inst findITerm $pin] connect $low
        }
        if {$kind eq "flop"} {
            [$inst findITerm [dict get $scan_pins clock]] connect $clock_net
            [$inst findITerm [dict get $scan_pins scan_enable]] connect $scan_enable
            [$inst findITerm RESET_B] connect $high
        } else {
            $inst setDoNotTouch 1
        }
    }

    # pack the cluster in rows of about two spreads, from its grid point
    set origin_x [expr {([dbu $x] - [dbu $spare_spread]) / $site_width_dbu * $site_width_dbu + [$core xMin] % $site_width_dbu}]
    set origin_y [expr {([dbu $y] - [$core yMin]) / $row_height_dbu * $row_height_dbu + [$core yMin]}]
    set cursor $origin_x
    set line 0
    foreach name $members {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $origin_x + 2 * [dbu $spare_spread]} {
            set cursor $origin_x
            incr line
        }
        $inst setOrient [expr {$line % 2 == 0 ? "R0" : "MX"}]
        $inst setLocation $cursor [expr {$origin_y + $line * $row_height_dbu}]
        $inst setPlacementStatus PLACED
        lappend spare_names $name
        set cursor [expr {$cursor + $width}]
        set spare_area [expr {$spare_area + [microns $width] * $row_height}]
        incr spare_count
    }
    incr cluster
}

# legal places now, then fixed, so that repair and later legalising leave the clusters be
detailed_placement
foreach name $spare_names {
    [$block findInst $name] setPlacementStatus FIRM
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "%d spare clusters (%d on the grid, %d in channels, %d added for reach), %d cells, %.0f um2, %.1f%% of the standard-cell area" \
    $cluster $grid_clusters $channel_total $added $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]

save_stage
