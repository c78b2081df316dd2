set signal_layer_bottom Metal1
set signal_layer_top TopMetal1
set routing_layer_bottom Metal2
set routing_layer_top TopMetal1
set forbidden_layers {TopMetal2}

# global route adjustments by layer, lighter above Metal3
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
