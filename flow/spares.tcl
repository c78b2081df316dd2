source [file dirname [info script]]/load.tcl
use_settings spares
use_settings design
use_settings scan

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

# Change 1 joins these registers through spare gates of one cluster and can neither
# resize nor buffer, so they move to the run count registers, which it splits. Placed
# freely they lay up to 1.2 mm apart, and the change missed setup by 1.6 ns.
set counts {}
set hooks {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $adder_cells {
        if {[string match $pattern $name]} { lappend counts $inst }
    }
    foreach pattern $adder_hooks {
        if {[string match $pattern $name]} { lappend hooks $inst }
    }
}
if {![llength $counts] || ![llength $hooks]} { error "no register matches $adder_cells or $adder_hooks" }
set sum_x 0
set sum_y 0
foreach inst $counts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set gather_x [expr {$sum_x / [llength $counts]}]
set gather_y [expr {$sum_y / [llength $counts]}]
foreach inst $hooks {
    $inst setLocation $gather_x $gather_y
}
puts "[llength $hooks] change 1 registers moved to the run count at [format {%.1f %.1f} [microns $gather_x] [microns $gather_y]]"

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

# Cluster places. A staggered grid, rows half a pitch apart, leaves no point farther
# than pitch / sqrt(3) from a cluster, so its pitch is the reach, less the cluster's
# own spread, times sqrt(3). A grid point over a macro moves to the nearest free place,
# and one that reaches no logic is left out. Cells that the grid then leaves out of
# reach are covered greedily from free points every few microns, and a cluster whose
# cells all have another one is dropped again.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]
set limit [expr {$spare_reach - $spare_spread}]
set pitch [expr {$limit * sqrt(3)}]
set row_pitch [expr {$pitch * sqrt(3) / 2}]

# logic in the rows; global placement may still leave a cell over a macro
set logic {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set in_row 0
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} { set in_row 1; break }
    }
    if {$in_row} { lappend logic [list $x $y [$inst getName]] }
}

# The clock tree and repair place cells later, anywhere in the rows and next to the
# pins, so every point of the rows on the candidates' grid and each pin count too.
for {set x [expr {$core_x + $candidate_step / 2}]} {$x < $core_x + $core_w} {set x [expr {$x + $candidate_step}]} {
    for {set y [expr {$core_y + $candidate_step / 2}]} {$y < $core_y + $core_h} {set y [expr {$y + $candidate_step}]} {
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y < $y1} {
                lappend logic [list $x $y row]
                break
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [expr {min(max($x, $core_x), $core_x + $core_w)}]
        set y [expr {min(max($y, $core_y), $core_y + $core_h)}]
        lappend logic [list $x $y [$term getName]]
    }
}

# cells binned by place
set bins [dict create]
set index 0
foreach cell $logic {
    lassign $cell x y
    dict lappend bins [expr {int(($x - $core_x) / $candidate_step)}],[expr {int(($y - $core_y) / $candidate_step)}] $index
    incr index
}
set span [expr {int(ceil($limit / $candidate_step)) + 1}]
proc cells_within {x y} {
    global bins logic limit core_x core_y candidate_step span
    set i0 [expr {int(($x - $core_x) / $candidate_step)}]
    set j0 [expr {int(($y - $core_y) / $candidate_step)}]
    set cells {}
    for {set i [expr {$i0 - $span}]} {$i <= $i0 + $span} {incr i} {
        for {set j [expr {$j0 - $span}]} {$j <= $j0 + $span} {incr j} {
            if {![dict exists $bins $i,$j]} continue
            foreach k [dict get $bins $i,$j] {
                set cell [lindex $logic $k]
                if {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) <= $limit} { lappend cells $k }
            }
        }
    }
    return $cells
}

# the staggered grid
set candidates {}
set reach {}
set grid_points 0
for {set j 0} {$j * $row_pitch <= $core_h + $row_pitch} {incr j} {
    set y [expr {$core_y + $j * $row_pitch}]
    for {set i 0} {$i * $pitch <= $core_w + $pitch} {incr i} {
        set x [expr {$core_x + ($i + ($j % 2) / 2.0) * $pitch}]
        set place ""
        foreach radius $snap_radii {
            set angles [expr {$radius == 0 ? 0 : "0 30 60 90 120 150 180 210 240 270 300 330"}]
            foreach angle $angles {
                set px [expr {$x + $radius * cos($angle * acos(-1) / 180)}]
                set py [expr {$y + $radius * sin($angle * acos(-1) / 180)}]
                if {[is_free $px $py]} { set place [list $px $py]; break }
            }
            if {$place ne ""} break
        }
        if {$place eq ""} continue
        set cells [cells_within {*}$place]
        if {![llength $cells]} continue
        lappend candidates $place
        lappend reach $cells
        incr grid_points
    }
}
set chosen [lsearch -all [lrepeat $grid_points 1] 1]
set covered [lrepeat [llength $logic] 0]
set left [llength $logic]
foreach cells $reach {
    foreach k $cells {
        if {![lindex $covered $k]} {
            lset covered $k 1
            incr left -1
        }
    }
}
puts "spare cover: $grid_points points of a staggered grid at a pitch of [format %.1f $pitch] um leave $left cells out of reach"

