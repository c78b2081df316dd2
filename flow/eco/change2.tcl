source [file dirname [info script]]/common.tcl

open_eco eco2_

# discard bit of a copy whose entry is invalid, one gate per translator
for {set output 0} {$output < 16} {incr output} {
    set translator g_translator\[$output\].u_translator
    set invalid [complement [find_register $translator.entry_valid] valid_n$output]
    set start [pin_net [find_register $translator.out_soc] D]
    set data [[find_register $translator.out_data\[14\]] findITerm D]
    set discard [eco_gate discard$output a21o A1 $invalid A2 $start B1 [$data getNet]]
    move_pin $data $discard
}

# table t invalid while its first output carries a data copy, chained from table 3 down
set capture_n {}
for {set table 0} {$table < 4} {incr table} {
    lappend capture_n [complement [find_register g_table\[$table\].u_table.entry\[31\]] capture_n$table]
}
set active [lmap table {0 1 2 3} { pin_net [find_register u_running_adder.out_active\[[expr {4 * $table}]\]] Q }]
set any [eco_gate set3 and2 A [lindex $capture_n 3] B [lindex $active 3]]
foreach table {2 1 0} {
    set any [eco_gate set$table a21o A1 [lindex $capture_n $table] A2 [lindex $active $table] B1 $any]
}

# cycles 22 to 31, then the sticky flag in place of the register's hold loop
set cycle [lmap bit {0 1 2 3 4} { pin_net [find_register u_ingress.slot_cycle\[$bit\]] Q }]
set window [eco_gate window a21o A1 [lindex $cycle 2] A2 [lindex $cycle 1] B1 [lindex $cycle 3]]
set invalid [eco_gate invalid and2 A $window B $any]
set holder [find_register u_config.status_flag]
set flag [eco_gate flag a21o A1 [lindex $cycle 4] A2 $invalid B1 [pin_net $holder Q]]
move_pin [$holder findITerm D] $flag

relieve_full_nets
report_gates 2
choose_spares
connect_spares
route_eco
check_route
save_eco
report_eco
