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

The figures below come from the flat timing step of ``make-signoff-3``
(``make signoff`` on a clean clone of 88bf762), which reads the routed top
after its ECO and the ECO slice, the same databases that sign-off and the
hand-off views read. The run gives the same figures as ``flat-timing-13``,
which read the hand-built ``top-eco-13``. Every driver has parasitics (2,556
unloaded dummy loads and 96 tie cells aside). The reference is the mean
``clk`` arrival at the top's own registers, 699.2 ps at SS and 456.2 ps at
FF. Worst slack of each check, in ps:

======  ======  ======  =======  =================================================
mode    corner  check   slack    path
======  ======  ======  =======  =================================================
func    SS      setup   +9.2     the error merge's read slot to its port register
                                 ``u_error_merge.u_port.hold_data[11]``
func    SS      hold    +22.6    a scan connection between two host table registers
func    FF      setup   +218.1   ``walk_req_ready`` to the request port's gate
func    FF      hold    +5.9     ``walk_rsp_data[4]`` to the walker's response
                                 register
shift   SS      setup   +1098.6  ``ring_rst_n`` to its synchronizer
shift   SS      hold    +20.9    ``pt_in_data[24]`` to station 1
shift   FF      setup   +1148.7  as at SS
shift   FF      hold    +6.0     inside ``u_slice_5``, to an SRAM's write enable
======  ======  ======  =======  =================================================

Setup and hold are met in both modes at both corners. Across the slice
boundaries the worst setup is +10.9 ps at SS in ``func``, from
``u_slice_3/lookup_ready`` into the ingress check registers of request
port 1, and the worst hold is +19.2 ps at FF, from ``u_slice_4``'s
``error_hdr`` into the error merge (+22.9 ps in ``shift``). The ``scan_in``
wires meet their 0.5 ns budget in ``func`` and are not among the 20 worst
crossings.

The lockup latches, in ps:

======  ======  ===================  =========  =======  ======
mode    corner  latch                CLK slew   setup    hold
======  ======  ===================  =========  =======  ======
func    SS      ``scan_lockup_0``    18.7       4624.6   76.8
func    SS      ``scan_lockup_1``    20.6       589.4    55.0
func    FF      ``scan_lockup_0``    14.2       4660.5   30.1
func    FF      ``scan_lockup_1``    14.7       564.8    20.1
shift   SS      ``scan_lockup_0``    18.7       4624.6   76.8
shift   FF      ``scan_lockup_0``    14.2       4660.5   30.1
======  ======  ===================  =========  =======  ======

``scan_lockup_1`` is not timed in the flat ``shift`` runs, since its
launching flop sits behind a clock gate (see Method).

Not run here: TT.
