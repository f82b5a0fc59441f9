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

Sign-off before the ECO (signoff-top-3)
---------------------------------------

Two runs of ``signoff run --only`` on this route (the ir, structure and
clocks groups, then every group but DRC, LVS and the bench's), called
``signoff-top-3`` together. There is no GDS of this route, since its ECO was
meant to write the final one::

  PASS  structure, crossings, placement, grid, routing, power, parasitics,
        corners, sdc, constrained, exceptions, levels, macros
  OPEN  ir           drop/VDD: 5.4347 % (at most 2), 38 mV at u_slice_0
  OPEN  electrical   slew/func/SS: 317 pins over; worst u_pt_station_1.out_data[284]/D 0.7158 ns
  OPEN  slack        setup/func/SS: -0.07681 ns, pt_in_data[262] to u_pt_station_1 (60 endpoints)
                     hold/func/FF: -0.045996 ns, ... to scan_lockup_0/D (33 endpoints)
  OPEN  clocks       port_skew/func/SS/clk: 0.096106 ns, 2 of 2496 port registers over
                     slew/func/TT: 567.98 ps, scan_lockup_0/CLK

The IR figure is new with this version of sign-off, which counts each slice
at the 23.7 mW of its own run; ``top-ir-2.rst`` finds the grid that answers it.
The slew and the lockup latch's misses are the two causes named in the
README. Flat timing on the same database is ``flat-timing-5``
(*Flat timing*), the budgets ``budgets-2`` and the clock insertion per port
group ``clock-skew-top-2`` (*GANYMEDE-ATU integration notes*).
