source [file dirname [info script]]/load.tcl
use_settings scan

read_kit
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# standard-cell area with the scan twins and the spare clusters counted
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
}
set spare_area [expr {$spare_share * ($cell_area + $scan_area)}]
set planned_area [expr {$cell_area + $scan_area + $spare_area}]
puts [format "cell area %.0f um2, scan swap %.0f, spares %.0f, planned %.0f" \
    $cell_area $scan_area $spare_area $planned_area]

# macro column, in coordinates from the column's lower-left corner
set queue [insts_of_master $queue_macro]
set tables [insts_of_master $table_macro]
if {[llength $queue] != 8 || [llength $tables] != 4} {
    error "expected 8 queue and 4 table macros, found [llength $queue] and [llength $tables]"
}
set queue_width [microns [[[lindex $queue 0] getMaster] getWidth]]
set queue_height [microns [[[lindex $queue 0] getMaster] getHeight]]
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set pair_pitch [expr {2 * $queue_height + $queue_channel}]
set column_height [expr {4 * $pair_pitch}]

# each pair faces its channel: the upper macro upright, the lower one mirrored
set layout {}
foreach inst $queue index {0 1 2 3 4 5 6 7} {
    set pair_top [expr {$column_height - ($index / 2) * $pair_pitch}]
    if {$index % 2 == 0} {
        dict set layout $inst [list 0.0 [expr {$pair_top - $queue_height}] R0]
    } else {
        dict set layout $inst [list 0.0 [expr {$pair_top - $pair_pitch}] MX]
    }
}

# tables T0 and T1 above the column facing down, T2 and T3 below facing up, toward the east
set tables_east [expr {$queue_width + $table_shift}]
set tables_west [expr {$tables_east - 2 * $table_width - $table_gap}]
set north_y [expr {$column_height + $table_channel}]
set south_y [expr {-$table_channel - $table_height}]
foreach inst $tables index {0 1 2 3} {
    set x [expr {$index % 2 == 0 ? $tables_west : $tables_east - $table_width}]
    if {$index < 2} {
        dict set layout $inst [list $x $north_y R0]
    } else {
        dict set layout $inst [list $x $south_y MX]
    }
}

# area of the macros and their halos, overlaps counted once
set boxes {}
dict for {inst place} $layout {
    lassign $place x y
    set master [$inst getMaster]
    lappend boxes [list [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
        [expr {$x + [microns [$master getWidth]] + $macro_halo}] \
        [expr {$y + [microns [$master getHeight]] + $macro_halo}]]
}
set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                set blocked_area [expr {$blocked_area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                break
            }
        }
    }
}
set stack_west [expr {min(0.0, $tables_west)}]
set stack_east [expr {max($queue_width, $tables_east)}]
set stack_south $south_y
set stack_north [expr {$north_y + $table_height}]

# outline: the free area holds the planned cells at the target utilization
if {$die_width ne "" && $die_height ne ""} {
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
} else {
    set core_target [expr {$planned_area / $utilization + $blocked_area}]
    set b [expr {2 * $core_margin * ($aspect - 1)}]
    set core_width [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_target)) / (2 * $aspect)}]
    set core_height [expr {$aspect * ($core_width + 2 * $core_margin) - 2 * $core_margin}]
}
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {$die_at_origin} {
    # The die is the outline as given, from the origin, so that the abstract, which
    # starts there, is the die. Rows lie on the row grid from the origin, so the first
    # one starts at the first grid line at least the margin inside the die, and the
    # rows that fit below the margin at the top are laid.
    set first_row [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
    set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-9))}]
    set rows [expr {int(floor(($die_height - $core_margin - $first_row) / $row_height + 1e-9))}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {$die_at_origin} {
    puts [format "core %.2f x %.2f um, die %.2f x %.2f um from the origin, %d rows of %d sites" \
        $core_width $core_height $die_width $die_height $rows $sites]
} else {
    puts [format "core %.2f x %.2f um, die %.2f x %.2f um, %d rows of %d sites" $core_width $core_height \
        [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}] $rows $sites]
}

