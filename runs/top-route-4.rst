Both levels rebuilt, and the top routed a fourth time (top-route-4)
===================================================================

The machine that held ``top-route-3`` and its ECO was replaced, and every
database went with it. Both levels were built again from the committed files
on 8 threads, each step after the last, in the order of ``make signoff``:
``make slice-final``, ``make slice-eco``, ``make slice-views
SLICE_VIEW_SOURCE=6_final FLOW_VARIANT=eco``, then ``make top-final`` and
``make top-eco``. The slice's whole sign-off run went beside the top's flow.

The slice
---------

The slice's clock tree database carries the same checksum as in the earlier
runs (``4_1_cts`` ``e825cdd140dd0c7319ea``), its views give exactly the
figures of ``view-check-1`` at SS, and its whole sign-off run passes with the
same figures as ``signoff-slice-7``::

  SIGNOFF PASS atu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.024586 hold_slack_ns=0.006152 ...

Stage times on 8 threads: the flow to GDS 29 minutes (detailed route 12), the
ECO with its report and GDS 14 minutes, the views 1.3 minutes, and the whole
sign-off run 22 minutes on 4 threads.

The top
-------

The top's flow is the one of ``top-route-3`` with two changes: setup repair
keeps the buffers of slew repair (``SKIP_BUFFER_REMOVAL``), and slew is
repaired to 65% of the limit (``SLEW_MARGIN`` 35, was 20). The feed points
that ``make top-bumps`` makes on this run's floorplan are the 576 points of
the committed table.

Placement repair found 1,084 slew violations and inserted 2,243 buffers in
1,071 nets. The tree step::

  [INFO FLW-7074] Pass-through repeaters and drivers released: 1731.
  [INFO FLW-7055] Port registers: 2490, mean clock arrival 718.3 ps at SS, 19 groups more than 40 ps off.
  [INFO FLW-7058] Port clock groups re-clocked: 1 of 19.
  [INFO RSZ-0032] Inserted 2795 hold buffers.

Of the 18 groups left on the tree, by the tree step's estimate, 14 lie 40 to
54 ps off the mean, and four more: a gated register of host 2's base table at
63.9 ps, one of a column merge's receive queue at 78.3 ps, one register on
its own net at 71.8 ps and a leaf of 7 registers at 107.6 ps. For none of
them did another branch come nearer by 5 ps.

Global route
------------

Global route with its repairs took 62 minutes (44.5 in ``top-route-3``):
slew repair found 1,690 violations against 65% of the limit and inserted
2,391 buffers in 1,656 nets. There is no overflow. ``make top-report
STAGE=5_1_grt``, on global route's parasitics:

==========================================  ===============  ===============
                                            ``top-route-3``  ``top-route-4``
==========================================  ===============  ===============
overflow                                    0                0
M6 / M7 use                                 28% / 2%         28.6% / 2.0%
setup WNS / TNS at SS, ps                   -233.4 / -254.3  -18.3 / -88.6
hold WNS at SS / FF, ps                     +6.1 / +5.7      +6.0 / +6.0
pins over the slew limit                    17               8
pins over 80% of 320 ps                     157              137
slice data inputs over 80% of their limit   3                0 (worst 96.8 ps)
cells (no taps or fill)                     46,106           47,977
==========================================  ===============  ===============

The worst setup path is again a ``scan_in`` wire: ``scan_in[1]`` into
``u_slice_0/scan_in[2]``, 368 ps over seven buffers from the south pins to
the west column, where 330 ps are left::

                      754.2  754.2   clock network delay (propagated)
                      500.0 1254.2 v input external delay
                17.0    2.9 1622.8 v u_slice_0/scan_in[2] (atu_slice)
                      384.0 1634.0   clock network delay (propagated)
                             -18.3   slack (VIOLATED)

The other misses are ten ``u_walker.fill_data`` registers at -5 to -9 ps.
The limits' last port entry gives test ports in ``func`` the same 0.5 ns as
every other port, so the path is timed by intent and needs a shorter wire:
the chain's ``scan_in`` pins belong nearer the columns they feed.

