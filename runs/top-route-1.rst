Top routed to GDS, its first whole sign-off run and flat timing
===============================================================

Run ``top-route-1`` takes the tree of ``top-cts-4`` (placement ``top-place-8``
on the routed slice's views) through global route, detailed route and the
final stages, on 8 threads. Global route needed no overflow repair with M6
and M7 at full capacity, and detailed route ended clean::

  M6             2923565        856181           29.29%             0 /  0 /  0
  M7             5044055         40891            0.81%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 0.

====================  ========  ==================  ========
stage                 seconds   stage               seconds
====================  ========  ==================  ========
synthesis             51        clock tree          209
floorplan             72        global route        1,621
placement             282       detailed route      2,506
fill and report       374       total               5,163
====================  ========  ==================  ========

Global route took 27 minutes, 18 of them in hold repair at global route
(1,309 endpoints, mostly the walker's table-line registers behind their
gated clock). The GDS merges the final (ECO) slice's GDS.

Scan shift on the routed netlists of both levels passes
(``make scan-shift-top SCAN_STAGE=6_final``): 16 top chains through the eight
slice models and the lockup latch, 6,698 shifts and 56,518 bits checked at
ring-clock skews of -4.5, -0.3, 0, +0.3 and +4.5 ns.

Clock insertion at the port registers
-------------------------------------

``make clock-skew LEVEL=ganymede_atu`` on the routed top with its extracted
parasitics (``clock-skew-top-1``), in ps:

===================  ======  ======  ======  ======  ======
group, SS            regs    min     mean    max     skew
===================  ======  ======  ======  ======  ======
request ports        421     674.5   697.3   727.0   52.5
channel ports        344     717.7   754.3   766.5   48.9
walk port            44      715.4   717.8   736.7   21.3
table line           521     660.2   669.9   805.1   144.9
pass-through         1,154   657.7   689.1   721.4   63.7
slice clock pins     8       368.6   397.2   430.2   61.6
all on ``clk``       8,513   368.6   717.1   805.1   436.5
===================  ======  ======  ======  ======  ======

The slice pins arrive about 300 ps before the top's registers, which is the
slices' own tree (178 to 302 ps at SS in their view). The table-line group is
the widest, because the walker's response registers sit behind a clock gate
in the east margin.

Sign-off, whole run
-------------------

``signoff-top-1`` started before the ECO slice's fast view had been written
and was stopped. ``signoff-top-2`` is ``signoff run
signoff/ganymede_atu.toml -j 6`` (patience 4) on this database, every mode
and corner. Every group whose pending row dated from before the route now
passes (antenna, grid, parasitics, corners, placement, equivalence, power,
macros, RTL, routing, LVS, gate-level simulation, exceptions, constrained,
SDC). The misses::

  OPEN  structure    latch: scan_lockup_0; drivers: 16 nets with drivers that can fight: scan_out[0], ...
  OPEN  electrical   slew/func/SS: 252 pins over; worst u_pt_station_2.out_data[466]$_DFF_P_/D 0.5031 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.033105 ns, u_slice_7/lookup_ready to u_ingress.g_check[1].page[11]$_DFFE_PP_/D; 68 of 23084 endpoints miss
                     hold/func/SS: -0.01708 ns, u_walker.response_data[497]$_DFF_P_/QN to u_walker.fill_data[497]$_DFF_P_/D; 72 of 23048 endpoints miss
                     hold/shift/SS: -0.45791 ns, u_ring_node.write_data[3]$_DFFE_PP_/QN to u_config.write_data[3]$_DFFE_PP_/D; 114 of 23082 endpoints miss
                     output_hold/shift/SS: -0.28597 ns, u_ring_node.g_state[3].g_bit[1].u_sync.sync_out$_DFF_P_/QN to scan_out[4]
  OPEN  crossings    unlisted/func: u_ring_node.g_state[3].g_bit[1].u_sync.sync_out (ring_clk) to scan_out[4] (clk)
  OPEN  ir           drop/VSS: 21.94 % (at most 2), 154 mV at wire19729 (74.088, 182.52)
  OPEN  clocks       port_skew/func/SS/clk: 0.084567 ns (at most 0.0625), u_walker.response_err$_DFF_P_/CLK at 0.757, mean 0.6724
                     slew/func/TT: 113.2 ps (at most 60), u_core_reset_sync.first_stage$_DFF_P_/CLK; 20 of 8667 pins over

The run took 79 minutes, most of it DRC (397 of the die's 1,984 windows,
134,515 markers in 18 rules that stock blocks break too, which are not
judged); DRC, LVS, equivalence, gate-level simulation and mutants pass::

  figures: synth_cells=26975 cell_area_um2=6992.2 power_mw=23.274 setup_slack_ns=-0.033105 hold_slack_ns=-0.45791
  SIGNOFF FAIL ganymede_atu (not signed off): open: structure, crossings, ir, slack, clocks, electrical, levels, record

The groups listed as failed beside these had only pending rows from before
the route, with nothing under them; those rows are gone.

Causes, as far as read:

- Shift hold on the ring-to-core crossings: with both clocks one
  synchronous pair in shift (finding R3), the functional crossings into D
  pins are timed too, although every flop takes SI in shift. The shift
  constraints now cut hold on those D-pin paths only, so the scan hop through
  the lockup latch stays timed; not run again yet.
- The lockup latch and the ``scan_out[4]`` crossing are now listed in the
  configuration with their reasons; not run again yet.
- ``scan_out`` drivers: in the written netlist each ``scan_out`` port is
  assigned from a net that the long-wire buffers of global route made, while
  the port buffer from the floorplan still drives a net of the port's name.
  The chains were stitched after the ports had been buffered, as in the
  slice. The fix is to stitch onto the port buffer's input.
- Slew on the pass-through: the hop from station 1 to station 2 is 300 um of
  M6, and the repair buffers on it read under the limit in the flow's
  extraction.
- VSS drop: VDD passes from the same bump map, so the VSS grid is most likely
  broken near the west end of the spine; not found yet.

Flat timing
-----------

``make flat-timing`` reads the routed netlists of both levels (the ECO
slice's and the top's), joins their extracted SPEF at the slice pins into one
file, and times the flat design in one OpenSTA session for each mode and
corner. ``flat-timing-1`` used the slice before its last ECO round and the
shift constraints before the D-pin cut; ``flat-timing-2`` was stopped in
shift, where a hold cut written with ``-through`` every D pin ran for half an
hour; ``flat-timing-3`` is the final run (``make flat-timing``, 4 sessions,
about 15 minutes)::

  mode   corner check    slack ps  worst path
  func   ss     setup        32.5  u_core_reset_sync.sync_rst_n$_DFF_P_/CLK -> u_slice_5/u_miss_table.parked[0][2]$_DFFE_PP_/D
  func   ss     hold        -81.1  pt_in_data[104] -> u_pt_station_1.out_data[104]$_DFF_P_/D
  func   ff     hold        -49.7  pt_in_data[413] -> u_pt_station_1.out_data[413]$_DFF_P_/D
  shift  ss     hold       -273.5  u_ring_node.g_state[3].g_bit[1].u_sync.sync_out$_DFF_P_/CLK -> scan_out[4]
  shift  ff     hold       -199.7  u_ring_node.g_state[3].g_bit[1].u_sync.sync_out$_DFF_P_/CLK -> scan_out[4]

Worst paths across a slice boundary, flat against the top's own run:

=========================================================  ==============  =================
path (crossing pin)                                        flat            hierarchical
=========================================================  ==============  =================
``u_slice_5/rst_n``: reset synchronizer to the miss table  +32.5 ps setup  inside the slice
``u_slice_7/lookup0_valid``: ingress to input queue        +36.4 ps setup  not worst at top
``u_slice_7/lookup_ready``: to the ingress check           above +32.5     -33.1 ps setup
``u_slice_5/miss_line[3]``: miss table to walker           -45.0 ps hold   -17.1 or better
=========================================================  ==============  =================

Two differences stand out. The top's own run reads setup on
``lookup_ready`` 33 ps worse than the flat design, so the slice's view is
pessimistic on that output. Hold from the slices' miss outputs into the
walker is 45 ps worse flat than at the top, so the view's fast clock-to-output
hides it from the top's hold repair; the view was written from the slice
before its ECO and with its port budgets, which is where to look next. The
input hold on ``pt_in_data`` is a top-level path that the top's run reads
differently because the flat mean clock arrival also counts the slices'
registers. 32 drivers, the ``scan_out`` nets of the written top netlist,
have no full parasitics, which the script counts as a failure.
