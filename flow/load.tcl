set flow_dir [file dirname [file normalize [info script]]]

# a settings file, then the file of the same name in the folder that SETTINGS_OVERLAY
# names, if any: the settings in which a derivative layout differs from the base die's
proc use_settings {name} {
    global flow_dir
    uplevel #0 [list source $flow_dir/settings/$name.tcl]
    if {[info exists ::env(SETTINGS_OVERLAY)] && $::env(SETTINGS_OVERLAY) ne ""} {
        if {![file isdirectory $::env(SETTINGS_OVERLAY)]} {
            error "no settings folder $::env(SETTINGS_OVERLAY)"
        }
        set overlay [file join $::env(SETTINGS_OVERLAY) $name.tcl]
        if {[file exists $overlay]} {
            uplevel #0 [list source $overlay]
        }
    }
}

foreach settings {kit floorplan route scan clock} {
    use_settings $settings
}

# options and steps that only the present layout tool takes
set global_route_options {}
proc repair_routed {setup_rules hold_rules} {
    error "the layout tool has no hook for repair on a routed design"
}
proc match_signoff_extraction {} {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set kit_root $::env(KIT_ROOT)
set platform_dir $::env(PLATFORM_DIR)

# views from the flow's platform where it has them, as sign-off reads them, else from the PDK
proc kit_file {kind library name} {
    global kit_root platform_dir
    if {[file exists $platform_dir/$kind/$name]} {
        return $platform_dir/$kind/$name
    }
    return $kit_root/$library/$kind/$name
}

# The platform's copy of the queue SRAM's Liberty writes the output pins' load limit as
# a quoted string, which the layout tool does not take, so repair never saw it. The
# PDK's copy differs in that line alone.
proc macro_liberty {macro views} {
    global kit_root
    return $kit_root/sg13g2_sram/lib/${macro}_$views.lib
}

# one corner for placement, several by name once the clock tree stands
proc read_kit {{corner_names {}}} {
    global stdcell_corner macro_corner queue_macro table_macro corners
    read_lef [kit_file lef sg13g2_stdcell sg13g2_tech.lef]
    read_lef [kit_file lef sg13g2_stdcell sg13g2_stdcell.lef]
    foreach macro [list $queue_macro $table_macro] {
        read_lef [kit_file lef sg13g2_sram $macro.lef]
    }
    if {![llength $corner_names]} {
        read_liberty [kit_file lib sg13g2_stdcell sg13g2_stdcell_$stdcell_corner.lib]
        foreach macro [list $queue_macro $table_macro] {
            read_liberty [macro_liberty $macro $macro_corner]
        }
        return
    }
    define_corners {*}$corner_names
    foreach corner $corner_names {
        lassign [dict get $corners $corner] cell_views macro_views
        read_liberty -corner $corner [kit_file lib sg13g2_stdcell sg13g2_stdcell_$cell_views.lib]
        foreach macro [list $queue_macro $table_macro] {
            read_liberty -corner $corner [macro_liberty $macro $macro_views]
        }
    }
}

# every stage starts from the database of the one before and the merged constraints
proc open_stage {{corner_names {}}} {
    global platform_dir
    read_kit $corner_names
    read_db $::env(STAGE_IN)
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
}

# Behind the tree the constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers; parasitics must stand before, since that mean is timed.
proc follow_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Cut resistance of each via layer in the technology LEF, which sign-off extracts with.
# The platform's setRC.tcl, which every stage sources for its estimates, sets the via
# layers ten times lower, and the database keeps what it set last.
proc lef_cut_resistance {} {
    set handle [open [kit_file lef sg13g2_stdcell sg13g2_tech.lef]]
    set text [read $handle]
    close $handle
    set found {}
    foreach {all layer body} [regexp -all -inline {\nLAYER\s+(\S+)\s*\n(.*?)\nEND\s+\1\s} $text] {
        if {[regexp {\sTYPE\s+CUT\s*;} $body] && [regexp {\sRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            dict set found $layer $ohms
        }
    }
    if {![dict size $found]} { error "no cut layer with a resistance in the technology LEF" }
    return $found
}

# extraction as sign-off's: its via resistance, and the layout tool's engine nearest to it
proc prepare_extraction {} {
    dict for {layer ohms} [lef_cut_resistance] {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    match_signoff_extraction
}

# a copy of the extraction rules with every capacitance scaled, for a corner's RC
proc scaled_rules {rules scale file} {
    set input [open $rules]
    set output [open $file w]
    set kind ""
    set table 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Metal \d+ (\w+)} $line -> word]} {
            set kind $word
        } elseif {[string match "DIST count*" $line]} {
            set table 1
        } elseif {[string match "END DIST*" $line]} {
            set table 0
        } elseif {$table && $kind ne "RESOVER" && [llength $line] == 4} {
            # distance, coupling and fringe capacitance, resistance
            lassign $line distance coupling fringe resistance
            set line [list $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $output $line
    }
    close $input
    close $output
    return $file
}

# the rules at one corner's capacitance, beside the stage's database
proc corner_rules {rules corner} {
    global corner_capacitance
    scaled_rules $rules [dict get $corner_capacitance $corner] [file rootname $::env(STAGE_OUT)]_$corner.rules
}

# a SPEF file with its capacitance unit scaled
proc scale_spef {nominal scale scaled} {
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    if {![regexp {\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)} $text -> unit unit_name]} {
        error "no C_UNIT line in $nominal"
    }
    set handle [open $scaled w]
    puts -nonewline $handle [regsub {\*C_UNIT\s+[^\n]*} $text "*C_UNIT [expr {$unit * $scale}] $unit_name"]
    close $handle
}

# extracted parasitics for each corner, capacitance scaled as the corner's RC
proc extract_corners {rules} {
    global corner_capacitance
    prepare_extraction
    set nominal [file rootname $::env(STAGE_OUT)]_nominal.spef
    extract_parasitics -ext_model_file $rules
    write_spef $nominal
    dict for {corner scale} $corner_capacitance {
        set scaled [file rootname $::env(STAGE_OUT)]_$corner.spef
        scale_spef $nominal $scale $scaled
        read_spef -corner $corner $scaled
    }
}

proc save_stage {} {
    write_db $::env(STAGE_OUT)
    write_def [file rootname $::env(STAGE_OUT)].def
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Each input port but the clocks meets buffers or delay cells only, as sign-off asks. A
# port whose net a repair gave a logic load, around its buffer, gets a buffer in front of
# all its loads again; returns the ports so mended.
proc restore_port_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set mended {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set logic 0
        foreach load [$net getITerms] {
            if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} { incr logic }
        }
        if {!$logic} continue
        set box [$bterm getBBox]
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] \
            -buffer_name port_buffer -net_name port_buffer
        lappend mended [$bterm getName]
    }
    return $mended
}

