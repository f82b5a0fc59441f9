view-check-1: the slice's timing view against the routed slice
===============================================================

The top's setup miss of ``signoff-top-2`` (-33.1 ps from ``u_slice_7/lookup_ready``
into the ingress check) raised the question whether the slice's timing view
understates its clock-to-output. The views of the ECO slice were written from
``6_final.odb`` with the slice's own SPEF, one session per corner and without a
driving cell on the clock port (``make slice-views SLICE_VIEW_SOURCE=6_final
FLOW_VARIANT=eco``). ``make view-check`` times the routed slice at SS with its
SPEF, its functional constraints and 5% OCV, and reads the view's
``cell_rise``/``cell_fall`` tables at the same loads::

  port                  load fF    routed ps      view ps view-routed
  lookup_ready             1.44        427.0        399.5      -27.4
  lookup_ready             5.76        430.5        410.0      -20.5
  lookup_ready            23.04        476.8        454.1      -22.7
  lookup_ready            46.08        538.2        512.6      -25.6
  miss_valid               1.44        372.0        344.3      -27.7
  miss_valid              23.04        420.2        400.3      -19.9
  xlat_valid               1.44        373.8        348.3      -25.5
  xlat_valid              23.04        424.5        404.3      -20.2

The view is 18 to 28 ps faster than the routed slice, which is the 5% late
derate that the routed figure carries and the view's table does not. The top
applies its own 5% to the view's arc, so the two agree within 2 to 8 ps at
these loads, with the view slightly optimistic. The views written from the
placed slice (``base``) differ from the ECO slice's by 0.3 ps on this port.

So the view does not hide the miss. In ``signoff-top-2`` the path spends 843 ps
to the slice pin, 270 ps in three repeaters across the spine and 610 ps in the
ingress check, 215 ps of it in two hold cells that the flow put on the
endpoint for its short input paths. The ingress logic was not changed: the
flat path in ``flat-timing-3`` met (+32.5 ps, with the SPEF join that lost
coupling capacitance, see ``flat-timing-5``).

Not checked: the FF view for hold was not compared the same way.
``make view-check-fault`` (a port the view lacks) fails as it must.
