set rail_layer Metal1
set rail_width 0.44

# core straps: TopMetal1 upright, with the block's supply pins
set top_strap_layer TopMetal1
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 37.8

# Metal5 over the SRAMs, close enough that both the periphery and the array pins on Metal4 are crossed
set strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 18.0
set macro_strap_offset 4.0
