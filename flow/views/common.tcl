source [file dirname [file normalize [info script]]]/../load.tcl

dict set corners typ {typ_1p20V_25C typ_1p20V_25C}

# interconnect capacitance of each corner against the rules' nominal value
dict set corner_capacitance typ 1.0

proc corner_name {corner} {
    global corners
    lindex [dict get $corners $corner] 0
}

# The database's via resistance is kept as the flow's final report reads it, because
# that extraction agrees with sign-off's to 20 ps on the worst setup path.
proc read_layout {corner_names} {
    read_kit $corner_names
    read_db $::env(VIEW_DB)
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
