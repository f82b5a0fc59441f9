Flow history
============

These notes were moved from the comments of the flow scripts, so that the
scripts carry labels and reasons only.

Each entry names the setting or step that a note belonged to, the run that it
cited, and what that run showed. Where the comment named no run, the entry
says so.

constraints/ganymede_atu_flow.sdc
---------------------------------

Early derate of 10% on the slices' arcs
   The run was not named. A view check at the fast corner (``make view-check
   VIEW_CORNER=ff``) put the routed slice's earliest arrival at 0.911 to
   0.921 of the view's table, with the slice's own 5% early derate. This is
   where the 16 to 24 ps between the view and the routed slice come from.

flow/atu_slice/config.mk
------------------------

``CTS_ARGS`` with ``-apply_ndr none``
   The run was not named. With the tree's default rule on its root nets,
   global route stopped on them with GRT-0229, at 2,622 uses of one gcell
   edge where the 20 order-buffer trees overlap.

flow/atu_slice/eco.tcl
----------------------

Slew repair with 20% to spare
   The run was not named. Sign-off's own extraction read slews up to 12% over
   the limit on nets that the flow's extraction had left just under it.

Second round on the round's own extraction
   The run was not named. One of the buffers that the first round had sized on
   wire-load estimates came out 38% over the slew limit once routed.

Upsizing of slew drivers (``eco_upsize_slew_drivers``)
   The run was not named. Sign-off found two single-load OR3x1 nets at
   0.35 ns that ``repair_design`` had left alone.

flow/ganymede_atu/clock.tcl
---------------------------

Planned tree for ``scan_en``
   The run was not named. With branch buffers for bands alone, each band
   spanned the die's 611 um and took 900 ps a buffer, so the bands are now cut
   into columns.

Release of the pass-through's repeaters and drivers
   The run was not named. While the repeaters and drivers were still kept,
   hold repair on a ``pt_in`` port found no load that it could buffer behind a
   kept driver and stopped with RSZ-3009.

flow/ganymede_atu/clock_repair.tcl
----------------------------------

Scan chains stitched again by leaf
   The run was not named. With the chains as stitched at placement, a hop
   between two leaves took a hold buffer on most of the 8,000 top flops.

Port budgets read again after the tree
   The run was not named. With the constraints written at placement, every
   input port showed about 640 ps of hold to repair, the tree's delay at SS.

Re-clocking from leaves only
   The run was not named. A buffer on a trunk net slowed every leaf below it.

Scan chain ends as port registers
   In ``signoff-top-3`` the last flop of chain 10,
   ``u_host_tables.g_host[14].base_value[20]``, was 96.1 ps late in
   sign-off's port skew.

flow/ganymede_atu/config.mk
---------------------------

``SLEW_MARGIN`` and ``CAP_MARGIN``
   In ``top-route-2``, repaired with no margin, the routed top had 1,036 slew
   misses against a 20% margin. Their repair in the ECO broke the routed spine
   in ``top-eco-3``. With a 20% margin, ``top-route-3`` had 157 pins over 80%
   of the limit at global route and 1,079 after detailed route, of which 17
   and 138 were over the limit itself. The routed wires thus read at least a
   quarter slower than global route's estimate, and slew has since been
   repaired at global route to 65% of the limit.

``SKIP_BUFFER_REMOVAL``
   In ``top-route-3`` setup repair at global route removed the repeater of a
   ``scan_in`` wire into slice 0. This left 1.6 ns of slew at the slice's pin
   and a 233 ps setup miss.

``GPL_ROUTABILITY_DRIVEN``
   The run was not named. In the placer's routability mode the spine's cells
   were inflated fourfold, and placement had not converged after 4,000
   iterations.

flow/ganymede_atu/eco.tcl
-------------------------

Parasitics source for the repairs
   In ``top-eco-8`` no source was set, and the repairs read every new net with
   no wire at all (EST-0027). Its round 2 ended at +12.2 ps of setup where
   sign-off read -32.2 ps. In a run that was not named, a full placement
   estimate ahead of the extracted parasitics stopped the first repair after
   the clock edits with EST-0104 (inconsistent parasitics state).