if {$stack_north - $stack_south + 2 * $macro_halo > $core_height ||
    $stack_east - $stack_west + 2 * $macro_halo > $core_width} {
    error [format "the core of %.0f x %.0f um cannot hold the macro column of %.0f x %.0f um" \
        $core_width $core_height [expr {$stack_east - $stack_west}] [expr {$stack_north - $stack_south}]]
}

if {$die_at_origin} {
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
    if {[llength [$block getRows]] != $rows} {
        error "expected $rows rows, found [llength [$block getRows]]"
    }
} else {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
}

# tracks
foreach layer $track_layers {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks $top_track_layer -x_pitch $top_track_pitch -y_pitch $top_track_pitch \
    -x_offset $top_track_offset -y_offset $top_track_offset
align_tracks

# macros, the column centred in the core on the rows' grid
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set column_x [expr {$core_x + $site_width * round(($core_width - $queue_width) / 2 / $site_width)}]
set column_y [expr {$core_y + $row_height * round((($core_height - ($stack_north - $stack_south)) / 2 - $stack_south) / $row_height)}]
dict for {inst place} $layout {
    lassign $place x y orient
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {$column_x + $x}] [expr {$column_y + $y}]]
    $inst setPlacementStatus FIRM
}

# keep-outs, and no row piece too short to meet a supply strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
proc bus_bits {name} {
    natural_sort [lmap term [[ord::get_db_block] getBTerms] {
        expr {[string match "$name\\\[*" [$term getName]] || [$term getName] eq $name ? [$term getName] : [continue]}
    }]
}

proc place_edge {pins side layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set share [expr {($index + 0.5) / $count}]
        switch $side {
            west  { set location [list 0 [expr {[microns [$die yMax]] * (1 - $share)}]] }
            east  { set location [list [microns [$die xMax]] [expr {[microns [$die yMax]] * (1 - $share)}]] }
            north { set location [list [expr {[microns [$die xMax]] * $share}] [microns [$die yMax]]] }
        }
        if {$pin ne ""} {
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        }
        incr index
    }
}

# west: ingress by port with port 0 at the north end, queue_ready in the middle
set west {}
for {set port 0} {$port < 16} {incr port} {
    if {$port == 8} { lappend west queue_ready }
    for {set bit [expr {16 * $port + 15}]} {$bit >= 16 * $port} {incr bit -1} {
        lappend west "in_data\[$bit\]"
    }
    lappend west "in_valid\[$port\]" "in_soc\[$port\]"
}
place_edge $west west $pin_layer_side

# east: copies by output with output 0 at the north end
set east {}
for {set output 0} {$output < 16} {incr output} {
    for {set bit [expr {16 * $output + 15}]} {$bit >= 16 * $output} {incr bit -1} {
        lappend east "out_data\[$bit\]"
    }
    lappend east "out_valid\[$output\]" "out_soc\[$output\]"
}
place_edge $east east $pin_layer_side

# north: chain ends spread over the width for stitching by location, clocks and controls in the middle
set north {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain == $chain_count / 2} { lappend north {*}$north_pins }
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge $north north $pin_layer_top

# every port must have a place
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place on the plan's edges"
    }
}

# utilization over the rows left after the keep-outs
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "utilization %.3f (planned cells %.0f um2 over free rows %.0f um2)" \
    [expr {$planned_area / $row_area}] $planned_area $row_area]

# zones: the free rows of each; placement is not fenced, and the placement check holds
# the cells that land in each zone to the zone density limit
foreach {zone corners} $zones {
    lassign [zone_box $zone] x0 y0 x1 y1
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
        set dy [expr {min($y1, [microns [$box yMax]]) - max($y0, [microns [$box yMin]])}]
        if {$dx > 0 && $dy > 0} { set free [expr {$free + $dx * $dy}] }
    }
    puts [format "zone %-13s free %8.0f um2, %.3f of the free rows, cells at the outline's density %8.0f um2" \
        $zone $free [expr {$free / $row_area}] [expr {$free * $planned_area / $row_area}]]
}

save_stage
