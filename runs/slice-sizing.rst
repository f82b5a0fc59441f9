Slice sizing: ordering-buffer depth
===================================

The specification plans about 22,000 cells per slice and accepts an
ordering-buffer depth (``OB_DEPTH``) of 8 to 20, to be set once after the
first synthesis to bring the slice nearest the plan.

Counts
------

The first three columns are Yosys runs on the slice RTL at commit a48c86d,
with the SRAMs and clock gates as black boxes, mapped to the ASAP7 LVT cells
at the slow corner. The last column is the flow's synthesis (ORFS, -noabc,
LVT, RVT and SLVT) of the RTL at commit 61654fc, with the four SRAMs counted.

==========  ===============  ===================  ===================  =======  ============
OB_DEPTH    Yosys generic    mapped, abc 1250 ps  mapped, abc_speed    flops    flow synthesis
==========  ===============  ===================  ===================  =======  ============
8           17,956           15,636               18,703               3,949
16          20,993           17,858               20,041               4,802
20          22,417           18,928               21,137               5,248    22,540
==========  ===============  ===================  ===================  =======  ============

Every depth lands below the plan in the mapped counts, so the deepest
accepted buffer is nearest to it. ``OB_DEPTH`` is set to 20 at commit
61654fc. The flow's synthesized slice then has 22,540 cells, of which 5,248
are flip-flops (swapped to scan flops in the floorplan stage), 30 clock gates
and 4 SRAMs, and 8,745 um2 of area including the SRAMs
(the flow's synthesis statistics, synth_stat.txt).

The usable parking depth is the whole buffer, 20 requests, because L0 takes
a request only when it could park (*Slice pipeline*, section Stalls).