Pass-through crossings over slices 0 and 3
   In ``signoff-top-8`` and ``signoff-top-9`` 8 to 9 pins of these crossings
   were over the slew limit at SS. In ``top-eco-9`` the station 1 nets that
   read over 80% of the limit were routed again at twice the width and
   spacing on M6 and M7, which did not help. The router moved
   ``u_pt_in_driver_464_net`` from M6 to M3 to M5 jogs and M4 in the north
   margin, where it still read 0.347 ns, and sign-off's routing check found 24
   spacing violations on the widened nets. The widening was dropped, and the
   crossings were left as an open sign-off item.

Setup repair with 10 ps to spare
   In ``flat-timing-7`` the path from ``u_slice_7/lookup_ready`` into
   ``u_ingress.main_hdr[105]`` read -4.9 ps, where the top met it on the
   slices' views.

HB delay cells for hold repair only
   In ``top-eco-5`` the next round's slew repair took 294 HB1xp67 cells as
   repeaters. One of them had 365 ps of slew behind it, and flat timing read
   -204 ps.

Threshold of the second round's clock moves
   A top ECO test on the copy of ``top-route-4`` showed the mean moving by up
   to 15 ps between the flow's extraction and the round's own.

Hold repair with 14 ps to spare in round 2
   In ``top-eco-10`` a buffer that round 2 fed from the walker response gate's
   delay chain left 32 response registers 5.7 ps short of hold at FF. The same
   registers had met hold with 6 ps of margin in ``top-eco-9``.

flow/ganymede_atu/eco_clocks.tcl
--------------------------------

Port clock repair on the routed top
   On the routed ``top-route-4`` the egress port registers of channels 1 and 3
   arrived 82 ps before the mean at SS, although the tree step had them within
   40 ps. Ten port registers (``u_walker.response_id`` and
   ``u_host_tables.g_host[2].base_value``) came 63 to 76 ps after the mean,
   against sign-off's 62.5 ps.

Prediction of a move
   Until ``top-eco-8`` the prediction took the other net's buffer output. In
   that run 7 registers joined ``net29162`` for a predicted 11.3 ps and read
   78.7 ps late at its far end.

Early groups that miss setup (``eco_setup_early_threshold``)
   In ``signoff-top-8`` the egress port registers of channels 1 and 3 sat 40
   to 49 ps early, under the thresholds of both rounds, and missed setup by
   32.2 ps.

Moves up the tree
   In ``top-eco-7``, and in a test on the copy of ``top-route-4``, groups
   moved to the net above a leaf buffer behind a BUFx4 came out 121 to 143 ps
   late against a prediction of 10 ps. Registers hung on a trunk read 300 to
   400 ps of clock slew.

Mean clock arrival of the SDC helper
   In ``top-route-4`` the mean of the port registers alone, which the tree step
   takes, read 20 ps later than the mean of all registers on clk.

Port registers through up to 60 cells
   The run was not named. Sign-off counted 2,497 port registers, and the tree
   step's walk of 6 cells found 2,282.

Slew limit for joining a net (``eco_join_slew_limit``)
   In ``top-eco-8`` 7 registers were hung on ``net29162``, whose leaf buffer
   input read 80 ps of slew. They came out 78.7 ps late and at 245 ps of clock
   slew.

Wire delay of a new branch (``eco_feed_wire_delay``)
   In ``top-route-5`` ``net29162`` took 23.5 ps over the 60 um from its repair
   buffer to ``clkbuf_leaf_119``, which is about 0.4 ps/um.

Feeds of a leaf buffer (``eco_feeds_only_buffers``)
   The run was not named. A dry run chose ``clknet_leaf_2`` to feed
   ``clkbuf_leaf_4``, which would have put a buffer stage in series.

At most 8 new pins a net in a round
   On ``top-route-5`` five groups of 8 to 20 registers chose one net.

Moving a whole leaf's buffer input
   In ``top-route-5`` the 7 walker response registers of ``clknet_leaf_119``
   read 79 ps late, because their leaf buffer hung 60 um from a repair buffer
   on a long clock wire. The buffer's input arrived at 771.6 ps, against 717 to
   730 ps at the other leaf buffers' inputs.

Register clock pins over the slew limit (``eco_clock_sinks``)
   In ``top-route-4`` one arbiter register of egress channel 3 hung on a leaf
   133 um away (``clkbuf_leaf_73``, the leaf of the station 2 registers) and
   read 151 ps of slew at TT against 60 ps. Sixteen ingress skid registers
   read 65 to 76 ps at the far ends of their gated leaves.