Detailed route
--------------

Detailed route took 42 minutes and ended with no violation, 1,484,252 um of
wire; the top's flow took 119 minutes from synthesis to GDS. ``make
top-report STAGE=6_final``, on the flow's own extraction, before the ECO:

==========================================  ===============  ===============
                                            ``top-route-3``  ``top-route-4``
==========================================  ===============  ===============
setup WNS / TNS at SS, ``func``, ps         -18.8 / -222.7   -26.7 / -464.6
hold WNS at SS / FF, ps                     -19.4 / -28.0    -19.6 / -13.7
pins over the slew limit                    138              43
pins over 80% of 320 ps                     1,079            426
slice data inputs over their limit          11 (810 ps)      0 (106.4 ps)
==========================================  ===============  ===============

Repairing slew to 65% of the limit before routing cut the routed slew misses
to a third. The setup misses are the egress channel ports' ``out_data[60]``
(-26.7 ps) and the ingress check (-17.7 ps); the ``scan_in`` wire into slice
0 now meets on the routed parasitics.

Top ECO (top-eco-5)
-------------------

``make top-eco`` on this route, 8 threads, 67 minutes with its report and
GDS. Both rounds ended with no routing violation::

  round 1  slew: 291 violations at 80% of the limit, 242 buffers in 290 nets
           setup: 27 endpoints from -7.1 ps to +5.6 ps by 15 resized cells
           hold: 250 endpoints, 201 buffers
           route: wires of 487 nets taken out, 25 minutes, 0 violations
  round 2  slew on the round's own extraction: 289 violations, 285 buffers in
           278 nets and 231 resized cells, 1 driver upsized
           hold: 19 endpoints, 20 buffers
           route: wires of 493 nets taken out, 25 minutes, 0 violations

The ECO added 748 cells. Its first round worked on 291 slew misses, against
697 in ``top-eco-4`` and 1,036 in ``top-eco-3``. The second round found
about as many slew misses as the first. Which nets they were was not read. A
likely cause is that a buffer which the repair places is judged on a placed
wire's estimate until it is routed and extracted. The router's passes run over
the whole die in each round (12 minutes for the first pass alone), so a
round costs 25 minutes however few nets it touches.

Whole sign-off run on the ECO of top-eco-5 (signoff-top-5)
-----------------------------------------------------------

``signoff run signoff/ganymede_atu.toml -j 8`` on the ``eco`` variant, 50
minutes::

  SIGNOFF FAIL ganymede_atu (not signed off): 24 passed; failed: ir, drc;
  open: slack, clocks, electrical, record

- ir fails only because its pending row is stale: VDD drops 1.40% and VSS
  1.25% against 2%, with the slices at their own power (221 mW in all). The
  row is removed.
- drc: ``M9.W.5``, the maximum width of M9 (2 um), broken by the grid's 8 um
  M9 straps, 49 markers in the 397 of 1,984 windows that the deck ran. The
  grid script's note took 2 um as the maximum of M8 alone. No other rule
  beyond a stock block's.
- slack: setup -203.8 ps at SS (39 endpoints), an output into ``pt_out_data``
  -108.0 ps, hold -2.7 ps at FF from ``ch3_ready``.
- electrical: 365 pins over the slew limit at SS, worst 0.704 ns.
- clocks: port skew 76.0 ps at SS against 62.5 (10 of 2,497 port registers,
  worst ``u_walker.response_id[4]``), and clock slew at TT up to 180.9 ps
  against 60 on 18 of 8,668 clock pins (a leaf of 9 registers spread over
  130 um, ``clkbuf_leaf_73_clk_regs``).

The setup and slew misses came from the ECO's second round, whose slew
repair took the HB delay cells as repeaters: the first round's hold repair
had freed them and nothing barred them again. 294 ``HB1xp67`` stood on
repair wires, one of them at 365 ps of slew with 185 ps of delay on the
worst path. The ECO now bars them again after each hold repair and repairs
setup in its second round; it was run again as ``top-eco-6`` (variant
``eco2``). The slice's ECO has the same order, and its signed-off database
holds 3 such cells; it passes its own sign-off and was left as it is.

