GANYMEDE-ATU integration notes
==============================

GANYMEDE-ATU is delivered as one hardened block, ``ganymede_atu``, with its
eight slices inside. The link layer abuts its west edge, the DRAM controllers
sit across a channel from its east edge, and the data path's write-data bus
passes through it from west to east. This page gives what the chip needs from
the block's neighbours and what the block gives them. The ports, formats and
rules are specified in *GANYMEDE-ATU interface*, and the floorplan and clocking
in *GANYMEDE-ATU design plan*.

Hand-off views
--------------

The flow writes each level's results under
``build/flow/<level>/results/asap7/<level>/base``, and ``signoff`` writes the
final netlist and the extracted parasitics of each level under
``build/signoff/<level>``.

=================  =========================================================  ==============================
view               content                                                    written to
=================  =========================================================  ==============================
GDS                the routed block, slices included                          ``6_final.gds`` in the
                                                                              flow's results
LEF                the block's abstract: outline, pins, obstructions on M1    the flow's results, once the
                   to M7, and the M8/M9 power mesh                            top's view step exists
Liberty            one timing model for each corner (SS, TT, FF), written     the flow's results, once the
                   from the routed block with extracted parasitics            top's view step exists
netlist            the final Verilog netlist with the scan chains stitched    ``layout/final.v`` under
                                                                              ``build/signoff``
SPEF               the extracted parasitics for each corner                   ``parasitics/<corner>.spef``
                                                                              under ``build/signoff``
SDC                the block's constraints for the modes ``func`` and         ``constraints/``, committed
                   ``shift``
=================  =========================================================  ==============================

The top's sign-off configuration reads the slice's abstract and timing models
from the slice's results (``atu_slice.lef`` and ``atu_slice_slow.lib``,
``_typ.lib`` and ``_fast.lib``). The flow steps that write these views for the
slice and for the top, and a make target that copies every view into one
folder, are not written yet. ``signoff`` empties its folder at every run, so
the copy must be taken after the run that signs the block off.

The SDC of mode ``func`` is ``constraints/ganymede_atu.sdc`` with
``constraints/func_mode.sdc``, and that of mode ``shift`` is
``constraints/ganymede_atu_shift.sdc``. The per-slice budgets are in *Slice
port budgets*.

Port budgets
------------

Every budget is the delay allowed outside the block, counted from the mean
clock arrival at the block's port registers. The pass-through has no port
register, so its budgets count from the clock at the two stations. Our clock
insertion delay is
therefore inside the block's share, and the Liberty arcs from the ``clk`` pin
include it, so a chip-level timing run sees the budgets without further
input.

============================================  ============  ==================
ports                                         budget        load on outputs
============================================  ============  ==================
``req0_*``, ``req1_*``, ``cpl_*``             500 ps        4 fF
``ch0_*`` to ``ch3_*``, ``walk_req_*``,       625 ps        10 fF
``walk_rsp_*``
``pt_in_*``, ``pt_out_*``                     550 ps        4 fF
``ring_in``, ``ring_out``                     4 ns          4 fF
``scan_en``, ``test_mode``, ``scan_in``,      500 ps        4 fF
``scan_out``
every port in mode ``shift``                  4 ns          as above
============================================  ============  ==================

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R``. The ring ports are
timed against ``ring_clk`` and every other port against ``clk``. Every port
except the pass-through is registered next to its pin, and each ``*_ready``
input drives only the enable of the port register that it belongs to.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both pins are on the south edge in the centre channel of the south row,
beside ``rst_n`` and ``ring_rst_n``. The resets are asynchronous inputs and are
synchronized inside the block, so they need no timing relation to the clocks.
The two resets may be asserted separately. The request ports' ready,
``walk_rsp_ready``, ``cpl_valid`` and every ``chN_valid`` fall at the third
``clk`` edge after ``rst_n`` is asserted, and stay low until the 256-cycle
init sweep after its release has ended.

Pass-through bus
----------------

The write-data bus (``pt_in_valid`` and 576 data bits) enters on the west edge
over the north row and leaves on the east edge over the north row. It is not
registered at either edge. The first station, in the channel between slices 0
and 1, takes ``pt_in`` directly, and the second, between slices 2 and 3, drives
``pt_out`` directly. Each station is about one slice width from its edge, and
that wire is inside the block's share of the 550 ps.

