view-check-2: the fast view's clock-to-output against the routed slice
======================================================================

``view-check-1`` compared only the slow view. Hold across the slice boundary
missed by 8.0 ps at FF in ``flat-timing-5`` (``u_slice_3/xlat_valid`` into the
column merge) while the top's own run saw no miss, so the fast view was read
the same way. The views were written again from the ECO slice, rebuilt on a
new machine from the committed files (``make slice-views
SLICE_VIEW_SOURCE=6_final FLOW_VARIANT=eco``), and ``make view-check
VIEW_CORNER=ff`` compares the routed slice's earliest clock-to-output at FF,
with its SPEF and the 5% early derate of its constraints, with the fast
view's ``cell_rise``/``cell_fall`` tables at the same loads::

  port                  load fF    routed ps      view ps view-routed
  lookup_ready             1.44        220.7        237.3       16.6
  lookup_ready            46.08        262.1        285.0       22.9
  miss_valid               1.44        197.7        213.4       15.7
  miss_valid              46.08        238.3        261.1       22.8
  xlat_valid               1.44        199.4        216.6       17.3
  xlat_valid              23.04        218.7        240.7       21.9
  xlat_valid              46.08        241.2        264.3       23.1
  xlat_hdr[0]             46.08        243.2        266.8       23.7

The fast view is 16 to 24 ps slower than the routed slice's earliest
arrival, a ratio of 0.911 to 0.930. The top's sign-off takes the view with its
own 5% early derate, which still leaves the arc up to 10 ps late, so a hold
miss of that size across the boundary shows only in flat timing. The top's
flow constraints therefore give the slices' arcs an early derate of 0.90, and
its hold repair works against an arc that is at or below the routed one.

The same run at SS (``make view-check``) gives exactly the figures of
``view-check-1``, so the rebuilt slice is the one that was signed off.
