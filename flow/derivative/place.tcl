# The placer's target density: above the placed utilization of 0.59, and low enough
# that no zone fills past its bound of 0.70 before the clock tree and repair add cells.
set place_density 0.60

# The east strip is 61 um narrower than the base die's, and global placement put the
# cells beside the queue channels' east mouths at 0.62 to 0.69 after repair, against
# 0.57 to 0.60 in release 3.1, where none of the mouths overflowed. At 0.64 the mouth of
# channel 2 left one Metal4 track of global route overflow (run 41, floorplan F3). The
# placer fills a partial blockage to its share times the target density (a share of
# 0.50 gave 0.25 to 0.31), so a share of 0.85 holds the 40 um beside each east mouth to
# about 0.51 in global placement. Repair then takes them to 0.58 to 0.63, a little above
# release 3.1's 0.57 to 0.60, without overflow (run 41, floorplan F4).
set channel_mouths {east 40.0 0.85}


# The reserved-output change rewrites run_end[0] and out_active[15], whose new gates take
# the cut count from the run count registers. In floorplan F4 global placement put both
# registers near output 15's pins, 1088 and 1334 um from the run count, and the change's
# spare gates drove those wires unbuffered: stepping B missed 7.50 ns by 0.781 ns into
# out_active[15] (run 41). In release 3.1 they lay 420 and 477 um away. Both are held
# within 60 um of the run count registers' centre. With only those two held, stepping B
# still missed by 0.18 ns (floorplan F6): the change moves the loads of each count bit
# that need the admitted count, among them the bit's own hold multiplexer, onto the
# register's output, and placement had put the multiplexer of run_count[1] 1250 um from
# its register. The cells that drive the data pins of the run count registers and of
# the two rewritten registers are held too (floorplan F8).
set eco_neighbours {{*u_running_adder.run_count\[*\]*} 60.0 {{*u_running_adder.out_active\[15\]*} {*u_running_adder.run_end\[0\]*}}}
