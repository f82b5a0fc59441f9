GANYMEDE-ATU interface
======================

GANYMEDE-ATU (module ``ganymede_atu``) translates CXL.mem request headers from
host page to device page for up to 16 hosts. This page gives what is seen at
its ports and configuration registers, and at the ports of the slice
(``atu_slice``), fully enough to write a testbench from. Widths and field
positions are also in ``rtl/atu_pkg.sv``.

Every valid/ready port of the top transfers a beat in a cycle where both
``valid`` and ``ready`` are high at the rising edge of ``clk``. A sender keeps
``valid`` and the data steady until the beat is taken. Every top port is
registered next to its pin, except the pass-through bus. The ``*_ready`` inputs
drive only the enable of the port register that they belong to.

Request header
--------------

Requests, translations and the table all use one 96-bit header layout.

============  ==========  ====================================================
bits          field       use
============  ==========  ====================================================
[11:0]        offset      byte offset in the 4 KB page, passed unchanged
[47:12]       page        host page number, replaced by the device page
[51:48]       host        requesting host, 0 to 15
[52]          write       1 for a write, 0 for a read
[64:53]       tag         request tag, returned in an error completion
[95:65]       attributes  passed unchanged
============  ==========  ====================================================

A translated header is the request header with bits [47:12] replaced by
``{12'b0, device_page[23:0]}``. All other bits leave as they came.

A host table covers at most 2^28 pages (1 TB). A request whose page has any of
bits [35:28] set is answered with status ``TABLE`` by the ingress.

Table entry
-----------

The remap table of a host is an array of 32-bit entries in device DRAM, one
for each 4 KB host page, starting at the host's table base. Sixteen
consecutive entries form a 64-byte table line, entry 0 in bits [31:0].

============  ============  ==================================================
bits          field         meaning
============  ============  ==================================================
[23:0]        device page   4 KB device page number
[24]          read          read permission
[25]          write         write permission
[29:26]       owner         host that owns the page
[30]          valid         the entry maps a page
[31]          parity        even parity: the XOR of all 32 bits is 0
============  ============  ==================================================

Checks and status
-----------------

A request is translated when its entry passes every check below. The first
check that fails gives the status of the error completion.

=========  ===========  ======================================================
status     name         cause
=========  ===========  ======================================================
1          DISABLED     the host is not enabled when the request passes the
                        ingress
2          TABLE        the page is at or beyond the host's limit (or beyond
                        2^28), so the walker never reads its line, or the DRAM
                        answered the walk with ``walk_rsp_err``
6          PARITY       the entry's parity is wrong
3          INVALID      the entry's valid bit is 0
4          OWNER        the entry's owner is not the requesting host
5          PERMISSION   a read without read permission or a write without
                        write permission
=========  ===========  ======================================================

The order of checks in the slice is TABLE, PARITY, INVALID, OWNER and
PERMISSION. A limit that is not a multiple of 16 cuts a table line in two. The
walker reads such a line and replaces each entry at or beyond the limit with
zero before the slices see it, so a request to such a page ends with status
INVALID (zero has even parity and a clear valid bit). A line that lies wholly
at or beyond the limit is never read, and its requests end with TABLE.

Top ports
---------