# numeric order of bus and generate indexes (g_bank[10] after g_bank[9])
proc natural_key {name} {
    set key ""
    foreach {all text number} [regexp -all -inline {(\D*)(\d*)} $name] {
        append key $text
        if {$number ne ""} { append key [format %06d [scan $number %d]] }
    }
    return $key
}

proc natural_sort {names} {
    lmap item [lsort -index 0 [lmap name $names { list [natural_key $name] $name }]] { lindex $item 1 }
}

# instances of a master, in the natural order of their names
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [natural_key [$inst getName]] $inst]
        }
    }
    lmap item [lsort -index 0 $found] { lindex $item 1 }
}

# corners of a zone of the floorplan settings, from the core, the queue column and the tables
proc zone_box {zone} {
    global zones queue_macro table_macro
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set edges [dict create core_w [microns [$core xMin]] core_s [microns [$core yMin]] \
        core_e [microns [$core xMax]] core_n [microns [$core yMax]]]
    foreach {prefix master} [list col $queue_macro tab $table_macro] {
        set boxes [lmap inst [insts_of_master $master] { $inst getBBox }]
        dict set edges ${prefix}_w [microns [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]]
        dict set edges ${prefix}_s [microns [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]]
        dict set edges ${prefix}_e [microns [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]]
        dict set edges ${prefix}_n [microns [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]]
    }
    lmap edge [dict get $zones $zone] { dict get $edges $edge }
}

