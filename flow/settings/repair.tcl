# repair behind the clock tree, both corners loaded
# Setup is repaired to 0.3 ns on the placed design, because a path of long wires
# driven by small cells lost 0.7 ns to routing and the corners' capacitance (run 28).
set tree_setup_margin 0.3

# Hold is repaired twice. Placement estimates read hold slack at the fast corner up to
# 0.13 ns above the extraction of the routed design on its hold-critical end points (5%
# of them by more than 0.08 ns), so repair on the placed design keeps 0.1 ns in hand.
# The routed design is repaired on extraction, which read within 0.02 ns of sign-off's,
# so that repair keeps 0.05 ns.
set placement_hold_margin 0.1
set hold_margin 0.05

# The routed repair extracts at nominal capacitance, which reads setup up to 0.6 ns
# above the slow corner's capacitance on paths of long wires (run 28: +0.433 against
# -0.164 ns into read_active[0]), so it aims 0.7 ns above zero.
set routed_setup_margin 0.7
