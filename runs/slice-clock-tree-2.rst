Slice clock tree: chains by leaf and SRAM clocks ahead of their inputs
======================================================================

The first clock tree of the slice (``slice-cts-4``) added 3,841 hold cells,
2,973 of them on scan hops between neighbouring flops, and its global route
then found -73 ps of hold at FF on the SRAM write data. Both come from where
clocks arrive, not from the paths. A scan hop joins two flops that were
neighbours in the placement but often sat on different leaves of the tree,
and each SRAM hung one level above the leaf of the nearest flop, which came
about 25 ps (FF) ahead of that flop but behind flops on other branches that
drive its inputs. The SRAM inputs need 50 ps of hold in its timing view.

All runs below start from the placement ``slice-place-4`` (this session's
machine, new synthesis of the same RTL, 8 threads), which also takes the M5
strap offset of finding R7 and the ``scan_en`` multicycle of finding R4.

Changes
-------

- Chains are stitched again after the tree (``flow/lib/scan_restitch.tcl``):
  flops are grouped by their clock leaf, leaves are walked in a serpentine of
  their centres, and the flops of a leaf by nearest neighbour. The four
  chains keep their ports and 1,312 flops each::

    [INFO FLW-7040] Scan restitched by clock leaf: 5248 flops on 358 leaves, 357 hops change leaf, 0 stale buffers removed.

- Each SRAM gets its own clock buffer beside its clock pin. The buffer is
  fed from the latest ungated branch whose arrival, plus the measured delay
  of buffer and wire, brings the SRAM clock 20 ps ahead of what the earliest
  data at its inputs needs (50 ps hold, 10 ps uncertainty, 5% derate).
- ``scan_en`` is rebuilt before the tree as a planned tree of one root at the
  pin, eight band buffers and 168 leaves of at most 32 loads
  (``flow/lib/fanout_tree.tcl``), in place of the 131 buffers that placement's
  repair had put on it.
- The tree is built without the tree's default wire rule on its root nets
  (``-apply_ndr none``), see below.

Runs
----

``slice-cts-5`` hung each SRAM at the lowest ungated net common to all flops
that drive its inputs. For every SRAM that was the clock port's own net, so
the SRAMs loaded the port with 130 um of wire and their clock came late::

  584.5  584.5 ^ clk (in)
    0.0  584.5 ^ g_bank[1].u_bank.u_tag.u_macro/clk (fakeram_256x128)
        -161.2   slack (VIOLATED)

Hold repair then put 2,800 cells in, mostly in chains on the SRAM inputs,
while only 224 drove an SI pin directly. ``slice-cts-6`` put the SRAM's buffer
beside the branch's driver, which left the buffer 157 ps of wire (FF) to the
SRAM, and we stopped it. ``slice-cts-7`` puts the buffer at the SRAM and
picks the branch by estimate::

  [INFO FLW-7061] SRAM g_bank\[0\].u_bank.u_data.u_macro clocked through sram_clock_buffer_0 at 119.9 ps: input hold slack 73.4 ps, setup slack 329.8 ps.
  [INFO FLW-7061] SRAM g_bank\[0\].u_bank.u_tag.u_macro clocked through sram_clock_buffer_1 at 161.7 ps: input hold slack 21.9 ps, setup slack 369.2 ps.
  [INFO FLW-7061] SRAM g_bank\[1\].u_bank.u_data.u_macro clocked through sram_clock_buffer_2 at 159.4 ps: input hold slack 21.3 ps, setup slack 354.9 ps.
  [INFO FLW-7061] SRAM g_bank\[1\].u_bank.u_tag.u_macro clocked through sram_clock_buffer_3 at 123.5 ps: input hold slack 62.0 ps, setup slack 308.2 ps.
  [INFO RSZ-0032] Inserted 821 hold buffers.

Its global route (``slice-route-2``) stopped at once::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (144, 82) usage=2623 limit=2600

The gcell lies where the twenty order-buffer entries' gated trees, which have
the same shape, stack their buffers in one column. The same database routed
without error once the root nets' wire rule (``CTS_NDR_20``) was removed, so
``slice-cts-8`` builds the tree with ``-apply_ndr none``. It repeats
``slice-cts-7`` otherwise, with the same SRAM branches and the same 821 hold
cells.

====================================  ===============  ===============
figure                                ``slice-cts-4``  ``slice-cts-7``
====================================  ===============  ===============
hold cells after the tree             3,841            821
of them driving an SI pin             2,973 (hops)     208
of them on SRAM inputs                not counted      0
SRAM input hold slack, FF             -73 ps (GR)      +21.3 to +73.4
SRAM input setup slack, SS            over 400 ps      +308 to +369
setup WNS, SS, flow SDC               +35.2 ps         +92.5 ps
hold WNS, FF, flow SDC                +5.7 ps          +6.0 ps
standard cells                        27,135           24,067
utilization, cells and SRAMs          56.2%            54.4%
SLVT share                            9.1%             10.0%
====================================  ===============  ===============

Figures of ``slice-cts-7`` are from ``make slice-report STAGE=4_cts``, and
``slice-cts-8`` logged the same SRAM branches and hold cells. Hold cells are
counted by instance name in ``4_cts.odb`` (cells named ``hold*``, and
of those the ones whose output net reaches an SI pin or an SRAM pin). The
placements differ (``slice-place-3`` against ``slice-place-4``), so the setup
figure is not a controlled comparison.

Not checked here: hold after routing, which ``slice-route-3`` reports.
