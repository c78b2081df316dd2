source [file dirname [info script]]/load.tcl

read_kit
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set failures {}

proc fail {text} {
    global failures
    puts "FAIL $text"
    lappend failures $text
}

# constraints: every name matches, every endpoint is timed
set sdc $::env(CHECK_SDC)
with_output_to_variable text [list read_sdc $sdc]
foreach line [split $text \n] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        fail "$sdc: $line"
    }
}

# Endpoints are judged under the merged constraints, where every port has a budget; the
# mode files cut the ports that their mode leaves unused, which sign-off's early run judges.
# An endpoint whose setup is bounded but whose hold is cut on purpose (the reset
# synchroniser's first stage) counts as constrained.
if {$::env(CHECK_ENDPOINTS)} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
    set open_ends 0
    foreach line [split $text \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning*" $pin]} continue
        with_output_to_variable path [list report_checks -to $pin -path_delay max -format end]
        if {![regexp {\(MET\)|\(VIOLATED\)} $path]} {
            if {$open_ends < 10} { puts "unconstrained endpoint $pin" }
            incr open_ends
        }
    }
    if {$open_ends} { fail "$sdc: $open_ends unconstrained endpoints" }
}

# macros: inside the core, on the grid, placed upright or mirrored, apart from each other
set core [$block getCoreArea]
set grid [dbu 0.005]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is placed [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "[llength $macros] macros checked"

# cells legally placed
with_output_to_variable text {check_placement -verbose}
if {[regexp -nocase {violation|fail|error} $text]} {
    fail "placement: [lindex [split [string trim $text] \n] 0]"
    puts $text
}

# every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            incr open_pins
        }
    }
}
if {$open_pins} { fail "$open_pins supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "layout check failed: [llength $failures] faults"
    exit 1
}
puts "layout check passed"
