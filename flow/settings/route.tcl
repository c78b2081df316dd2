set signal_layer_bottom Metal1
set signal_layer_top TopMetal1
set routing_layer_bottom Metal2
set routing_layer_top TopMetal1
set forbidden_layers {TopMetal2}

# Global route adjustments by layer: the platform's 0.05 on Metal2 to Metal5 and none
# on TopMetal1, the only upright layer over the macro column. Heavier cuts on the lower
# layers (Metal2 0.65, Metal3 0.5) left overflow at the channel mouths and the SRAM
# pin clusters that the detailed router did not need.
set layer_adjustment {Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}

# antennas: diodes and repeaters keep this share below the rule's ratios
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill cells alone, since the kit's decap cells break rule M1.b beside some cells
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
