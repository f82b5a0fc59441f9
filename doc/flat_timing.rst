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
5. Each lockup latch gets its clock slew and the setup and hold slack at its
   D pin. Its pulse width is left to sign-off, because OpenSTA drops a
   clock's pulse width checks while a path exception from that clock to the
   other one is set, as both modes' constraints have.

A run fails on a missing file, a black-box slice, a SPEF that does not read,
a driver without parasitics, a mode without a path, a top without its lockup
latches, or a negative slack.

In ``shift`` the constraints hold ``scan_en`` at 1, so every clock gate's
``SE`` pin is held at 1, and OpenSTA passes no clock edge through a gate held
that way. The registers behind the top's clock gates are therefore not timed
in the flat ``shift`` runs (the flop that launches into ``scan_lockup_1`` is
one of them). Sign-off times them in its own ``shift`` runs.
``make flat-timing-fault`` runs three bad inputs (a missing SPEF, a slice left
as a black box, and the SPEF of other nets), and each must fail for its own
reason.

Results
-------

Run ``flat-timing-7`` reads the routed top of ``top-route-4`` after its ECO
(``top-eco-6``) and the final ECO slice. Every driver has parasitics (2,555
unloaded dummy loads and 96 tie cells aside). The reference is the mean
``clk`` arrival at the top's own registers, 694.7 ps at SS and 455.3 ps at
FF. Worst slack of each check, in ps:

======  ======  ======  =======  =================================================
mode    corner  check   slack    path
======  ======  ======  =======  =================================================
func    SS      setup   -25.8    column 0's merge queue to the egress port
                                 register ``g_channel[3].out_data[54]``
func    SS      hold    +7.0     inside the walker
func    FF      setup   +212.9   ``walk_req_ready`` to the request port's gate
func    FF      hold    +2.7     ``ch3_ready`` to channel 3's port register
shift   SS      setup   +1101.3  ``ring_rst_n`` to its synchronizer
shift   SS      hold    +16.0    ``pt_in_data[59]`` to station 1
shift   FF      setup   +1149.6  as at SS
shift   FF      hold    +5.9     inside ``u_slice_2``, to an SRAM's write enable
======  ======  ======  =======  =================================================

Hold is met in both modes at both corners, across the slice boundaries too.
The worst crossing is +8.7 ps at FF in ``func``, from ``u_slice_7``'s
``xlat_hdr`` into column 3's merge (the slices' outputs missed by 8.0 ps in
``flat-timing-5``), and +16.8 ps in ``shift``. The ``scan_in`` wires meet
their 0.5 ns budget in ``func`` and are not among the 20 worst crossings.

Setup misses at SS in ``func`` on two groups: the egress port registers of
channels 1 and 3, -25.8 ps (the top's own sign-off reads -25.5 ps on the same
path, ``signoff-top-6``), and nine ingress check registers behind
``u_slice_7/lookup_ready``, -4.9 to -0.9 ps, seen only flat. On the first,
the capturing register's clock arrives 82 ps before the mean and the
launching register's 66 ps after it, and the tree step found no branch that
brought the egress port registers' leaf nearer.

The lockup latches, in ps:

======  ======  ===================  =========  =======  ======
mode    corner  latch                CLK slew   setup    hold
======  ======  ===================  =========  =======  ======
func    SS      ``scan_lockup_0``    18.6       4627.1   73.4
func    SS      ``scan_lockup_1``    20.8       585.3    59.0
func    FF      ``scan_lockup_0``    14.1       4661.1   28.9
func    FF      ``scan_lockup_1``    15.0       563.2    22.2
shift   SS      ``scan_lockup_0``    18.6       4627.1   73.4
shift   FF      ``scan_lockup_0``    14.1       4661.1   28.9
======  ======  ===================  =========  =======  ======

``scan_lockup_1`` is not timed in the flat ``shift`` runs, since its
launching flop sits behind a clock gate (see Method).

Not run here: TT.
