set place_density 0.60
set place_seed 1

# registers of a metal-only change held near those that feed its new gates, as
# {anchor-pattern reach held-patterns}; none in the base die, whose placement left them
# within about 480 um
set eco_neighbours {}

# partial blockages beside the queue channels' mouths during global placement, as
# {sides width density}; none in the base die
set channel_mouths {}

# rows of capture registers along each macro's pin edge
set capture_rows 4

# units held to their zones by region, as {unit {instance pattern} {zones}}; none at
# present, because only registers carry their unit's name and the legaliser then
# pushes the unnamed logic of a unit out of its region
set unit_fences {}

# cells that placement and repair must not insert
set dont_use_cells {
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1
    sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dl?q_1 sg13g2_dl?r_1 sg13g2_dl?rq_1
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Repair keeps slews under 1.26 ns and loads under 60% of each cell's limit. The
# kit's delay tables end at 2.51 ns and 0.3 pF (for a x1 drive), but their last step
# spans 1.26 to 2.51 ns and 0.18 to 0.3 pF, and weak cells on long wires left in that
# step read 0.5 ns slower at sign-off's maximum RC than at nominal.
set slew_margin 50
set cap_margin 40
set setup_margin 0.1
