# worst late path of each end point below a slack bound, at one corner, on sign-off's
# parasitics: slack, logic depth, cell and wire delay, the distance from start to end and
# the length of the hops between its cells

# PATHS_STAGE names a layout stage's database instead, timed on the flow's own
# estimate (PATHS_ESTIMATE): placement, clocks ideal, or the stage's global routes made
# afresh with the flow's settings, its clock tree propagated
set reading ""
if {[info exists ::env(PATHS_STAGE)] && $::env(PATHS_STAGE) ne ""} {
    if {[catch {
        set reading flow/load.tcl
        source flow/load.tcl
        use_settings place
        read_kit
        set reading $::env(PATHS_STAGE)
        read_db $reading
        source $platform_dir/setRC.tcl
        set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
        set reading "the estimate $::env(PATHS_ESTIMATE)"
        switch $::env(PATHS_ESTIMATE) {
            placement {
                estimate_parasitics -placement
                set reading $::env(PATHS_SDC)
                read_sdc $reading
            }
            global_route {
                foreach {layer adjustment} $layer_adjustment {
                    set_global_routing_layer_adjustment $layer $adjustment
                }
                global_route {*}$global_route_options
                estimate_parasitics -global_routing
                set reading $::env(PATHS_SDC)
                set ::clock_tree_built 1
                read_sdc $reading
                set_propagated_clock [all_clocks]
                estimate_parasitics -global_routing
            }
            default { error "no estimate $::env(PATHS_ESTIMATE)" }
        }
    } message]} {
        puts "FAIL reading $reading: $message"
        exit 1
    }
} elseif {[catch {
    foreach reading $::env(PATHS_LEFS) { read_lef $reading }
    foreach reading $::env(PATHS_LIBERTY) { read_liberty $reading }
    set reading $::env(PATHS_DEF)
    read_def $reading
    set reading $::env(PATHS_SPEF)
    read_spef $reading
    set reading $::env(PATHS_SDC)
    set ::clock_tree_built 1
    read_sdc $reading
    set_propagated_clock [all_clocks]
} message]} {
    puts "FAIL reading $reading: $message"
    exit 1
}

set block [ord::get_db_block]

# centre of an instance or port, in microns
proc place_of {pin} {
    global block
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
    } else {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        set box [$inst getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    return [list $x $y]
}

set bound $::env(PATHS_SLACK)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
set out [open $::env(PATHS_REPORT) w]
# the instances that each path passes, start to end, for the picture
set trace [open [file rootname $::env(PATHS_REPORT)]_cells.tsv w]
puts $out [join {end start slack depth cell_ns wire_ns launch_ns distance_um length_um launch_clock_ns capture_clock_ns end_ns} \t]
# late or early clock arrival at the clock pin of the instance of a pin; 0 for a port
proc clock_arrival {pin side} {
    global block
    if {[get_property $pin is_port]} { return 0.0 }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        with_output_to_variable text [list report_arrival -digits 4 [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            return [set $side]
        }
    }
    error "no clock arrival at [get_full_name $pin]"
}

# share of a stage's load that is wire
proc wire_fraction {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0.0 }
    set wire [$net wire_capacitance [sta::cmd_scene] max]
    set pins [$net pin_capacitance [sta::cmd_scene] max]
    if {$wire + $pins <= 0} { return 0.0 }
    return [expr {$wire / ($wire + $pins)}]
}

foreach path $paths {
    set points [get_property $path points]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set depth 0
    set cell_ns 0.0
    set wire_ns 0.0
    set length 0.0
    set previous ""
    set launch ""
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            set cell [get_full_name [get_property $pin instance]]
            if {[lindex $cells end] ne $cell} { lappend cells $cell }
        }
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous before time
            set step [expr {$arrival - $time}]
            if {![get_property $pin is_port] && ![get_property $before is_port]
                && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $before instance]]} {
                # a cell arc: its delay follows the load, so the wire's part of the load is wire delay
                set share [wire_fraction $pin]
                set wire_ns [expr {$wire_ns + $share * $step}]
                set cell_ns [expr {$cell_ns + (1.0 - $share) * $step}]
                incr depth
            } else {
                set wire_ns [expr {$wire_ns + $step}]
                lassign [place_of $before] x0 y0
                lassign [place_of $pin] x1 y1
                set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
        } else {
            set launch $arrival
        }
        set previous [list $pin $arrival]
    }
    lassign [place_of $start] x0 y0
    lassign [place_of $end] x1 y1
    set end_arrival [lindex $previous 1]
    puts $out [join [list [get_full_name $end] [get_full_name $start] \
        [format %.4f [get_property $path slack]] $depth [format %.4f $cell_ns] [format %.4f $wire_ns] \
        [format %.4f $launch] [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [format %.1f $length] \
        [format %.4f [clock_arrival $start late]] [format %.4f [clock_arrival $end early]] [format %.4f $end_arrival]] \t]
    puts $trace [join [concat [list [get_full_name $end]] $cells] \t]
}
close $out
close $trace
puts "timing_paths: [llength $paths] end points below $bound ns"
