# tree: the kit's fanout limit of 8 binds clock nets too
set clock_fanout_limit 8
set clock_fanout 8
# the tree's own skew; routing and extraction added up to 0.17 ns to it before
set clock_max_skew 0.15
# cells and options of the tree beyond these, where a die's settings choose them
set clock_tree_options {}
set macro_clock_pin A_CLK

# planned lead of each table macro's clock over the mean of its capture registers, at
# the slow corner on global routes: at least the first, never more than the second
set table_clock_lead 0.15
set table_clock_lead_max 0.28
# candidate nets tried for each macro, nearest first
set table_clock_tries 20
# least setup slack of a macro's reads at the tree stage, where a die's settings hold one
set table_read_setup ""

# insertion delay agreed with the neighbouring blocks, as the mean over the port
# registers at the slow corner
set insertion_target 2.5
# The tree stage aims below the target, because the repair and the routed wires
# behind it added 0.11 to 0.23 ns to the mean in the gated design (run 28).
set insertion_aim 2.35
set insertion_tolerance 0.25
set insertion_limit 3.0
set skew_limit 0.6
# skew that routing and extraction add behind the tree stage, kept in hand there
set clock_routing_skew 0.0
set port_register_ports {in_data in_valid in_soc slot_sync queue_ready out_data out_valid out_soc}

# cells that make up the rest of the insertion delay at the root
set root_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
