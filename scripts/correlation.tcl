# setup or hold slack of listed end points at one corner in one reading of a routed
# layout's parasitics, with the wire capacitance of each net on the worst path into each

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set report $::env(CORRELATION_REPORT)
set reading $::env(CORRELATION_READING)
lassign $reading kind argument vias
set corner $::env(CORRELATION_CORNER)
set delay [dict get {setup max hold min} $::env(CORRELATION_CHECK)]

# the layout as a stage of the flow opens it, with one corner's views
read_kit [list $corner]
set layout $::env(CORRELATION_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
source $platform_dir/setRC.tcl

# Parasitics as a file, read again once the constraints stand. A reading is either
# "spef FILE", a file as it stands, or "extract CORNER VIAS", the layout tool's extraction
# at a corner's capacitance (or nominal), with sign-off's via resistance and the engine
# nearest to sign-off's (signoff) or with what the database holds (database).
switch $kind {
    spef {
        set spef $argument
    }
    extract {
        if {$vias eq "signoff"} {
            prepare_extraction
        } elseif {$vias ne "database"} {
            error "via resistance must be signoff or database, not '$vias'"
        }
        set scale [expr {$argument eq "nominal" ? 1.0 : [dict get $corner_capacitance $argument]}]
        set nominal [file rootname $report]_nominal.spef
        set spef [file rootname $report].spef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $nominal
        scale_spef $nominal $scale $spef
        file delete $nominal
    }
    default {
        error "unknown reading '$reading'"
    }
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

proc wire_femtofarads {net} {
    global delay
    expr {[$net wire_capacitance [sta::cmd_scene] $delay] * 1e15}
}

set handle [open $::env(CORRELATION_ENDS)]
set ends [split [string trim [read $handle]] \n]
close $handle
set out [open $report w]
puts $out [join {end start slack nets} \t]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    set path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
    if {$path eq ""} { error "no timed path to $name" }
    set nets {}
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne "" && [lindex $nets end 0] ne [get_full_name $net]} {
            lappend nets [list [get_full_name $net] [format %.3f [wire_femtofarads $net]]]
        }
    }
    puts $out [join [list $name [get_full_name [get_property $path startpoint]] \
        [format %.4f [get_property $path slack]] [join [lmap item $nets { join $item = }] " "]] \t]
}
close $out
puts "correlation: [llength $ends] end points, $::env(CORRELATION_CHECK) at the $corner corner, read as $reading"
