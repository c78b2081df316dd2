set utilization 0.47
set aspect 1.4
set core_margin 10.08

# Fixed outline, computed at spare_share 0.033 from the window-8 netlist: 1602.24 x
# 2252.88 um of core in 596 rows of 3338 sites. Cleared, the outline follows the netlist.
set die_width 1622.40
set die_height 2273.04
# The floorplan takes the core margin from the rows' grid, so this die lies 1.26 um above
# the origin, and the abstract from the origin is 1.26 um taller than the die. With 1 the
# die starts at the origin (flow/derivative).
set die_at_origin 0

# spare clusters and the scan swap are counted before they exist; the 120 um
# reach sets the spare share, measured at 3.2% (run 08)
set spare_share 0.033

# macro column
set macro_halo 5.0
set row_min_width 80.0
set queue_channel 80.0
# The tables' channel is as wide as the queue channels: at 60 um its east half, which
# carries the table pins, their registers and queue 0's reader, overflowed at global route.
set table_channel 80.0
set table_gap 0.0
# the tables' west edge in line with the column's (2 x 416.64 - 784.48 um), so that the
# table channel's west mouth has no step where upright wires crowd
set table_shift 48.8

# pins
set pin_layer_side Metal3
set pin_layer_top Metal2
set west_pins {in_data in_valid in_soc}
set east_pins {out_data out_valid out_soc}
set north_pins {clk scan_clk rst_n slot_sync test_mode scan_en}

# zones, bounded by the core, the queue column and the tables; cells are placed freely
# and each zone's density is held at placement
set zones {
    north_west {core_w col_n tab_w core_n}
    tables_north {tab_w col_n tab_e core_n}
    north_east {tab_e col_n core_e core_n}
    west {core_w col_s col_w col_n}
    channels {col_w col_s col_e col_n}
    east {col_e col_s core_e col_n}
    south_west {core_w core_s tab_w col_s}
    tables_south {tab_w core_s tab_e col_s}
    south_east {tab_e core_s core_e col_s}
}

# limits held at placement
set utilization_range {0.44 0.52}
set zone_density_max 0.70
# The channels hold the capture registers of all twelve macros in rows under the
# pins, about 33,000 um2 placed there by the floorplan, and routed without overflow
# at 0.742 (run 34), so their own bound is higher.
set zone_density_own {channels 0.76}
set fill_cells {sg13g2_fill_* sg13g2_decap_*}