Flat timing on the same ECO (``flat-timing-6``) shows the same path at
-204.3 ps, and hold -2.8 ps at FF from ``ch3_ready``.

Top ECO again (top-eco-6)
-------------------------

``make top-eco TOP_ECO_VARIANT=eco2`` with the delay cells barred outside
hold repair, 8 threads, 69 minutes with its report and GDS. Its first round
is that of ``top-eco-5``. Both rounds ended with no routing violation::

  round 1  slew: 291 violations, 242 buffers in 290 nets
           setup: 27 endpoints to +5.6 ps by 15 resized cells
           hold: 250 endpoints, 201 buffers
           route: wires of 487 nets taken out, 26 minutes, 0 violations
  round 2  slew: 289 violations, 275 buffers in 272 nets, 236 resized cells
           setup: 5 endpoints to +4.4 ps by 2 resized cells
           hold: 19 endpoints, 20 buffers
           route: wires of 506 nets taken out, 26 minutes, 0 violations

The ECO added 738 cells.

Sign-off and flat timing on top-eco-6
-------------------------------------

``signoff run signoff/ganymede_atu.toml -j 8 -D results=.../eco2 --only``
the layout and timing groups (no DRC, LVS or bench groups), 19 minutes::

  SIGNOFF PARTIAL ganymede_atu (not signed off): 15 passed; open: slack, clocks, electrical

==========================================  ================  ================
                                            ``signoff-top-5`` ``signoff-top-6``
                                            (``top-eco-5``)   (``top-eco-6``)
==========================================  ================  ================
setup WNS at SS, ``func``, ps               -203.8 (39)       -25.5 (6)
hold at SS and FF, both modes               -2.7 at FF        met
pins over the slew limit at SS              365               7
pins over the capacitance limit at SS       26                0
IR drop VDD / VSS                           1.40% / 1.25%     1.37% / 1.25%
port skew at SS, ps                         76.0 (10)         76.2 (10)
clock slew at TT, ps                        180.9 (18 pins)   150.8 (18 pins)
==========================================  ================  ================

The seven slew misses are on station 1's D pins (worst 0.372 ns), fed from
the ``pt_in`` pins. The setup misses are the egress port registers of
channels 1 and 3, whose clock leaf arrives 82 ps before the mean. The clock
slew misses lie on one leaf whose 9 registers spread over 130 um
(``clkbuf_leaf_73_clk_regs``), from the tree.

Flat timing (``flat-timing-7``, ``make flat-timing
ANALYSIS_TOP_RESULTS=.../eco2``) meets hold in both modes at SS and FF and
misses setup in ``func`` at SS by 25.8 ps on the same egress path and by up
to 4.9 ps on nine ingress registers behind ``u_slice_7/lookup_ready``. The
lockup latches hold by 22.2 ps and more at FF, with 14 to 21 ps of clock
slew. The flow's report on this database (``make top-report STAGE=6_final
FLOW_VARIANT=eco2``) reads the same setup (-25.5 ps) and 7 pins over the slew
limit; utilization is 79.6% and SLVT 7.6% (``make top-util``). Scan shift on
``top-eco-5``'s routed netlists passes 16 chains at ring-clock skews of -4.5
to +4.5 ns (``make checks SCAN_STAGE=6_final``).

Not run on ``top-eco-6``: DRC, LVS and the bench groups of sign-off (run on
``top-eco-5`` in ``signoff-top-5``, whose cell placement differs only in the
ECO's second round), and scan shift.

What comes next
---------------

- The M9 straps at the deck's 2 um maximum width, with feed points and IR
  drop again, which needs a new top route.
- Port skew and the egress setup miss: the tree step's port register groups
  that no branch brings nearer need a branch of their own, or the egress
  port registers a leaf nearer the mean.
- The ``scan_in`` pins belong nearer the columns whose chains they feed.
- Station 1's D pins: a repeater between the ``pt_in`` drivers and the
  station for the longest bits.