=========================  =====  =====  ==============================================
port                       dir    width  meaning
=========================  =====  =====  ==============================================
``clk``                    in     1      core clock, 800 MHz
``rst_n``                  in     1      core reset, active low, asynchronous
``ring_clk``               in     1      configuration ring clock, 100 MHz
``ring_rst_n``             in     1      ring reset, active low, asynchronous
``req0_valid``             in     1      request on port 0
``req0_ready``             out    1      port 0 takes a request
``req0_hdr``               in     96     request header
``req1_*``                 \      \      port 1, the same as port 0
``cpl_valid``              out    1      error completion
``cpl_ready``              in     1      the link layer takes the completion
``cpl_hdr``                out    19     host [3:0], tag [15:4], status [18:16]
``ch0_valid`` .. ``ch3_``  out    1      translated header on DRAM channel N
``chN_ready``              in     1      channel N takes the header
``chN_hdr``                out    96     translated header
``walk_req_valid``         out    1      table-line read
``walk_req_ready``         in     1      the DRAM controller takes the read
``walk_req_addr``          out    34     address of the 64-byte line, in lines
``walk_req_id``            out    6      {slice [5:3], miss entry [2:0]}
``walk_rsp_valid``         in     1      table line returned
``walk_rsp_ready``         out    1      the unit takes the line
``walk_rsp_id``            in     6      the ``walk_req_id`` of the read
``walk_rsp_err``           in     1      the read failed; the data are ignored
``walk_rsp_data``          in     512    the line, entry 0 in bits [31:0]
``pt_in_valid``            in     1      pass-through beat in
``pt_in_data``             in     576    pass-through data in
``pt_out_valid``           out    1      pass-through beat out
``pt_out_data``            out    576    pass-through data out
``ring_in``                in     8      configuration ring in, on ``ring_clk``
``ring_out``               out    8      configuration ring out, on ``ring_clk``
``scan_en``                in     1      scan shift enable
``test_mode``              in     1      test mode
``scan_in``                in     16     scan chain inputs
``scan_out``               out    16     scan chain outputs
=========================  =====  =====  ==============================================

