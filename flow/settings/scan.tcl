set chain_count 16
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_pins {data D scan_data SCD scan_enable SCE clock CLK output Q}
set scan_twin_both_outputs {
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2 sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1
    sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2
}

# cells that repair may put into a chain: input, output and whether they invert
set chain_buffers {
    sg13g2_buf_* {A X plain}
    sg13g2_dlygate4sd?_1 {A X plain}
    sg13g2_inv_* {A Y inverting}
}
