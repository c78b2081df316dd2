set rail_layer Metal1
set rail_width 0.44

# core straps: Metal5 across, TopMetal1 upright with the block's supply pins
# Each Metal5 strap lies right over a rail of its own net (VDD on odd row edges,
# VSS on even ones), because a strap over a rail of the other net would cut that
# rail off from every via stack to TopMetal1.
set strap_layer Metal5
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 3.78
set strap_spacing 31.82
set top_strap_layer TopMetal1
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 37.8

# over the SRAMs, close enough that both the periphery and the array pins on Metal4 are crossed
set macro_strap_width 2.0
set macro_strap_pitch 18.0
set macro_strap_offset 4.0