# free points for the cells left out
for {set x [expr {$core_x + $candidate_step / 2}]} {$x < $core_x + $core_w} {set x [expr {$x + $candidate_step}]} {
    for {set y [expr {$core_y + $candidate_step / 2}]} {$y < $core_y + $core_h} {set y [expr {$y + $candidate_step}]} {
        if {![is_free $x $y]} continue
        set cells [cells_within $x $y]
        set open 0
        foreach k $cells { if {![lindex $covered $k]} { set open 1; break } }
        if {!$open} continue
        lappend candidates [list $x $y]
        lappend reach $cells
    }
}

# greedy cover, each candidate's gain counted again only when it reaches the top
set gains {}
for {set index $grid_points} {$index < [llength $candidates]} {incr index} {
    lappend gains [list [llength [lindex $reach $index]] $index]
}
set gains [lsort -integer -decreasing -index 0 $gains]
while {$left > 0 && [llength $gains]} {
    lassign [lindex $gains 0] stale index
    set gain 0
    foreach k [lindex $reach $index] { if {![lindex $covered $k]} { incr gain } }
    if {$gain < $stale} {
        set gains [lsort -integer -decreasing -index 0 [lreplace $gains 0 0 [list $gain $index]]]
        continue
    }
    set gains [lrange $gains 1 end]
    if {!$gain} break
    lappend chosen $index
    foreach k [lindex $reach $index] {
        if {![lindex $covered $k]} {
            lset covered $k 1
            incr left -1
        }
    }
}
# a point that no free place reaches, such as a pin above a table, is reported and left
set index 0
foreach cell $logic {
    if {![lindex $covered $index]} {
        lassign $cell x y name
        puts [format "spare cover: %s at (%.1f, %.1f) um is out of reach of every free place" $name $x $y]
    }
    incr index
}

# drop a chosen point whose cells all have another cluster, the least useful first
set count [lrepeat [llength $logic] 0]
foreach index $chosen {
    foreach k [lindex $reach $index] { lset count $k [expr {[lindex $count $k] + 1}] }
}
set dropped 0
foreach index [lsort -command {apply {{a b} {
    expr {[llength [lindex $::reach $a]] - [llength [lindex $::reach $b]]}
}}} $chosen] {
    set needed 0
    foreach k [lindex $reach $index] { if {[lindex $count $k] < 2} { set needed 1; break } }
    if {$needed} continue
    foreach k [lindex $reach $index] { lset count $k [expr {[lindex $count $k] - 1}] }
    set chosen [lsearch -all -inline -not -exact $chosen $index]
    incr dropped
}
set places [lmap index $chosen { lindex $candidates $index }]
puts [format "spare cover: %d clusters, %d of them added to the grid's, %d dropped as redundant, reach %.1f um" \
    [llength $places] [expr {[llength $places] + $dropped - $grid_points}] $dropped $limit]

# translators
set translator_places {}
foreach cell $logic {
    foreach pattern $translator_cells {
        if {[string match $pattern [lindex $cell 2]]} { lappend translator_places [lrange $cell 0 1] }
    }
}

# running adder's count registers, whose neighbourhood gets more cells for the reserved-output change
set adder_places {}
foreach cell $logic {
    foreach pattern $adder_cells {
        if {[string match $pattern [string map {\\ {}} [lindex $cell 2]]]} { lappend adder_places [lrange $cell 0 1] }
    }
}
if {![llength $adder_places]} { error "no register matches $adder_cells" }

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
set spare_flop_master [$db findMaster $spare_flop]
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
    foreach spot $adder_places {
        if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < $adder_reach} {
            dict for {kind number} $adder_extra {
                for {set k 1} {$k <= $number} {incr k} {
                    lappend cells ${kind}_$k [dict get $spare_gates $kind]
                }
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

    # pack the cluster in a square about its place, row by row
    set total 0
    foreach name $members {
        set total [expr {$total + [[[$block findInst $name] getMaster] getWidth]}]
    }
    set row_width [expr {max(int(sqrt($total * $row_height_dbu)), [$spare_flop_master getWidth])}]
    set lines [expr {int(ceil(double($total) / $row_width)) + 1}]
    set origin_x [expr {([dbu $x] - $row_width / 2 - [$core xMin]) / $site_width_dbu * $site_width_dbu + [$core xMin]}]
    set origin_y [expr {([dbu $y] - $lines * $row_height_dbu / 2 - [$core yMin]) / $row_height_dbu * $row_height_dbu + [$core yMin]}]
    set cursor $origin_x
    set line 0
    foreach name $members {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $origin_x + $row_width} {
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
puts [format "%d spare clusters, %d cells, %.0f um2, %.2f%% of the standard-cell area" \
    $cluster $spare_count $spare_area [expr {100 * $spare_area / $cell_area}]]

save_stage
