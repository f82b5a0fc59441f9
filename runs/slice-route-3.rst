Slice routed to GDS, and its first whole sign-off run
=====================================================

Run ``slice-route-3`` takes the clock tree of ``slice-cts-8`` through the
flow's global route, detailed route and final stages to GDS, on 8 threads.
Global route left no overflow after 30 rounds, hold repair at global route
added 122 cells, and detailed route ended with no violation::

  Total          1394985        364832           26.15%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

=================  ========  =================  ========
stage              seconds   stage              seconds
=================  ========  =================  ========
synthesis          55        clock tree         128
floorplan          70        global route       308
placement          268       detailed route     869
fill and report    172       total              1,876
=================  ========  =================  ========

The flow's final report (extracted parasitics, flow constraints) gives setup
WNS -1.2 ps and hold WNS +2.8 ps over both corners, 27,101 instances with
taps (24,331 cells as the specification counts them, 3,995 um²), 54.6%
utilization of standard cells and SRAMs over the core, and 9.9% SLVT. The
routed database holds 990 hold cells, 223 of them on SI pins and none on an
SRAM input. The scan shift simulation passes on the routed netlist
(``make scan-shift-slice SCAN_STAGE=6_final``, 4 chains, 2,688 shifts, 5,504
bits checked), and fails on it with one chain broken
(``make scan-shift-fault SCAN_STAGE=6_final``, 703 wrong bits).

Sign-off, whole run
-------------------

``signoff-slice-1`` is ``signoff run signoff/atu_slice.toml -j 4`` on this
database, every mode and corner. It took 20 minutes. Every group that had a
pending row from before the route now passes, and sign-off failed those rows
for having nothing under them (gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, clocks, sdc, constrained). The misses that are real::

  OPEN  slack        setup/func/SS: -0.00819 ns (at least 0), lookup0_valid to u_input_queue.g_entry[5].stored_hdr[31]$_DFF_P_/D; 22 of 11078 endpoints miss, by 0.08628 ns in all
  OPEN  electrical   slew/func/SS: 57 pins over; worst _29506_/A 0.3578 ns (at most 0.32)
                     port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  OPEN  exceptions   paths: 2 of 4 exceptions match no path in any mode: set_multicycle_path at constraints/atu_slice.sdc:85, set_multicycle_path at constraints/atu_slice.sdc:86
  OPEN  record       runs/signoff.csv has no row for atu_slice

  figures: synth_cells=22536 die_area_um2=18196 core_area_um2=17617 cell_area_um2=3995.3
           power_mw=23.678 setup_slack_ns=-0.00819 hold_slack_ns=0.002363

Causes and fixes
----------------

- The ``scan_en`` multicycle lived in the functional constraints, where
  sign-off's functional mode holds ``scan_en`` at 0, so it matched no path.
  It now lives in the flow's own constraints (``constraints/*_flow.sdc``),
  which source the functional ones.
- The chains are stitched after placement has buffered the ports, so each
  ``scan_out`` was driven straight from a flop. The ECO gives each its own
  port buffer.
- The setup misses are input-port paths from ``lookup0_valid`` into the
  input queue, 8 ps over, and the slews are 12% over the limit on nets that
  the flow's own extraction left under it. The ECO repairs both with margin.

The ECO is ``flow/atu_slice/eco.tcl`` (``make slice-eco``), run on this
database as the flow variant ``eco``; its result is in ``slice-eco-1``.

ECO rounds
----------

``slice-eco-1`` took 6_final.odb of ``slice-route-3`` with its extracted
parasitics, added the four ``scan_out`` port buffers, repaired slew and then
setup with 4 ps to spare and hold with 6 ps, legalized only the new and
resized cells and routed again the nets they touched (12), with no
violation. ``signoff-slice-2`` on it (stopped once the timing groups had
reported) showed setup met and the port buffers in place, but still 46 slew
pins over at SS: the flow's own extraction had those nets just under the
limit.

``slice-eco-2`` repaired slew with 20% to spare (53 nets, 25 buffers), and
its first try stopped in legalization, because resized cells had been locked
in place and overlapped their neighbours (DPL-0033); only unchanged cells are
locked now. ``signoff-slice-3`` on it: setup +24.3 ps, hold +6.2 ps, but 11
slew pins over at SS, the worst 0.4585 ns behind one new buffer
(``load_slew5050``) that had been sized on wire-load estimates, and that
buffer at 23.08 fF against 23.04.

``slice-eco-3`` adds a second round: the first round's result is extracted,
slew and capacitance are repaired again on those parasitics (26 nets, 3
buffers) and the touched nets are routed again, with no violation.

``signoff-slice-4`` (``signoff run signoff/atu_slice.toml -j 4 --record``,
27 minutes) is the whole run of the final slice::

  OPEN  electrical   slew/func/SS: 2 pins over; worst _32881_/B 0.3503 ns (at most 0.32), _32979_/B 0.3458 ns (at most 0.32)
  figures: synth_cells=22536 cell_area_um2=3999.4 power_mw=23.677 setup_slack_ns=0.025647 hold_slack_ns=0.006152
  SIGNOFF FAIL atu_slice (not signed off): 26 passed; failed: record; open: electrical

The record failure is the pending row that this run itself cleared by
writing ``runs/signoff.csv``. Static IR drop is 0.32% (2.24 mV) against the
slice's 1%, with the 2.5 mW of each SRAM, and DRC, LVS, equivalence,
gate-level simulation, crossings and coverage pass.

=======================  ==================  ==================  ==================
figure                   ``signoff-slice-1``  ``signoff-slice-3``  ``signoff-slice-4``
=======================  ==================  ==================  ==================
setup WNS, SS            -8.2 ps             +24.3 ps            +25.6 ps
hold WNS                 +2.4 ps             +6.2 ps             +6.2 ps
slew pins over, SS       57                  11                  2
scan_out port buffers    missing             in place            in place
unmatched exceptions     2                   0                   0
cell area                3,995 um²           3,999 um²           3,999 um²
=======================  ==================  ==================  ==================

The two pins left read under the limit in the flow's extraction and were not
reached by the 20% margin; the next ECO round can size their drivers from
sign-off's own list.

``slice-eco-3`` was run once more with its second round upsizing the
drivers that still miss slew on the round's own extraction (2 OR3x1 drivers,
11 nets routed again, no violation). ``signoff-slice-5`` on it showed
electrical passing and was stopped, since only the stale pending row failed.
``signoff-slice-6`` (``--record``, 28 minutes) is the whole run of the final
slice::

  figures: synth_cells=22536 cell_area_um2=3999.4 power_mw=23.677 setup_slack_ns=0.024586 hold_slack_ns=0.006152
  SIGNOFF PASS atu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
