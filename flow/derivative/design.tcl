# The derivative's stepping B makes the reserved-output change alone; the discard
# change is in its RTL. Only that change's hooks are kept and checked.

# stepping B hooks: each pattern and the number of registers it must find
set hook_registers {
    reserve_out15 {*u_running_adder.reserve_out15* 1}
    run_count {*u_running_adder.run_count?* 5}
    run_total {*u_running_adder.run_total?* 5}
}

# hooks that stepping B reads inverted: the run count
set both_outputs {
    {*u_running_adder.run_count\[*\]*}
}

# paths that the stepping B change lengthens, reported on the final design
set eco_paths {
    {change 1, from the run count and total} from {u_running_adder.run_count* u_running_adder.run_total*}
}
