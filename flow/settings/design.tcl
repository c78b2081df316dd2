set top copynet

# stepping B hooks: each pattern and the number of registers it must find
set hook_registers {
    reserve_out15 {*u_running_adder.reserve_out15* 1}
    run_count {*u_running_adder.run_count?* 5}
    run_total {*u_running_adder.run_total?* 5}
    translator_entry {*u_translator.entry_* 512}
    table_capture {*u_table.entry?* 128}
    status_reserved {*u_config.status_flag* 1}
}

# hooks that stepping B reads inverted: translator valid bits, run count, table bit 31
# Each pattern is matched against the register's name with the database's escapes
# removed, and must match at least one register.
set both_outputs {
    {*u_translator.entry_valid*}
    {*u_running_adder.run_count\[*\]*}
    {*u_table.entry\[31\]*}
}

# first stage of the reset synchroniser, never the end of a chain
set reset_sync_first {*u_reset_sync.stage1*}

# translators, whose neighbourhood gets extra spare A21O cells
set translator_cells {*u_translator.*}

# paths that the stepping B changes lengthen, reported on the final design
set eco_paths {
    {change 1, from the run count and total} from {u_running_adder.run_count* u_running_adder.run_total*}
    {change 2, into the discard bit} to {*u_translator.out_data?14?*}
    {change 2, from the valid bits} from {*u_translator.entry_valid*}
    {change 2, from the flag's inputs} from {*u_table.entry?31?* u_ingress.slot_cycle* u_running_adder.out_active*}
}
