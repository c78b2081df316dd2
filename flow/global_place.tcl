source [file dirname [info script]]/load.tcl
use_settings place
use_settings scan

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# units that the data flow alone would pull elsewhere are held to their zones
foreach {unit fence} $unit_fences {
    lassign $fence pattern zone_list
    set region [odb::dbRegion_create [ord::get_db_block] $unit]
    $region setRegionType INCLUSIVE
    foreach zone $zone_list {
        lassign [zone_box $zone] x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $unit]
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "fence $unit: $members cells in [join $zone_list {, }]"
}

# Each macro output is captured by a register at its pin. Left to the placer, the
# queue macros' capture registers drifted up to 900 um towards the lanes, and their
# reads missed setup at 7.50 ns on that wire. They are put in rows along the pin edge,
# each under its own pin, and held there while the rest is placed.
set block [ord::get_db_block]
set rows [$block getRows]
set row_bottom [[lindex $rows 0] getOrigin]
set row_step [dbu $row_height]
set held {}
foreach inst [concat [insts_of_master $queue_macro] [insts_of_master $table_macro]] {
    set box [$inst getBBox]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
        if {[llength $loads] != 1 || [[lindex $loads 0] isBlock]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not drive one register"
        }
        set pin [$iterm getBBox]
        lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [lindex $loads 0]]
    }
    # rows below a macro whose pins are on its lower edge, above one mirrored
    set pin_y [[lindex [lmap iterm [$inst getITerms] { expr {[string match A_DOUT* [[$iterm getMTerm] getName]] ? $iterm : [continue]} }] 0] getBBox]
    if {abs([$pin_y yMin] - [$box yMin]) < abs([$pin_y yMax] - [$box yMax])} {
        set first [expr {int(floor(([$box yMin] - [dbu $macro_halo] - [lindex $row_bottom 1]) / double($row_step))) - 1}]
        set direction -1
    } else {
        set first [expr {int(ceil(([$box yMax] + [dbu $macro_halo] - [lindex $row_bottom 1]) / double($row_step)))}]
        set direction 1
    }
    set cursor [lrepeat $capture_rows 0]
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x register
        set width [[$register getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        # the first row with room at the pin, else the row that is free soonest
        set row -1
        for {set index 0} {$index < $capture_rows} {incr index} {
            if {[lindex $cursor $index] <= $x} {
                set row $index
                break
            }
        }
        if {$row < 0} {
            set row [lsearch -exact $cursor [tcl::mathfunc::min {*}$cursor]]
            set x [lindex $cursor $row]
        }
        set x [expr {[lindex $row_bottom 0] + round(($x - [lindex $row_bottom 0]) / double([dbu $site_width])) * [dbu $site_width]}]
        set row_index [expr {$first + $direction * $row}]
        $register setLocation $x [expr {[lindex $row_bottom 1] + $row_index * $row_step}]
        $register setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $register setPlacementStatus FIRM
        lset cursor $row [expr {$x + $width}]
        lappend held $register
    }
}
puts "capture registers at the macro pins: [llength $held]"

# Mouths of the queue channels on the edges that channel_mouths names: a partial
# blockage beside each mouth, as wide as the setting says and as tall as the channel
# with the same again above and below, leaves the placer that share of its area, so
# that fewer cells lie where the channel's wires leave it. It holds during global
# placement only.
set mouth_blockages {}
if {[llength $channel_mouths]} {
    lassign $channel_mouths sides mouth_width mouth_density
    set queue_boxes [lmap inst [insts_of_master $queue_macro] { $inst getBBox }]
    set queue_boxes [lsort -integer -decreasing -index 0 [lmap box $queue_boxes { list [$box yMin] $box }]]
    set column_west [tcl::mathfunc::min {*}[lmap item $queue_boxes { [lindex $item 1] xMin }]]
    set column_east [tcl::mathfunc::max {*}[lmap item $queue_boxes { [lindex $item 1] xMax }]]
    set reach [dbu [expr {$macro_halo + $mouth_width}]]
    for {set pair 0} {$pair < 4} {incr pair} {
        set upper [lindex $queue_boxes [expr {2 * $pair}] 1]
        set lower [lindex $queue_boxes [expr {2 * $pair + 1}] 1]
        set channel [expr {[$upper yMin] - [$lower yMax]}]
        set y0 [expr {[$lower yMax] - $channel}]
        set y1 [expr {[$upper yMin] + $channel}]
        foreach side $sides {
            switch $side {
                east { set x0 $column_east; set x1 [expr {$column_east + $reach}] }
                west { set x0 [expr {$column_west - $reach}]; set x1 $column_west }
                default { error "channel_mouths names no side $side" }
            }
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity [expr {100.0 * $mouth_density}]
            lappend mouth_blockages $blockage
        }
    }
    puts [format "channel mouths: %d partial blockages of %.0f um at %.2f" [llength $mouth_blockages] $mouth_width $mouth_density]
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

foreach blockage $mouth_blockages {
    odb::dbBlockage_destroy $blockage
}

# Registers that a metal-only change rewrites are held near the registers that feed its
# new gates, since its spare gates cannot drive a long wire: eco_neighbours names the
# anchor registers, the reach and the registers held. The cells that drive the data
# pins of all of them are held too: the change puts its gates between those cells and
# the held registers, and moves the loads of the anchors' outputs in those cells onto
# the registers themselves. After the first placement these cells are fenced into
# a box of that reach around the anchors' centre, and an incremental placement lets
# their logic follow; the fence is then taken away.
proc matching_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
    }
    return $found
}
if {[llength $eco_neighbours]} {
    lassign $eco_neighbours anchor_pattern reach held_patterns
    set anchors [matching_insts $anchor_pattern]
    if {![llength $anchors]} { error "eco_neighbours: no register matches $anchor_pattern" }
    set cx [expr {[tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 0 }]] / double([llength $anchors])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap inst $anchors { lindex [$inst getLocation] 1 }]] / double([llength $anchors])}]
    set core [$block getCoreArea]
    set x0 [expr {max([$core xMin], round($cx - [dbu $reach]))}]
    set y0 [expr {max([$core yMin], round($cy - [dbu $reach]))}]
    set x1 [expr {min([$core xMax], round($cx + [dbu $reach]))}]
    set y1 [expr {min([$core yMax], round($cy + [dbu $reach]))}]
    set region [odb::dbRegion_create $block eco_neighbours]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region eco_neighbours]
    set eco_held [lmap pattern $held_patterns { matching_insts $pattern }]
    if {[lsearch -exact [lmap insts $eco_held { llength $insts }] 0] >= 0} {
        error "eco_neighbours: a pattern matches no register"
    }
    set drivers {}
    foreach register [concat $anchors {*}$eco_held] {
        set net [[$register findITerm [dict get $scan_pins data]] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    foreach insts [concat $eco_held [list $drivers]] {
        foreach inst $insts {
            lassign [$inst getLocation] x y
            puts [format "eco neighbour %s: %.0f um from the anchors' centre" [$inst getName] \
                [microns [expr {abs($x - $cx) + abs($y - $cy)}]]]
            $group addInst $inst
        }
    }
    global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed
    foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        puts [format "eco neighbour %s placed %.0f um from the anchors' centre" [$inst getName] \
            [microns [expr {abs($x - $cx) + abs($y - $cy)}]]]
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}


# the capture registers were held through every placement
foreach register $held {
    $register setPlacementStatus PLACED
}

save_stage
