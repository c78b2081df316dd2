set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# views from the flow's platform where it has them, else from the PDK
proc kit_file {kind library name} {
    if {[file exists $::env(PLATFORM_DIR)/$kind/$name]} {
        return $::env(PLATFORM_DIR)/$kind/$name
    }
    return $::env(KIT_ROOT)/$library/$kind/$name
}

# libraries: the first sets the units, macros come last
read_liberty [kit_file lib sg13g2_stdcell sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $::env(MACROS) {
    read_liberty [kit_file lib sg13g2_sram ${macro}_slow_1p08V_125C.lib]
}
read_lef -tech [kit_file lef sg13g2_stdcell sg13g2_tech.lef]
read_lef [kit_file lef sg13g2_stdcell sg13g2_stdcell.lef]
foreach macro $::env(MACROS) {
    read_lef [kit_file lef sg13g2_sram $macro.lef]
}

# cells that synthesis must not pick
# scan twins come in at layout, latches and three-state drivers are not used,
# and the hold delay cells are left to repair
set_dont_use {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
read_rtl -top $::env(TOP) -parameter ADMIT_WINDOW=$::env(ADMIT_WINDOW) -ignore_assertions {*}$::env(RTL)

# registers keep their names and polarity, and none is merged or dropped as constant,
# so that the hooks of the metal-only stepping stay in the netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/copynet.v
write_reference -findings $out/reference.findings $out/reference.v
