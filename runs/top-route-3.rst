Top routed a third time, with slew planned before routing (top-route-3)
========================================================================

Run ``top-route-3`` rebuilds the top from synthesis in the flow's ``base``
variant, on 8 threads, with the fixes that ``signoff-top-3``,
``flat-timing-5`` and the failed top ECOs asked for:

- a ``BUFx12f`` at each end of the pass-through's crossings, one per bit: in
  the west margin beside each ``pt_in`` pin, and beside station 2 for each
  ``pt_out`` wire (``stations.tcl``);
- the flow's slew and capacitance repairs keep 20% and 10% in hand
  (``SLEW_MARGIN``, ``CAP_MARGIN``), as the ECO and sign-off's extraction need;
- the dense power grid of ``top-ir-2.rst``, with the feed points made again
  by ``make top-bumps`` on this run's floorplan (the same 576 points as the
  committed table);
- the slices' views with a 150 ps slew limit on every data input that reaches
  a register, setup taken at that slew and hold at a sharp edge;
- a 10% early derate on the slices' arcs in the flow's constraints, for hold;
- the chain ends counted among the port registers that the tree step re-clocks;
- the lockup latches placed beside their launching flops.

Why the views changed
---------------------

``write_timing_model`` gives each input's setup and hold as one number, taken
at the input slew of the session that writes it. The views were written
without drivers, so at a sharp edge, and carried no slew limit. The top's
repair therefore saw no limit at the slices' pins, and its timing read none
of the slow first stage inside the slice. On ``top-route-2`` with its SPEF,
1,526 slice input pins were over 300 ps (a ``fill_data`` mean of 216 ps, 1.7 ns
on unused ``lookup`` bits), and the ``scan_in[8]`` wire reached slice 4 at
531 ps, where the slice's first hold buffer took 297 ps in place of 101. That
is the -130.7 ps of ``flat-timing-5``, which the top's own run did not see.

Both modes of flat timing read the same constraints as sign-off
(``ganymede_atu.sdc`` with ``func_mode.sdc`` for ``func``), and the path is
timed there with ``scan_en`` at 0: the library's scan flop has setup and hold
on ``SI`` under ``SE`` and also once without a condition, and OpenSTA's case
analysis disables only the conditional ones. So the wire is what must change.

Tree step
---------

The tree step stopped once with RSZ-3009 in its hold repair, on the
``pt_in_data[229]`` port: the port's only load was a pass-through driver kept
from buffer removal, so there was nothing that the repair could buffer. The
drivers and repeaters are now released before the tree (``clock.tcl``). The
second attempt ran from the placed database::

  [INFO FLW-7074] Pass-through repeaters and drivers released: 1731.
  [INFO FLW-7055] Port registers: 2489, mean clock arrival 718.1 ps at SS, 21 groups more than 40 ps off.
  [INFO FLW-7058] Port clock groups re-clocked: 4 of 21.
  [INFO RSZ-0032] Inserted 2979 hold buffers.

The lockup latches stand beside their launching flops on the same clock net
(``scan_lockup_0`` at 303.6 um beside ``u_ring_node.frame_data[28]``,
``scan_lockup_1`` beside ``u_egress_xbar.g_column[0].u_skid.entry_1[62]``).

Global route
------------

==========================================  ===============  ===============
                                            ``top-route-2``  ``top-route-3``
==========================================  ===============  ===============
overflow                                    0                0
setup WNS at SS, ps                         +6.3             -233.4
setup TNS at SS, ps                                          -254.3
hold WNS at SS / FF, ps                                      +6.1 / +5.7
pins over the slew limit                    3,539 (1)        17
pins over 80% of 320 ps                     4,791 (1)        157
slice data inputs over 80% of their limit   4,267 (1)        3
cells (no taps or fill)                     43,860           46,106
==========================================  ===============  ===============

(1) ``top-route-2`` read again with this run's views and report script
(``make top-report STAGE=5_1_grt FLOW_VARIANT=r2``).

Both setup misses are ``scan_in`` wires into slices 0 and 4. The one into
slice 0 lost its repeater to the setup repair's buffer removal after slew
repair had placed it, and reached the slice pin at 1.6 ns (-233.4 ps); the
other misses by 20.9 ps. Setup repair now keeps buffers
(``SKIP_BUFFER_REMOVAL``, also in the ECO). The route went on, since the ECO
is meant for such few misses.

Detailed route and the routed top
---------------------------------

Detailed route took 48.5 minutes and ended with no violation, 1,481,176 um of
wire. The flow's final report on ``6_final`` with its own extraction, before
any ECO:

==========================================  ===============
                                            ``top-route-3``
==========================================  ===============
setup WNS / TNS at SS, ``func``, ps         -18.8 / -222.7
hold WNS at SS / FF, ps                     -19.4 / -28.0
pins over the slew limit                    138
pins over 80% of 320 ps                     1,079
slice data inputs over their limit          11 (worst 810 ps)
==========================================  ===============

The worst slew is still the ``scan_in[2]`` wire into slice 0, from the run
before setup repair kept its buffers. Against global route, the pins over
80% of the limit rose from 157 to 1,079 and those over the limit from 17 to
138: routed wires read at least a quarter slower than global route's
estimate. The next run repairs slew at global route to 65% of the limit
(``SLEW_MARGIN`` 35).

Partial sign-off on the routed top (signoff-top-4)
--------------------------------------------------

``signoff run signoff/ganymede_atu.toml`` with ``--only`` every group but
drc, lvs and bench, on ``6_final`` before the ECO, 8 threads. Groups that
passed: placement, structure, grid, crossings, macros, power, parasitics,
corners, routing and **ir**, on the dense grid with the feed points made
again by ``make top-bumps``. The groups that failed, with their worst items:

- electrical: 138 pins over slew at SS, worst ``u_slice_0/scan_in[2]``
  0.81 ns against 0.15 ns, then a repair wire's input at 0.43 ns;
- slack: setup in ``func`` at SS -18.8 ps (``u_slice_3/lookup_ready`` into
  ``u_ingress.main_hdr[105]``, 22 endpoints); hold at SS -19.4 ps
  (``u_walker.response_data[494]`` into ``fill_data[494]``, 49 endpoints);
  hold at FF -28.0 ps (``response_data[141]`` into ``response_err``'s scan
  input).

The results of clocks, sdc, constrained, exceptions and levels were not read
before the machine was replaced.

Top ECO on it (top-eco-4)
-------------------------

``make top-eco`` on this run: its first round's slew repair found 697
violations with its 20% margin and put 620 buffers into 691 nets, setup
repair worked on 22 endpoints and hold repair added 205 buffers. The machine
that held the run was replaced while its ECO route ran, and every database of
this run went with it; its route result was not read. The next run
(``top-route-4``) rebuilds the slice and the top from the committed files.
