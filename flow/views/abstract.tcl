source [file dirname [info script]]/common.tcl

set views $::env(VIEW_DIR)

read_layout {}

# Every layer that the block uses is blocked over its whole area, so the chip routes
# over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $views/copynet.lef

# netlists without fill cells, with and without the supplies
set fill_masters {}
foreach pattern $fill_cells {
    foreach cell [get_lib_cells $pattern] { lappend fill_masters [get_name $cell] }
}
write_verilog -remove_cells $fill_masters $views/copynet.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters $views/copynet_pg.v
