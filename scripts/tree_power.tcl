# Power of the clock tree of a stage's database at the typical corner and 8.51 ns, for
# choosing the tree before routing. The clock gates' outputs take the switching rates
# that the workload gave them in a sign-off run (TREE_ACTIVITY, that run's activity
# file), so that a gated subtree is counted at its own rate. Wires are priced on global
# routes. Writes one line per tree cell and clock gate to TREE_POWER_OUT.
source [file dirname [info script]]/../flow/load.tcl
set stdcell_corner typ_1p20V_25C
set macro_corner typ_1p20V_25C
read_kit
read_db $::env(STAGE_IN)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
create_clock -name clk -period 8.51 [get_ports clk]
set_propagated_clock [all_clocks]
# Two edges each period from the clock mux, as the workload ran it. Without a rate on its
# select and scan clock, the timer would average the mux's inputs.
set_power_activity -pins [get_pins u_clock_mux.u_cell/X] -density [expr {2.0 / 8.51}] -duty 0.5
global_route {*}$global_route_options
estimate_parasitics -global_routing

# workload rates at the clock gates' outputs
set rates 0
set handle [open $::env(TREE_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\.GCLK\)" \{(\S+) (\S+)\}} $line -> gate density duty]} continue
    set pin [get_pins -quiet [string map {\\ {}} $gate]/GCLK]
    if {![llength $pin]} { error "no clock gate $gate in the layout" }
    # density per second, the timer's per nanosecond
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr rates
}
close $handle
if {!$rates} { error "no clock gate rates in $::env(TREE_ACTIVITY)" }

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match clock_delay* $name] || [string match *lgcp* $master] \
        || [string match u_clock_mux* $name]} {
        lappend cells $name
    }
}
if {![llength $cells]} { error "no clock tree in $::env(STAGE_IN)" }

set out [open $::env(TREE_POWER_OUT) w]
set total 0.0
foreach name $cells {
    set inst [sta::find_instance $name]
    lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leakage
    puts $out [join [list $name [get_property $inst ref_name] $internal $switching] \t]
    set total [expr {$total + $internal + $switching}]
}
close $out
puts [format "tree power %.3f mW over %d cells and gates" [expr {$total * 1e3}] [llength $cells]]
