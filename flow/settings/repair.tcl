# repair behind the clock tree, both corners loaded
set tree_setup_margin 0.05

# Hold is repaired twice. Placement estimates read hold slack at the fast corner up to
# 0.13 ns above the extraction of the routed design on its hold-critical end points (5%
# of them by more than 0.08 ns), so repair on the placed design keeps 0.1 ns in hand.
# The routed design is repaired on extraction, which read within 0.02 ns of sign-off's,
# so that repair keeps 0.05 ns.
set placement_hold_margin 0.1
set hold_margin 0.05