The channel of a translation is device page bits [1:0]. A translation leaves
on exactly one channel, and an error only on ``cpl``. Release 1.2 changes
the channel to device page bits [1:0] XOR bits [9:8], as a functional ECO
on the routed top (the patches in ``eco/``); a page with bits [9:8] equal
to 2 and bits [1:0] equal to 1 then leaves on channel 3. Every other rule
on this page holds for both mappings.

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` are ``pt_in_valid`` and ``pt_in_data``
two ``clk`` cycles later, every cycle, whatever the resets do. The bus has no
ready. The two pass-through registers have no reset, so the valid bit is
unknown until two cycles after ``pt_in_valid`` is known.

Ordering
--------

The unit keeps two orders and no other:

* Requests to one page of one host leave in the order in which they were
  accepted, whether they are translated or refused by a slice check. Where
  requests on both ports are accepted in one cycle, the one on port 0 is
  older.
* Completions for one page on ``cpl`` and translations for it on a channel
  are not ordered against each other, and requests to different pages are not
  ordered at all. A hit can leave ahead of an older miss.

Requests refused by the ingress (DISABLED or a page beyond 2^28) leave through
``cpl`` in the order in which they were accepted over both ports, port 0's
first where both are accepted in one cycle. They are not ordered against
requests that passed the ingress.

Where requests meet on one resource, the outcome is:

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
two ports, one page, one cycle                  port 0's request is older and leaves first
two ports, one slice, one cycle                 both enter the slice's input queue, port 0
                                                first; neither waits
a request to a page with a parked request       it parks behind it, even if its entry is now
                                                in the SRAM or the line buffer
a hit to another page of a line in flight       it hits under the miss and may leave first
a request one cycle behind a miss to its line   it parks on the same miss entry; one walk
a request one cycle behind the last replay      it sees the freed entry; it hits the line
of an entry                                     buffer or misses afresh, never parks
a fill and a lookup on one bank                 the fill takes the SRAM port first; the lookup
                                                waits in L0
a fill into a line-buffer slot that a request   the request uses the entry that it selected
has just matched                                at its match, from the line it matched
a request for a host that is being disabled     accepted before the disable reaches the
                                                ingress: it completes normally; after: DISABLED
a request for a host that is sweeping           DISABLED
a configuration write across either reset       applied once and whole, or dropped
==============================================  ===============================================

Configuration ring
------------------

The ring is a byte stream on ``ring_clk``. ``ring_out`` is ``ring_in`` one
``ring_clk`` cycle later, except the byte that a status read replaces. Idle
bytes have bit 7 clear. A frame is six bytes: a command byte with bit 7 set,
then five data bytes, least significant first. Data bytes may have bit 7 set.

=================  ======================================================
command bits       meaning
=================  ======================================================
[7]                1, frame start
[6:4]              field: 0 control, 1 base, 2 limit, 7 status. Fields 3
                   to 6 are reserved, and a frame with one of them passes
                   unchanged and writes nothing.
[3:0]              host
=================  ======================================================

===========  ====================================================================
field        meaning
===========  ====================================================================
control      data bit 0: 1 enables the host, 0 disables it
base         data [33:0]: table base, as a 64-byte line address in device DRAM.
             The walk for page P reads line base + P[27:4], modulo 2^34.
limit        data [28:0]: number of pages in the table; page P is mapped
             only if P < limit
status       read: the node replaces the first data byte on ``ring_out`` with
             ``{6'b0, state}`` of the host; nothing is written
===========  ====================================================================

In a write, the data bits above those that its field names are ignored.

The registers and host states live in the core domain. Base and limit reset
to zero. A write crosses from the ring to the core through a four-phase
request and acknowledge handshake, and takes up to 12 ``ring_clk`` cycles, so
software leaves at least 12 bytes between write frames, which may be idle
bytes or status frames. The core judges each write once, at one ``clk`` edge
no later than two ``ring_clk`` cycles after the ``ring_clk`` edge that takes
the last byte of its frame, and the host's state at that edge decides whether
the write is applied or dropped. A write frame that arrives while the
previous write is still crossing is dropped. A status read does not cross, so
status frames need no idle bytes between them or after a write.

Host states
-----------

============  ==========  ====================================================
state         ``state``   meaning
============  ==========  ====================================================
disabled      0           requests refused with DISABLED; base and limit can be
                          written
sweeping      1           requests refused with DISABLED; every slice clears the
                          host's tag entries and line-buffer slots
enabled       3           requests are translated
draining      2           new requests refused with DISABLED; older ones finish
============  ==========  ====================================================

* The enable is sampled when a request is accepted at the pins. A request
  accepted while its host is enabled completes normally, and one accepted in
  any other state ends with DISABLED. A request accepted at the ``clk`` edge
  that judges a write sees the state before the write, and one accepted at
  any later edge sees the state that the write leaves.
* A control write with enable 0 moves an enabled host to draining. It becomes
  disabled once, for four consecutive cycles, no ingress register, no slice
  and no walker reports a request, miss entry or walk of the host. The
  ingress reports only requests that passed the enable check. A host that
  keeps sending while it drains therefore still becomes disabled, since its
  new requests are refused with DISABLED and not counted. Results that have
  left the slices are not counted either. Translations waiting in the column
  merges, the crossbar or the channel ports, and completions waiting in the
  ingress error queue or the error merge, can still leave after the host
  reads disabled if they were decided before the disable.
* A control write with enable 1 moves a disabled host to sweeping. Every slice
  clears the host's tag entries (256 rows in each bank) and line-buffer slots,
  and the host becomes enabled when all eight slices report done. A sweep
  takes about 520 cycles. Sweeps run one host at a time, and none starts
  before the init sweep after a core reset has ended. A host enabled while
  another sweep or the init sweep runs stays in sweeping and waits its turn,
  lowest host number first.
* A base or limit write is applied only while the host is disabled, and is
  dropped in any other state. A control write that would not change the
  state as above is dropped.

The ring node reads each host's state through a plain synchronizer per bit,
so the core keeps a three-bit code of it in which every change moves exactly
one bit. The low two bits are the state, inverted while the top bit is set,
so 000 and 111 both read as disabled. The normal transitions above change one
state bit, and a core reset takes an enabled host from 011 to 111 or from 100
to 000. A status read therefore returns either the state before a change or
the state after it, never a third value.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs, each taken into its own
domain by a two-flop synchronizer. All registers reset synchronously.

* A core reset clears every core-domain register, including the
  configuration: all hosts are disabled, base and limit are zero. Every slice
  then runs an init sweep of 256 cycles that clears its tag SRAMs.
  ``req0_ready``, ``req1_ready``, ``walk_rsp_ready`` and every ``chN_valid``
  and ``cpl_valid`` stay low until every slice has finished the sweep, and
  ``walk_req_valid`` stays low until a slice misses after it. They fall at the
  third ``clk`` edge after ``rst_n`` is asserted (two synchronizer stages,
  then the port register). ``walk_rsp_ready`` is high from the end of the
  init sweep until the next core reset.
* The DRAM controller must cancel every outstanding table-line read when
  ``rst_n`` is asserted, including a read that it takes in the two cycles
  before ``walk_req_valid`` falls, and must not return a line for any of
  them. As a second guard, the walker takes and drops a line whose
  ``walk_rsp_id`` has no walk outstanding.
* A ring reset clears the ring node and any write in flight in the ring
  domain. The core keeps its configuration. ``ring_out`` is zero while the
  ring is in reset. The node takes its first byte from ``ring_in`` at the
  third ``ring_clk`` edge after ``ring_rst_n`` rises (two synchronizer
  stages).
* A write that is crossing when either reset is asserted is applied at most
  once and never in part. After a core reset the core acknowledges, without
  applying it, any request that it finds raised.
* The pass-through is in neither reset.

Slice ports
-----------

All slice ports are on one edge and each is registered inside the slice. A
``*_ready`` output of the top's receivers is a credit: a one-cycle pulse that
returns one buffer entry to the sender. After a core reset each sender holds
the credits in the table below; it sends a beat (``*_valid`` high for one
cycle) only while it holds a credit.

===================  =====  =====  ==================================================
port                 dir    width  meaning
===================  =====  =====  ==================================================
``clk``              in     1      core clock
``rst_n``            in     1      synchronized core reset, active low
``lookup0_valid``    in     1      request from ingress port 0 for this slice
``lookup0_hdr``      in     96     its header
``lookup1_valid``    in     1      request from ingress port 1 for this slice
``lookup1_hdr``      in     96     its header
``lookup_ready``     out    1      level: the slice can take two more requests in
                                   each of the next two cycles
``xlat_valid``       out    1      translated header, one beat
``xlat_hdr``         out    96     translated header
``xlat_ready``       in     1      credit return, 2 credits after reset
``error_valid``      out    1      error completion, one beat
``error_hdr``        out    19     host [3:0], tag [15:4], status [18:16]
``error_ready``      in     1      credit return, 2 credits after reset
``miss_valid``       out    1      walk request, one beat
``miss_entry``       out    3      miss entry
``miss_host``        out    4      host
``miss_line``        out    24     line index, page bits [27:4]
``miss_ready``       in     1      credit return, 1 credit after reset
``fill_valid``       in     1      table line for this slice
``fill_entry``       in     3      the miss entry that asked for it
``fill_err``         in     1      error line: every request on it ends with TABLE
``fill_data``        in     512    the line
``fill_ready``       out    1      credit return to the walker, one per line-buffer
                                   slot unpinned; 2 credits after reset
``sweep_valid``      in     1      start a sweep of one host
``sweep_host``       in     4      the host
``sweep_done``       out    1      one-cycle pulse at the end of each sweep, and of
                                   the init sweep after reset
``sweep_busy``       out    16     hosts that had a request or miss entry in the
                                   slice in the previous ``clk`` cycle
``scan_en``          in     1      scan shift enable
``test_mode``        in     1      test mode
``scan_in``          in     4      scan chain inputs
``scan_out``         out    4      scan chain outputs
===================  =====  =====  ==================================================

The top's ingress drives ``lookup0_hdr`` and ``lookup1_hdr`` to all slices and
a separate pair of valids to each. The walker drives ``fill_data``,
``fill_entry`` and ``fill_err`` to all slices and a separate ``fill_valid`` to
each. The ingress moves a request for a slice into its broadcast register only
in a cycle where that slice's ``lookup_ready`` is high, at most one per port,
and the request reaches the slice's input queue at the next edge. So after
``lookup_ready`` falls the slice can still receive two requests in each of
the next two cycles, which its reserve of four input-queue entries covers.

Slice number and cache placement
--------------------------------

With ``line = page[27:4]``:

* slice = ``page[6:4] ^ page[9:7] ^ host[2:0] ^ {host[3], 2'b00}``
* bank = ``page[0]``
* set = ``{page[3:1], page[11:7]}``

A tag way holds valid (bit 0), host ([4:1]), page [6:4] ([7:5]), page [27:12]
([23:8]) and even parity over bits [24:0] (bit 24). Bits [26:25] of way 0 hold
the set's replacement pointer, and bits [31:27] are zero. A tag way whose
parity fails never hits. A fill writes the first invalid way, otherwise the
way that the pointer names. Every fill that writes the bank advances the
pointer, whichever way it writes. An error line writes no way and leaves the
pointer as it is.
