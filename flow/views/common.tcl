source [file dirname [file normalize [info script]]]/../load.tcl

dict set corners typ {typ_1p20V_25C typ_1p20V_25C}

# interconnect capacitance of each corner against the rules' nominal value
dict set corner_capacitance typ 1.0

proc corner_name {corner} {
    global corners
    lindex [dict get $corners $corner] 0
}

# the layout, with its wires extracted as the flow's final report extracts them, which
# reads within 0.014 ns of sign-off on the worst setup end points (run 33)
proc read_layout {corner_names} {
    read_kit $corner_names
    read_db $::env(VIEW_DB)
    prepare_extraction
}

# the lines of an SDC, with each SDC file that it sources by a path from the project's
# root put in its place
proc sdc_lines {source} {
    set input [open $source]
    set lines {}
    foreach line [split [read -nonewline $input] \n] {
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> included]} {
            lappend lines "# $line" {*}[sdc_lines $included]
        } else {
            lappend lines $line
        }
    }
    close $input
    return $lines
}

# a copy of an SDC without the commands named
proc filter_sdc {source target commands} {
    set kept {}
    foreach line [sdc_lines $source] {
        if {![regexp {^\s*(\S+)} $line -> command] || $command ni $commands} { lappend kept $line }
    }
    set output [open $target w]
    puts $output [join $kept \n]
    close $output
}
