set site CoreSite
set row_height 3.78
set site_width 0.48
set stdcell_corner slow_1p08V_125C
set macro_corner slow_1p08V_125C

# both corners once the clock tree stands: name, cell views, macro views
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set queue_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set table_macro RM_IHPSG13_1P_512x32_c2_bm_bist

# tracks on the cells' grid rather than the platform's
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track_layer TopMetal1
set top_track_offset 1.46
set top_track_pitch 2.28

# Sign-off times the slow corner with maximum and the fast corner with minimum
# interconnect capacitance, 12% either side of the extraction rules' nominal value, and
# leaves resistance nominal. The routed repair and the flow's timing reports scale their
# extraction the same way.
set corner_capacitance {slow 1.12 fast 0.88}
