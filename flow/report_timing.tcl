source [file dirname [info script]]/load.tcl

# functional mode alone, at the slow corner, clocks ideal before the tree
read_kit
read_db $::env(STAGE_IN)
read_sdc $::env(REPORT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
