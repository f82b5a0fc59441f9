# Global route layers and capacity reserve of the top

# Over the slices only M6 and M7 are left to the top, and the buses that
# cross them (577 pass-through bits on M6 at 0.222 um, the line broadcast,
# the column buses) are long straight runs with no pin access to reserve
# for. The platform's 25% reserve would leave M6 three tracks a gcell there,
# which the pass-through alone nearly fills, so M6 and M7 keep their whole
# capacity. The cell layers keep the platform's reserve.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

