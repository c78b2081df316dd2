source [file dirname [info script]]/load.tcl
use_settings scan
use_settings design

open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# every flip-flop becomes its scan twin, shift enable from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set hooks [dict create {*}[concat {*}[lmap pattern $both_outputs { list $pattern {} }]]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set twin [dict get $scan_twin $master]

    # the stepping B hooks that read an inverted output need the twin that has one
    set plain_name [string map {\\ {}} [$inst getName]]
    foreach pattern $both_outputs {
        if {[string match $pattern $plain_name]} {
            set twin [dict get $scan_twin_both_outputs $twin]
            dict lappend hooks $pattern $plain_name
        }
    }

    # the twin has more pins, so the cell is made anew under the same name and nets
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [dict get $scan_pins scan_enable]] connect $scan_enable
    incr swapped
}
puts "$swapped flip-flops swapped to scan twins"

# a hook pattern that finds no register would leave stepping B without its inverted output
dict for {pattern names} $hooks {
    puts "both outputs: [llength $names] registers match $pattern"
    if {![llength $names]} { error "no register matches the both-output pattern $pattern" }
}

save_stage