proc report_corners {} {
    foreach corner {slow fast} {
        puts [format "setup %s %.3f ns, tns %.3f ns; hold %s %.3f ns" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            $corner [worst_slack -min -corner $corner]]
    }
}

# the tree's root: the output of the clock mux, the cell that both clock ports reach
proc clock_root_net {} {
    set block [ord::get_db_block]
    set readers {}
    foreach port {clk scan_clk} {
        lappend readers [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { $iterm getInst }]
    }
    foreach inst [lindex $readers 0] {
        if {$inst ni [lindex $readers 1]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    error "no cell joins clk and scan_clk"
}

# flip-flops at the functional ports, found through buffers and inverters
proc port_registers {ports} {
    global scan_twin
    set twins [dict values $scan_twin]
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regsub {\[.*} [$term getName] {}] ni $ports} continue
        set inward [expr {[$term getIoType] eq "INPUT"}]
        set nets [list [$term getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {$master in $twins} {
                        dict set found [$inst getName] $inst
                    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                        foreach other [$inst getITerms] {
                            if {($inward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    dict values $found
}

# clock latency of a pin, midway between its early and late arrival
proc clock_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at $pin"
    }
    expr {($early + $late) / 2}
}

# insertion delay over the port registers and skew over every sink, macros included
proc measure_clock_tree {corner ports} {
    global scan_twin scan_pins macro_clock_pin
    set twins [dict values $scan_twin]
    set port_pins [lmap inst [port_registers $ports] { get_pins [$inst getName]/[dict get $scan_pins clock] }]
    set port_times [lmap pin $port_pins { clock_latency $pin $corner }]
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $twins} {
            lappend sinks [$inst getName]/[dict get $scan_pins clock]
        } elseif {[$master getType] eq "BLOCK"} {
            lappend sinks [$inst getName]/$macro_clock_pin
        }
    }
    set times [lmap name $sinks { clock_latency [get_pins $name] $corner }]
    dict create corner $corner ports [llength $port_times] \
        mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] \
        port_first [tcl::mathfunc::min {*}$port_times] port_last [tcl::mathfunc::max {*}$port_times] \
        sinks [llength $times] first [tcl::mathfunc::min {*}$times] last [tcl::mathfunc::max {*}$times] \
        skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc report_clock_tree {measure} {
    dict with measure {
        puts [format "clock tree %s: insertion %.3f ns over %d port registers (%.3f to %.3f), %d sinks from %.3f to %.3f ns, skew %.3f ns" \
            $corner $mean $ports $port_first $port_last $sinks $first $last $skew]
    }
}

# enables of the clock gates, timed as a class of their own
proc report_gating {} {
    set pins [lmap inst [insts_of_master *gcp*] { get_pins [$inst getName]/GATE }]
    foreach corner {slow fast} {
        set setup [find_timing_paths -path_delay max -corner $corner -to $pins -group_path_count 1]
        set hold [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1]
        puts [format "clock gate enables %s: %d gates, setup %.3f ns (%s), hold %.3f ns" $corner [llength $pins] \
            [get_property [lindex $setup 0] slack] [get_full_name [get_property [lindex $setup 0] endpoint]] \
            [get_property [lindex $hold 0] slack]]
    }
}

# cells of the clock tree by kind, and the sinks by the number of cells above them
proc report_clock_structure {} {
    set kinds [dict create]
    set depths [dict create]
    set nets [list [list [clock_root_net] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
            if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] && [llength $outputs]} {
                set kind [expr {[string match *gcp* $master] ? "gates" : "buffers"}]
                dict incr kinds $kind
                foreach out $outputs {
                    if {[$out getNet] ne "NULL"} { lappend nets [list [$out getNet] [expr {$depth + 1}]] }
                }
            } else {
                dict incr depths $depth
            }
        }
    }
    puts "clock tree cells: [dict get $kinds buffers] buffers and delay cells, [dict get $kinds gates] gates"
    puts "clock sinks by cells above them: [join [lmap depth [lsort -integer [dict keys $depths]] { format %d:%d $depth [dict get $depths $depth] }] {, }]"
}
