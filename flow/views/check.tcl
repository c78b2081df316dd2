source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)

# the routed block, or its model as one cell in a shell with the same ports
if {$::env(VIEW_CHECK) eq "block"} {
    read_layout [list $corner]
    read_spef $views/copynet_[corner_name $corner].spef
} else {
    read_lef [kit_file lef sg13g2_stdcell sg13g2_tech.lef]
    read_lef $views/copynet.lef
    read_liberty $::env(VIEW_LIBERTY)

    set bus_bits {}
    set declarations {}
    foreach term [[[ord::get_db] findMaster copynet] getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} [$term getName] -> bus bit]} {
            dict set bus_direction $bus $direction
            dict lappend bus_bits $bus $bit
        } else {
            lappend declarations "$direction [$term getName];" [$term getName]
        }
    }
    dict for {bus bits} $bus_bits {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
        lappend declarations "[dict get $bus_direction $bus] $range $bus;" $bus
    }
    set shell [open $work/shell_$corner.v w]
    puts $shell "module copynet_shell ([join [dict values $declarations] {, }]);"
    foreach {declaration name} $declarations { puts $shell "  $declaration" }
    puts $shell "  copynet block ([join [lmap name [dict values $declarations] { format ".%s(%s)" $name $name }] {, }]);"
    puts $shell "endmodule"
    close $shell
    read_verilog $work/shell_$corner.v
    link_design copynet_shell
}

# The model's constraints with every port at zero delay from one clock at a time, so
# that a port's slack differs from the model's arc by the period and uncertainty
# alone. The bound on rst_n, a maximum delay that ignores the clock latency, is left
# out, because a model gives every check against its clock pin; rst_n is timed as a
# recovery against each clock on both sides.
set check_sdc $work/check_$::env(VIEW_CHECK)_$corner.sdc
filter_sdc $work/model_$corner.sdc $check_sdc {set_input_delay set_output_delay set_max_delay}
set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
if {$::env(VIEW_CHECK) eq "block"} {
    read_spef $views/copynet_[corner_name $corner].spef
}

# worst slack of every port against each clock, early and late, over all path groups
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] ^([join $clock_ports |])$]
set outputs [lmap port [all_outputs] { get_full_name $port }]
set report [open $::env(VIEW_REPORT) w]
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port [concat $inputs $outputs] {
        set worst {}
        set direction [expr {$port in $inputs ? "-from" : "-to"}]
        foreach end [find_timing_paths $direction [get_ports $port] -path_delay min_max -group_path_count 1] {
            set side [$end min_max]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $side] || $slack < [dict get $worst $side]} { dict set worst $side $slack }
        }
        dict for {side slack} $worst {
            puts $report [format "%s %s %s %.4f" $port [get_name $clock] $side $slack]
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]
    unset_output_delay -clock $clock [get_ports $outputs]
}
close $report
