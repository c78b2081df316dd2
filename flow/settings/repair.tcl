# repair behind the clock tree, both corners loaded
# Setup is repaired to 0.1 ns on the placed design. Release 2.0 kept 0.3 ns for the
# routed repair's reading at nominal capacitance, and with that repair reading as
# sign-off does, 0.3 and 0.1 ns gave the same final layout to three fill cells (run 34).
set tree_setup_margin 0.1

# Hold is repaired twice. Placement estimates read hold slack at the fast corner up to
# 0.13 ns above the extraction of the routed design on its hold-critical end points (5%
# of them by more than 0.08 ns), so repair on the placed design keeps 0.1 ns in hand.
# The routed design is repaired on extraction at the fast corner's capacitance, which
# read at most 0.016 ns above sign-off's on the worst hundred hold end points (run 33),
# so that repair keeps 0.05 ns.
set placement_hold_margin 0.1
set hold_margin 0.05

# The routed repair extracts setup at the slow corner's capacitance with sign-off's via
# resistance, which read at most 0.014 ns above sign-off's slack on the worst 500 setup
# end points of two layouts, and up to 0.18 ns below it on wires over the queue macros
# (run 33). It aims 0.02 ns above zero to cover the first.
set routed_setup_margin 0.02