New buffer fed from another net
   In ``top-route-5`` the walker's ``response_err`` register hung alone 155 um
   from its buffer on ``net29162``, at 126 ps of slew at SS.

BUFx4 for a lone register
   In ``signoff-top-9`` ``u_walker.response_err`` read 106.2 ps of clock slew at
   TT, alone on ``net29162`` 155 um from its buffer.

flow/ganymede_atu/eco_round3.tcl
--------------------------------

Round 3 without clock moves
   In ``top-eco-12`` a buffer that round 2 fed from the walker response gate's
   delay chain left ``walk_rsp_data[16]`` into ``u_walker.response_data[16]``
   5.6 ps short of hold at FF in ``signoff-top-12``. Round 2 had repaired hold
   with 14 ps to spare.

Round 3 in the ECO's session
   The run was not named. Round 3 was first tried as a separate stage, with
   the detailed router started afresh on the ECO's written database. The
   router read 2.8 million violations in its first pass and stopped on broken
   nets that the ECO had not touched (checkConnectivity on ``scan_in[3]``).

Repeaters on the long crossings
   After round 2 ``signoff-top-12`` read 6 pins over 0.32 ns at SS, and the
   long nets over 85% of the limit were the pass-through's crossings.
   ``u_pt_in_driver_464_net`` ran from the pt_in drivers over slice 0 to
   station 1 on 137 um of M6 with 61 um of M3 and M5 jogs, at 3.8 kOhm and
   0.345 ns. The router took the crossings from station 2's channel to the
   pt_out repeaters through the channel between the rows on M4, where
   ``net36414`` read 0.357 ns at ``wire17495/A``.

Repeater made without ``insert_buffer``
   The run was not named. ``insert_buffer`` stopped a first try with a
   segmentation fault while naming its cell.

flow/ganymede_atu/fastroute.tcl
-------------------------------

M6 and M7 with their whole capacity
   The run was not named. The platform's 25% reserve left M6 three tracks a
   gcell over the slices, which the pass-through alone nearly filled.

flow/ganymede_atu/margins.tcl
-----------------------------

Region adjustments in the margins
   In ``top-route-4`` the global router took 37 pass-through bits from the
   pt_in pins along the north margin on M4 (142 um) rather than over slice 0
   on M6. They reached station 1 at up to 0.372 ns against 0.32 ns at SS. A
   first try, in a run that was not named, set the adjustments at floorplan in
   the global route settings, and the global route stage lost them.

flow/ganymede_atu/pdn.tcl
-------------------------

M7 and M8 straps
   The run was not named. The earlier grid, with M7 every 21.6 um and M8 and
   M9 1.6 um wide every 25 um, left a drop of 5.4% at the middle row of the
   slices' M5 straps against the top's 2%.

M9 straps
   In ``top-route-4`` the M9 straps were 8 um wide, which broke the 2 um
   maximum width (M9.W.5). The 2 um straps keep the 16 um of metal in each
   25 um that the 8 um straps had. In a run that was not named, four stripe
   commands per rail at 3 um offsets, meant to make bundles, came out with
   half their straps missing.

flow/ganymede_atu/stations.tcl
------------------------------

Stations by bit beside their pins
   The run was not named. Left to the placer, the stations bunched in part of
   the channel and the bundle overflowed M6 between them.

Repeaters on the hop from station 1 to station 2
   The run was not named. Left to repair, the wires of the hop missed the slew
   limit.

Drivers at both ends of the pass-through
   In ``signoff-top-3`` the wires from the pt_in pins to station 1 and from
   station 2 to the pt_out pins, with only the port buffer and the station's
   own inverter, missed the slew limit at SS. They read 0.716 ns at
   station 1.

flow/lib/congestion.tcl
-----------------------

Five rounds of rip-up
   The run was not named. The top's spine took minutes a round and was still
   crowded after twenty rounds.

flow/lib/scan.tcl
-----------------

Lockup latch beside the launching flop
   The run was not named. Placed by the capturing flop after the tree, a
   latch's clock pin hung on a long wire from the launching leaf and read
   0.57 ns of slew and 46 ps of hold.

signoff/ganymede_atu.toml
-------------------------

Supply bumps
   The two lists of feed points were generated from the floorplan of
   ``top-route-5``.

tests/checks.mk
---------------

Slice chains modelled at the top
   The run was not named. With the eight slice netlists in, Verilator took
   nine minutes over the top.
