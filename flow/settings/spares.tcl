# one cluster of every type within reach of every logic cell, places tried every 20 um
set spare_reach 120.0
set spare_spread 14.0
set candidate_step 20.0
set snap_radii {0 5 10 15 20 25 30}
set spare_gates {
    inv sg13g2_inv_1
    buf sg13g2_buf_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    nand2b sg13g2_nand2b_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    a21o sg13g2_a21o_1
}
set spare_flop sg13g2_sdfrbp_1

# the cluster's own tie cells, which also drive its spare inputs and the flop's reset
set tie_low sg13g2_tielo
set tie_high sg13g2_tiehi

# clusters near the translators carry more A21O cells for the discard change
set translator_a21o 2
set translator_reach 150.0

# clusters near the run count registers carry the whole gate list of the
# reserved-output change (four XOR2, three each of NAND2B, NOR2, AND2 and NAND2, two
# each of O21AI and OR2), so that its decrement comes from one cluster
set adder_cells {{*u_running_adder.run_count\[*\]*}}
set adder_hooks {{*u_running_adder.reserve_out15*} {*u_running_adder.run_total\[*\]*}}
set adder_reach 150.0
set adder_extra {xor2 3 nand2b 2 nor2 2 and2 2 nand2 2 o21ai 1 or2 1}
