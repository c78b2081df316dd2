source [file dirname [file normalize [info script]]]/../load.tcl

dict set corners typ {typ_1p20V_25C typ_1p20V_25C}

# interconnect capacitance of each corner against the rules' nominal value, as sign-off
# times the corners
set spef_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc corner_name {corner} {
    global corners
    lindex [dict get $corners $corner] 0
}

# The routed database keeps the via resistance of the platform's wire estimate, a tenth
# of the technology LEF's, so the LEF's values are put back for extraction and timing.
proc read_layout {corner_names} {
    read_kit $corner_names
    set cut_resistance {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { dict set cut_resistance [$layer getName] [$layer getResistance] }
    }
    read_db $::env(VIEW_DB)
    dict for {name ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

# a copy of an SDC without the commands named
proc filter_sdc {source target commands} {
    set input [open $source]
    set kept {}
    foreach line [split [read -nonewline $input] \n] {
        if {![regexp {^\s*(\S+)} $line -> command] || $command ni $commands} { lappend kept $line }
    }
    close $input
    set output [open $target w]
    puts $output [join $kept \n]
    close $output
}
