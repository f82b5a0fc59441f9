# No cell-layer routing in the margins beside the outer columns' slices,
# before global route and before the ECO's incremental route
#
# The 5 um margins north and south of the outer columns' slices hold no row.
# Given capacity there, the global router takes pass-through bits along the
# north margin on the cell layers instead of over the slices on M6, and they
# reach station 1 over the slew limit at SS. Over the outer columns the
# margins give the cell layers no capacity, so these runs stay on M6 over
# the slices, as the pass-through and the walker's response bus were
# planned. Region adjustments do not persist in the database, so they are
# set in the session that routes.
foreach {x0 x1} {11.0 149.5 462.2 600.6} {
  foreach {y0 y1} {314.3 319.2 0.0 4.9} {
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
  }
}