``pt_out`` is ``pt_in`` two ``clk`` cycles later, every cycle. The bus has no
ready and the stations have no reset, so the bus keeps flowing through either
reset of the block as long as ``clk`` runs. The data path must drive
``pt_in_valid`` to a known level, because ``pt_out_valid`` is unknown until two
cycles after it is known.

DRAM controller
---------------

The walker reads table lines through the walk port. ``walk_req_addr`` is the
address of a 64-byte line in units of lines, and ``walk_req_id`` carries the
slice and miss entry. The controller answers each read exactly once with the
read's ID on ``walk_rsp_id``, the line on ``walk_rsp_data`` (entry 0 in bits
31:0), or ``walk_rsp_err`` if the read failed. Every request waiting on a
failed line ends with status TABLE.

The controller must cancel every outstanding table-line read when ``rst_n`` is
asserted, and must never return a line for a read issued before it. Walk IDs
are reused after a reset, so a stale line would otherwise be taken as the
answer to a new walk with the same ID. The walker drops a response whose ID
has no walk outstanding, but it cannot detect a stale line once its ID has
been issued again.

The walker issues a read only when the slice that asked for it has a
line-buffer slot reserved for the answer, so at most two reads for each slice
(16 in all) are outstanding, and outside reset and the init sweep
``walk_rsp_ready`` is high. Answers are matched by ID and may return in any
order. The controller must still follow valid and ready on both walk
ports.

The channel ports carry translated headers. A translation leaves on the
channel given by its device page bits 1:0, so every request to one page uses
one channel, and the order of requests to one page is kept on that channel.
Errors leave only on ``cpl`` and are not ordered against translations.

Configuration ring
------------------

Software configures each host through the ring, a byte stream on ``ring_clk``
that enters on the south edge and leaves on the north edge. ``ring_out`` is
``ring_in`` one cycle later, except the byte that a status read replaces. The
frame format and fields are in *GANYMEDE-ATU interface*, section Configuration
ring. Software must keep these rules:

* Idle bytes have bit 7 clear. A frame is a command byte with bit 7 set and
  five data bytes, least significant first.
* A write takes up to 12 ``ring_clk`` cycles to cross into the core, so at
  least two idle frames (12 bytes) must follow each write frame. A write frame
  that arrives while the previous write is still crossing is dropped.
* Base and limit are written only while the host is disabled. A write in any
  other state is dropped.
* A host is brought up by writing base and limit, then a control write with
  enable 1, and then status reads until the state is enabled (3). The sweep in
  between takes about 520 core cycles, and longer when sweeps of other hosts
  are queued before it.
* A host is taken down by a control write with enable 0 and status reads until
  the state is disabled (0). Its requests already accepted finish first.

After a core reset every host is disabled with base and limit at zero, and
software must configure the hosts again. A ring reset leaves the core's
configuration as it was, and ``ring_out`` is zero while the ring is in reset. A
write that spans either reset is applied once and whole or dropped. Base and
limit cannot be read back, so software repeats any write that may have spanned
a reset and checks the host state by a status read.

Power grid
----------

The block's supply interface is its M8/M9 mesh, fed by bumps. Inside the block
the mesh lands on the slices' M5 straps and on the top's own straps over the
spine and channels. M8 and M9 carry only power, and no signal of the block uses
them. The static IR drop of the block stays within 3% of the supply on each
rail, counted from the bumps, with 1% inside a slice and 2% in the top. Each
SRAM is assumed to draw 2.5 mW. The block's power on the sustained workload
comes from the sign-off power check of the routed block.

Scan
----

The block has sixteen scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, on
the south edge in the centre channel. Chain *k* passes two chains of slice *k*/2
(rounded down) and a share of the top's own flops. Shift runs at up to 100 MHz
with ``scan_en`` and ``test_mode`` both at 1, and both must be 0 in functional
operation. Every flop is on a chain, the clock gates open while ``scan_en`` is
1, and all resets act synchronously. Chain order and length follow from the
final netlist.

Sign-off status
---------------

The block's sign-off status is given in the README. Every check that does not
pass yet is listed in ``signoff/pending`` with its figure and cause, and the
views above come from the best routed database until the block is signed off.
