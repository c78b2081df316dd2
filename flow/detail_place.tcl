source [file dirname [info script]]/load.tcl
use_settings place

open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# new cells from spares, stitching and repair join the supplies
global_connect

# a buffer at every switching port, so that no port meets a register's pin directly
buffer_ports

# limits first, then setup under ideal clocks
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
improve_placement -random_seed $place_seed
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
