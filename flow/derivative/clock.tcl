# A tree of inverters with leaves of six sinks (specification, section Clock tree). An
# inverter draws about a third of a buffer's internal energy for the same drive. With
# buffers allowed, the tree builder keeps the free tree to buffers, and with inverters
# alone it builds no tree at leaf sizes of 5, 7 or 8 (run 43).
set clock_tree_options {-buf_list {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}}
set clock_fanout 6

# Skew over every sink, table macros included, at the slow corner. Routing and extraction
# added 0.031 and 0.035 ns to the tree stage's figure (release 4.0, run 43), so the tree
# stage holds 0.384 ns.
set skew_limit 0.419
set clock_routing_skew 0.035

# The table macros are the earliest sinks, so the skew over every sink is their lead plus
# the registers' late tail above the capture mean (0.20 to 0.22 ns). Their reads need
# the lead for the setup bar of 0.10 ns at 7.50 ns, but each macro's read path differs.
# The tree stage therefore times each macro's reads itself and keeps that bar, which
# read 0.033 ns below sign-off in release 4.0. Below 0.11 ns of lead no macro kept it
# (release 4.0's worst read had 0.040 ns over the bar at a lead of 0.153 ns).
set table_clock_lead 0.11
set table_clock_lead_max 0.20
set table_read_setup 0.10
set table_clock_tries 40
