Top routed again with the closure fixes (top-route-2)
=====================================================

Run ``top-route-2`` (flow variant ``r2``) rebuilds the top from synthesis on the
ECO slice's views, on 8 threads, with the fixes that the first whole sign-off
run of the top (``signoff-top-2``) asked for:

- the spine's outermost VSS rails reach the core M5 straps (slice grid halo
  1 um, ``flow/ganymede_atu/pdn.tcl``; see ``top-ir.rst``);
- a repeater bank for the 300 um pass-through hop between the stations, one
  ``BUFx6f`` per bit in the channel between slices 1 and 2 at its bit's row
  (``stations.tcl``);
- chains stitched to a buffer per ``scan_out`` port, the slice-side net
  renamed off the port's name (``scan_chains.tcl``);
- the ring flops in the middle of chain 4, between two lockup latches, so that
  every chain begins and ends on ``clk`` flops;
- chains stitched again by clock-tree leaf after the tree, as at the slice;
- the reset synchronizers moved from the south edge to the middle of the spine;
- port registers more than 40 ps off the mean clock arrival re-clocked from a
  buffer of their own on a nearer branch (``clock_repair.tcl``).

Two first attempts of the last step were stopped at the clock tree: one tried
every candidate branch with a full parasitic estimate each (about an hour for
60 groups), and one could move a register onto the ``ring_clk`` tree. The run
that went through judged all groups together, four estimates in all.

Results
-------

==============================  ===================  ===================
                                ``top-route-1``      ``top-route-2``
==============================  ===================  ===================
hold buffers at the clock tree  5,324                2,407
hold buffers at global route    1,320                1,461
global route overflow           0                    0
setup after global route, ps    (not recorded)       +6.3
detailed route violations       0                    0
detailed route, minutes         42                   42
==============================  ===================  ===================

The tree step's log::

  [INFO FLW-7054] Stale buffers removed after the restitch: 158.
  [INFO FLW-7055] Port registers: 2479, mean clock arrival 736.2 ps at SS, 60 groups more than 40 ps off.
  [INFO FLW-7058] Port clock groups re-clocked: 29 of 60.
  [INFO RSZ-0032] Inserted 2407 hold buffers.

Restitching by leaf removed more than half of the tree step's hold buffers.
Of the 31 port-register groups left on the tree, most are the pass-through's
station 1 flops in the channel between slices 0 and 1, 65 ps after the mean,
whose nearest branches are no earlier.

Scan shift on the chains as routed (``make scan-shift-top`` on
``5_1_grt.odb``): 16 chains, 8,666 top scan flops and 2 lockup latches, 6,698
shifts and 56,518 bits checked at each ring-clock skew of -4.5, -0.3, 0, +0.3
and +4.5 ns, all passing.

The written netlist gives each ``scan_out`` port one driver: sign-off's
``structure`` group passes on this run's ``6_final.v`` (with the latches
listed), where ``signoff-top-2`` found two drivers on each.
