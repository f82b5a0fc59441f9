# Global route layers and capacity reserve of the top

# Over the slices only M6 and M7 are left to the top, and the buses that
# cross them (577 pass-through bits on M6 at 0.222 um, the line broadcast,
# the column buses) are long straight runs with no pin access to reserve
# for. The platform's 25% reserve left M6 three tracks a gcell there, which
# the pass-through alone nearly fills, so M6 and M7 keep their whole
# capacity. The cell layers keep the platform's reserve.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The 5 um margins north and south of the outer columns' slices hold no row.
# In top-route-4 the global router took 37 pass-through bits from the pt_in
# pins along the north margin on M4 (142 um), not over slice 0 on M6, and
# those reached station 1 at up to 0.372 ns against 0.32 at SS. Over the
# outer columns the margins give the cell layers no capacity, so these runs
# stay on M6 over the slices, as the pass-through and the walker's response
# bus were planned.
foreach {x0 x1} {11.0 149.5 462.2 600.6} {
  foreach {y0 y1} {314.3 319.2 0.0 4.9} {
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
  }
}
