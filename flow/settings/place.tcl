set place_density 0.60
set place_seed 1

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

# repair at placement
set slew_margin 10
set cap_margin 10
set setup_margin 0.1
