set flow_dir [file dirname [file normalize [info script]]]
foreach settings {kit floorplan route} {
    source $flow_dir/settings/$settings.tcl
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

proc read_kit {} {
    global stdcell_corner macro_corner queue_macro table_macro
    read_lef [kit_file lef sg13g2_stdcell sg13g2_tech.lef]
    read_lef [kit_file lef sg13g2_stdcell sg13g2_stdcell.lef]
    read_liberty [kit_file lib sg13g2_stdcell sg13g2_stdcell_$stdcell_corner.lib]
    foreach macro [list $queue_macro $table_macro] {
        read_lef [kit_file lef sg13g2_sram $macro.lef]
        read_liberty [kit_file lib sg13g2_sram ${macro}_$macro_corner.lib]
    }
}

# every stage starts from the database of the one before and the merged constraints
proc open_stage {} {
    global platform_dir
    read_kit
    read_db $::env(STAGE_IN)
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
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
