# Synthesis constraints of the compact derivative: the functional mode at the 7.50 ns
# grade, and the reserve that layout holds for the reserved-output change
# (constraints/flow.sdc), so that synthesis builds the paths from the run count and total
# for it. These paths end in the admitted-cells count, whose carry chain layout could
# not shorten enough to keep the reserve (run 41).
source [file join [file dirname [file normalize [info script]]] func.sdc]

set reserve_registers [get_cells {u_running_adder.run_count* u_running_adder.run_total* \
    u_running_adder.reserve_out15* u_running_adder.prefix?0??0?*}]
set_max_delay [expr {$period - 0.26 - 2.6}] -from $reserve_registers
