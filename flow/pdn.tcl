source [file dirname [info script]]/load.tcl
use_settings pdn

open_stage

# supply nets, the SRAMs' periphery and array supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and upright TopMetal1 straps, which carry the block's supply pins
# Metal5 carries no core straps: joined to the rails below them along their length, they
# formed via walls on Metal2 to Metal4 that no upright wire could cross.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $top_strap_layer]

# SRAM grid: Metal5 across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $top_strap_layer]

pdngen

save_stage
