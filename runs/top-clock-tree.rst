Top clock tree against the slices' insertion delay
==================================================

The top's tree drives 8,666 flops of its own, 91 clock gates and the eight
slices' clock pins. The tree builder reads each slice's insertion delay from
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its timing
view and balances the slices against the top's registers, so the views must
come from a slice with a clock tree. Four runs were stopped before the one
that was kept.

``top-cts-1`` used views written from the placed slice. Without a tree those
views carry a meaningless clock-tree arc (``max_clock_tree_path`` 612.6 ps,
``min`` 0), and the tree builder balanced against it with a chain of about
150 delay buffers on the register tree::

  25.4  1018.1 ^ delaybuf_1036_clk/Y (BUFx24_ASAP7_75t_L)
  25.4  1043.4 ^ delaybuf_1037_clk/Y (BUFx24_ASAP7_75t_L)

Setup then missed by 3.7 ns at the output ports. Views from the slice's clock
tree (``slice-cts-8``: 95 to 214 ps at SS) removed the chain. The routed slice
(``slice-route-3``) reads 178 to 302 ps at SS and 115 to 200 ps at FF, and the
top was placed again on those views (``top-place-8``) before its tree.

``top-cts-2`` showed 6,812 hold misses of up to -642 ps at the input ports.
The constraints written at placement count the port budgets from an ideal
clock edge, since the mean register arrival exists only after the tree, and
the top's registers see about 640 ps of tree at SS (the die is 611 um wide
and the clock enters at the south centre). As in the slice, the constraints
are now read again after the tree (``flow/ganymede_atu/clock_repair.tcl``).

``top-cts-3`` then failed setup by 1.5 ns on ``scan_en`` into the ring
node's flops. The planned ``scan_en`` tree cut its loads into eight
horizontal bands, and at the top a band spans the whole die, so each band
buffer drove 600 um of wire (899 ps). The clock-crossing bound of one core
period also applied to ``scan_en`` at the ring flops. The tree now has four
bands of eight columns, and the flow's constraints give ``scan_en`` 10 ns to
the ring flops as well.

``top-cts-4`` is the kept tree::

  [INFO FLW-7081] scan_en: 8765 loads on a planned tree of 1 root, 32 branch and 288 leaf buffers (227 repair buffers removed).
  [INFO RSZ-0094] Found 24 endpoints with setup violations.
  [INFO RSZ-0046] Found 6812 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5324 hold buffers.

=============================  ===============
figure (``make top-report``)   ``top-cts-4``
=============================  ===============
cells (flops)                  43,382 (8,667)
cell area                      6,839 um²
setup WNS, SS                  +0.4 ps
hold WNS, FF                   +5.1 ps
SLVT share                     7.5%
=============================  ===============

Clock arrival at SS on the tree of ``top-cts-2`` (placement ``top-place-7``,
slice views from the clock tree), read with the constraints again after the
tree: slice clock pins 382 to 464 ps, clock
gates 442 to 611 ps, the top's flops 563 to 743 ps (median 641), the ring
node's flops 203 to 213 ps on ``ring_clk``. The skew inside the top is
therefore about 180 ps, and the slices' own tree brings their flops to about
the top's median.

Most of the 5,324 hold cells are on scan hops, as in the slice before its
chains were stitched by leaf. The top's chains are not stitched again after
the tree, because chain 4 holds the lockup latch at its change of clock.
That is left for the closure runs.
