Flat timing
===========

The top's sign-off times each slice copy by the slice's Liberty view, and the
slice's sign-off times the slice alone against its port budgets. Neither sees
a path from a register in one level to a register in the other as one path.
Flat timing does: it reads both routed netlists and both extractions into one
OpenSTA session, so that each slice copy is timed through its own gates and
wires, with the top's clock tree reaching into the slice's own.

Method
------

``make flat-timing`` (``flow/analysis.mk``) runs four sessions, one for each
mode (``func``, ``shift``) and corner (SS, FF):

1. The top's ``6_final.v`` and the slice's ``6_final.v`` are read and linked,
   so every ``u_slice_N`` is the slice netlist. A copy that resolves to a
   Liberty cell or to nothing stops the run.
2. ``flow/lib/spef_stitch.tcl`` joins the top's SPEF and eight renamed copies
   of the slice's SPEF into one file. Each slice port net of the top and the
   slice's own port net become one net, joined at the slice pin. A coupling
   capacitor is kept as a grounded one on the node of its own net. The run
   fails if more drivers than ``FLAT_UNANNOTATED_LIMIT`` (0) lack full
   parasitics, tie cells and unloaded dummy loads aside.
3. The top's constraints of the mode are read with the clocks propagated.
   The top's port budgets count from the mean clock arrival at the top's own
   registers, as in the top's sign-off, so while the constraints pick that
   reference the clock is stopped at the first cells behind each slice's
   clock pin; the slices' registers would otherwise pull the mean about 45 ps
   early. The SRAM views are typical only and carry the slice's own 10%
   derate.
4. The worst setup and hold path of the whole design is reported, and the
   worst paths across a slice boundary, each with the slice pins it crosses.

A run fails on a missing file, a black-box slice, a SPEF that does not read,
a driver without parasitics, a mode without a path, or a negative slack.
``make flat-timing-fault`` runs three bad inputs (a missing SPEF, a slice left
as a black box, and the SPEF of other nets), and each must fail for its own
reason.

Results
-------

Run ``flat-timing-5`` reads the routed top of ``top-route-2`` before its ECO
and the final ECO slice, with the SPEF join that keeps each coupling
capacitor on its own net. Every driver has parasitics (2,546 unloaded dummy
loads and 96 tie cells aside), where ``flat-timing-3`` found 32 ``scan_out``
drivers without them. The reference is the mean ``clk`` arrival at the top's
own registers, 685.5 ps at SS and 454.2 ps at FF, against 685.6 ps at SS in
the top's own sign-off of the same route (``signoff-top-3``). Worst slack of
each check, in ps:

======  ======  ======  =======  =================================================
mode    corner  check   slack    path
======  ======  ======  =======  =================================================
func    SS      setup   -130.7   ``scan_in[8]`` to the first flop of a chain in
                                 ``u_slice_4``
func    SS      hold    +6.4     ``u_slice_0`` ``xlat_hdr`` to the column merge
func    FF      setup   +158.0   as at SS
func    FF      hold    -46.0    into the lockup latch ``scan_lockup_0``
shift   SS      setup   +1083.7  ``ring_rst_n`` to its synchronizer
shift   SS      hold    +5.3     ``walk_rsp_valid`` to the walker
shift   FF      setup   +1133.2  as at SS
shift   FF      hold    -8.0     ``u_slice_3`` ``xlat_valid`` to the column merge
======  ======  ======  =======  =================================================

Across a slice boundary the worst hold at FF is -8.0 ps, from
``u_slice_3/xlat_valid`` into the column merge's FIFO of column 3, in both
modes. The slices' miss outputs into the walker, -45 ps in ``flat-timing-3``,
now hold by +6.4 ps, and the pass-through inputs no longer appear among the
worst paths.

The top's own sign-off on the same database (``signoff-top-3``) misses the
latch hold by the same 46 ps, so that miss is the top's. The other two are
seen only flat. The ``scan_in`` path is timed in ``func`` with the test
ports' 500 ps budget: the top's wire from the south pin to ``u_slice_4``
takes more than the slice's budget for ``scan_in`` leaves it, which the
per-slice budgets show (*Slice port budgets*). The ``xlat_valid`` hold is
within the 5% early derate of the slice's clock-to-output, which the fast
view leaves out. Both are open.

Not run here: TT, and the top after its ECO.
