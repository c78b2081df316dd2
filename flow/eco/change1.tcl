source [file dirname [info script]]/common.tcl

open_eco eco1_

proc adder_register {name} { find_register u_running_adder.$name }
proc q {name} { pin_net [adder_register $name] Q }

# Loads of the hold path, LAST_RUN and the scan chain keep the count as admitted,
# every other load takes the count after the cut.
proc count_side {endpoint} {
    lassign $endpoint register pin
    if {$pin in {SCD SCE} || [regexp {^u_running_adder\.(run_count|previous_count)\[} $register]} {
        return admitted
    }
    return cut
}

proc sides {iterm} {
    lsort -unique [lmap endpoint [iterm_endpoints $iterm] { count_side $endpoint }]
}

# The count bit's whole tree moves behind the new bit, buffers and their sizes kept;
# loads inside it that need the admitted count go back to Q or Q_N by their polarity.
proc split_count {bit cells} {
    set flop [adder_register run_count\[$bit\]]
    set admitted [pin_net $flop Q]
    set returned 0
    set stack [list [list $admitted 0 1]]
    while {[llength $stack]} {
        set stack [lassign $stack item]
        lassign $item net inverted top
        foreach iterm [loads $net] {
            set side [sides $iterm]
            set inst [$iterm getInst]
            if {$side eq "admitted"} {
                if {!$top} {
                    move_pin $iterm [expr {$inverted ? [complement $flop count_n$bit] : $admitted}]
                    incr returned
                }
            } elseif {$side eq "cut"} {
                if {$top} { move_pin $iterm $cells }
            } else {
                if {[passes $inst] eq "" || [is_register $inst]} {
                    error "[$inst getName] serves both the admitted and the cut count of bit $bit"
                }
                if {$top} { move_pin $iterm $cells }
                set flip [expr {$inverted ^ ([passes $inst] eq "inverter")}]
                foreach out [outputs $inst] { lappend stack [list [$out getNet] $flip 0] }
            }
        }
    }
    puts "count bit $bit: tree moved to the cut count, $returned loads back on the register"
}

# pins of a register's input cone that carry a source register's output, through
# buffers and inverters, as {pin inverted}
proc taps_into {source target} {
    set target [list $target D]
    set found {}
    set stack [list [list [pin_net $source Q] 0]]
    while {[llength $stack]} {
        set stack [lassign $stack item]
        lassign $item net inverted
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set kind [passes $inst]
            if {$kind ne "" && ![is_register $inst]} {
                set flip [expr {$inverted ^ ($kind eq "inverter")}]
                foreach out [outputs $inst] { lappend stack [list [$out getNet] $flip] }
                continue
            }
            set reached [iterm_endpoints $iterm]
            if {$target ni $reached} continue
            if {$reached ne [list $target]} {
                error "[$inst getName]/[[$iterm getMTerm] getName] reaches $target and others"
            }
            lappend found [list $iterm $inverted]
        }
    }
    if {![llength $found]} { error "[register_name $source] does not reach $target" }
    return $found
}

# count and total as admitted
set reserve [q reserve_out15]
set total [q run_total\[4\]]
set count [lmap bit {0 1 2 3 4} { q run_count\[$bit\] }]
set count_n [lmap bit {0 1 2 3 4} { complement [adder_register run_count\[$bit\]] count_n$bit }]
proc c {bit} { lindex $::count $bit }
proc c_n {bit} { lindex $::count_n $bit }

# cut, the last cell of a full run of two or more
set full [eco_gate full and2 A $reserve B $total]
set high [eco_gate high nand2 A [c_n 4] B [c_n 3]]
set low [eco_gate low nand2 A [c_n 2] B [c_n 1]]
set ncut [eco_gate ncut o21ai A1 $high A2 $low B1 $full]

# a second copy for bits 3 and 4 and the interval end, since one O21AI_1 was too slow
# on all six loads
set ncut_upper [eco_gate ncut_upper o21ai A1 $high A2 $low B1 $full]

# Count after the cut. The borrow into bit k is the cut with the bits below k clear.
# Those bits are combined from the count alone, so that the late cut passes a single
# gate ahead of each bit. A borrow into bit 4 finds the count at 16, so bit 4 needs no XOR.
set cells0 [eco_gate bit0 xor2 A [c_n 0] B $ncut]
set borrow1 [eco_gate borrow1 nor2 A $ncut B [c 0]]
set cells1 [eco_gate bit1 xor2 A [c 1] B $borrow1]
set clear2 [eco_gate clear2 nor2 A [c 0] B [c 1]]
set borrow2_n [eco_gate borrow2_n nand2b A_N $ncut B $clear2]
set cells2 [eco_gate bit2 xor2 A [c_n 2] B $borrow2_n]
set below3 [eco_gate below3 nand2b A_N [c 2] B $clear2]
set borrow3_n [eco_gate borrow3_n or2 A $ncut_upper B $below3]
set cells3 [eco_gate bit3 xor2 A [c_n 3] B $borrow3_n]
set clear4 [eco_gate clear4 nor2 A $below3 B [c 3]]
set borrow4_n [eco_gate borrow4_n nand2b A_N $ncut_upper B $clear4]
set cells4 [eco_gate bit4 and2 A [c 4] B $borrow4_n]

foreach bit {0 1 2 3 4} {
    split_count $bit [set cells$bit]
}

# A lone full run ends at 14: bit 0 of the first interval end, the inverted prefix bit,
# is cleared. NOR2 serves a tap on the inverted prefix, OR2 one on the prefix itself.
set lone [eco_gate lone and2 A $full B $ncut_upper]
set prefix [adder_register prefix\[0\]\[0\]]
foreach tap [taps_into $prefix u_running_adder.run_end\[0\]] {
    lassign $tap iterm inverted
    set name [expr {$inverted ? "end" : "end_n"}]
    if {![dict exists $eco_gates $name]} {
        eco_gate $name [expr {$inverted ? "nor2" : "or2"}] A $lone B [pin_net $prefix Q]
    }
    move_pin $iterm [dict get $eco_gates $name output]
}

# Output 15 idles on a full run. The register loads only when the output gate opens,
# so the full run is ANDed into its data input.
set active_pin [[adder_register out_active\[15\]] findITerm D]
set full_n [eco_gate full_n nand2 A $reserve B $total]
set active [eco_gate active and2 A [$active_pin getNet] B $full_n]
move_pin $active_pin $active

relieve_full_nets
report_gates 1

# The lone run and the full run leave the decrement's cluster through gates of their
# own, so that the far gates at the interval end and output 15 load none of its nets.
choose_spares {lone full full_n full}
connect_spares
route_eco
check_route
save_eco
report_eco
