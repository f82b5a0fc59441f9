Slice rebuilds with the repairs
===============================

After ``make-signoff-5`` the slice was rebuilt with the repaired RTL on the
budget file of ``budgets-6`` (17db258), 6 threads, in a clone of its own,
and each failure was traced before the next build. Every build reuses the
one before it up to the stage that changed.

``slice-repair-1``
  The whole slice flow and ECO on 17db258. Sign-off's whole run
  (``signoff-slice-r1``) failed on slack, clocks and record::

    fail setup/func/SS: -0.007826 ns, lookup0_valid to u_input_queue.g_entry[7].stored_hdr[12]$_DFF_P_/D; 33 of 11078 endpoints miss
    fail output_hold/func/FF: -0.001656 ns, u_order_buffer.g_entry[17].stored_hdr[14]$_DFF_P_/QN to scan_out[2]
    fail port_skew/func/SS/clk: 0.071031 ns (at most 0.0625), u_order_buffer.free_select[1]$_SDFFE_PN0P_/CLK at 0.366, mean 0.295; 204 of 2368 port registers over

``slice-repair-2``
  The slice ECO again on ``slice-repair-1``'s route, with its constraints
  read after the routed parasitics (1533138). ``signoff-slice-r2``: slack
  passes, setup +5.8 ps at SS and hold +6.2 ps at FF; clocks fail as
  before (port skew 71.1 ps, 207 registers over) and record fails on the
  wire length (231,480 um against 217,827 recorded).

``slice-repair-3``
  The slice flow from the clock tree on ``slice-repair-1``'s placement,
  with the port registers re-clocked toward the mean (99f589e), and the ECO
  of ``slice-repair-2``. ``signoff-slice-r3`` failed on slack, clocks and
  record::

    fail output_hold/func/FF: -0.009338 ns (at least 0), sweep_busy[11]$_SDFF_PN0_/QN to sweep_busy[11]; 12 of 160 endpoints miss
    fail port_skew/func/SS/clk: 0.093723 ns (at most 0.0625), u_line_buffer.err[0]$_DFFE_PP_/CLK at 0.2024, mean 0.2962; 83 of 2368 port registers over
    fail port_skew/func/TT/clk: 0.068746 ns (at most 0.0625), u_line_buffer.err[0]$_DFFE_PP_/CLK at 0.1562, mean 0.225; 7 of 2368 port registers over
    fail slew/func/TT: 67.725 ps (at most 60), u_miss_table.entry_line[96]$_DFFE_PP_/CLK; 1 of 5248 pins over

Setup and hold
--------------

The setup and hold misses of ``slice-repair-1`` came from the ECO, which
read its constraints before the routed parasitics. Every port budget
counts from the register nearest the mean clock arrival, and on a tree
without wires the ECO picked ``g_entry[16].stored_hdr[17]``, which arrives
at 298.7 ps at SS. Sign-off, on the wires, picks
``g_entry[14].stored_hdr[74]`` at 317.1 ps, so every input had 18 ps less
and every output's hold 8 ps more than the ECO read. Reading the
constraints again on the ECO's own extraction gave -9.7 ps on the same
path, as sign-off does. With the constraints read after the parasitics
(``slice-repair-2``), the ECO repaired both.

Port skew
---------

The port skew is the tree's. The slice has nothing that holds its port
registers to the mean, and on this placement 35 groups of them (leaves or
clock gates) sit more than 40 ps after it, the order buffer's by up to
80 ps. ``slice-repair-3`` tried the top's re-clocking of such groups,
moved unchanged into ``flow/lib/port_clocks.tcl``. It re-clocked 19 of the
35 groups to within 38 ps of the mean by placement estimate, but on the
routed slice the moved groups came out up to 94 ps early, so port skew
grew from 71.0 to 93.7 ps. The estimate of a new clock buffer and its
wire is not good enough at the slice, where the whole tree is about
300 ps, and the slice's clock stage no longer uses it (1ac7e2d). The
port skew of ``slice-repair-2`` (71.1 ps at SS, TT and FF within the limit)
is open.

A trial (``slice-repair-4``, not committed) ran the top ECO's own
re-clocking, which measures the mean as sign-off does and works on the
routed parasitics, in round 1 of the slice ECO on ``slice-repair-2``'s
route. On the slice it counts 1,934 port registers against sign-off's
2,368, finds 23 to 25 groups more than 40 ps from a mean of 295.1 ps, among
them six input queue clock gates of 88 registers each at 63 to 65 ps, and
moved 22 of them. The setup repair that follows then stopped twice, with
the parasitics source set after and before the incremental global route::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same edits run in the top's ECO without this error, and the cause was
not found before landing.

The re-clocked ``sweep_busy`` registers also missed output hold by up to
9.3 ps, which the ECO's hold repair read and left alone (``RSZ-0064``, no
buffer inserted): it does not buffer a path that ends at a port. The ECO
now puts a delay cell in front of the port's buffer of each output under
6 ps of hold slack (f32fc9d). On ``slice-repair-3``'s database a trial of
that step picked 13 outputs (``sweep_busy`` and ``sweep_done``), an
``HB2xp67`` for ``sweep_busy[11]`` and ``HB1xp67`` for the rest. It has not
run inside a whole ECO.

======================  ==============  =============  =============
figure                  repair-1        repair-2       repair-3
======================  ==============  =============  =============
setup at SS (ps)        -7.8            +5.8           met
hold at FF (ps)         -1.7            +6.2           -9.3 (outputs)
port skew at SS (ps)    71.0            71.1           93.7
clock slew at TT (ps)   met             met            67.7
======================  ==============  =============  =============

Record fails on all three, as it must until the recorded figures are
taken again from a passing run: the wire length is 231,000 um against the
217,827 um of ``runs/signoff.csv``.

The cause of the port skew
--------------------------

The late registers of ``slice-repair-2`` all hang below one net of the
tree's upper levels. ``repair_clock_nets -max_wire_length 30``, which the
clock stage runs for the gated leaves' long wires, also buffered the nets
between the tree's ``BUFx24`` stages, with cells as small as ``BUFx2``
(``wire4310`` and ``max_length4312`` in series, under ``clkbuf_0_clk_regs``).
On sign-off's SS figures of ``slice-repair-2``::

  695 registers below wire4310 / max_length4312   mean 353 ps, 345 to 366
  the other 4,553 registers                        mean 286 ps, 230 to 379

The clock stage now takes the repair's buffers off every net that drives
only clock buffers, and keeps those on leaves (a565e60). On the same
netlist, the placement estimate at SS of every register's clock arrival
after the clock stage went from a 95th percentile of 373 ps and a maximum
of 407 ps to 335 and 386 ps (``slice-repair-5``, 4 threads).

``slice-repair-5`` also tried taking out one of the tree builder's delay
buffers (``delaybuf_3_clk``), which holds the 1,700 free registers back to
meet the clock gates' tree; by estimate the free registers then came to
22 ps after the gated ones instead of 57. Its ECO stopped in round 2 with
``RSZ-0074`` (below), and the change was not kept, since the next run met
port skew without it.

``make-signoff-6``'s slice
--------------------------

``make-signoff-6`` (``runs/make-signoff.rst``) built the slice with the
upper nets left alone. Its first call stopped in the slice ECO: round 2's
hold repair left ``scan_in[2]`` into ``u_lookup.l2_hdr[85]/SI`` at -7.4 ps
at FF (``RSZ-0064``; the path had 116 ps of setup slack), and round 3, which
that miss set off, stopped in ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_27698_/Y' and net '_20663_' at grid (35055, 29925): found route to 1 pins, expected 2

Round 2 now puts a delay cell in front of the register pin of every input
port path under 6 ps of hold slack, as it already did in front of the port
buffer of output paths (3aec0c2). With it, ``HB2xp67`` went in front of
``l2_hdr[85]/SI`` and round 3 read 6.2 ps. Sign-off on that database
(``signoff-slice-m6``) met port skew for the first time since the repairs,
at 49.3 ps, and failed three items::

  fail hold/shift/FF: -0.000939 ns (at least 0), lookup1_valid to u_input_queue.write_select[3]$_SDFFE_PN0P_/D; 2 of 11078 endpoints miss
  fail slew/func/TT: 66.099 ps (at most 60), u_miss_table.entry_line[96]$_DFFE_PP_/CLK; 1 of 5248 pins over
  fail wire_length_um: 2.3124e+05, recorded as 2.1783e+05 (within 4.36e+03)

The hold miss is in shift alone. The shift mode drives every input from a
``BUFx4``, the functional budgets from an ``INVx1``, and the same path has
+8.9 ps in func at FF, which is all the ECO closed. The clock slew is that
of a register behind a ``BUFx3`` and a ``BUFx2`` in series, which the
long-wire repair put on its leaf. The fixes (abf8ed4):

- the ECO sets the shift mode's ``BUFx4`` as the min driver of every input
  but ``clk``, so its hold repair and the delay cells close both modes;
- the clock stage upsizes the long-wire repair's buffers on the leaves to
  at least ``BUFx6f`` (45 of them);
- ECO rounds 2 and 3 route the whole block globally before their edits.
  ``slice-repair-5``'s round 2 had stopped the same way as round 3 above,
  on a net of 75 pins whose global route reached 3.

``slice-repair-6`` ran those scripts from the clock stage on
``make-signoff-6``'s placed slice, on 4 threads. Its ECO put ``HB2xp67`` in
front of ``l2_hdr[85]/SI`` (-14.1 ps with the shift driver) and ended with
6.0 ps of hold. Sign-off (``signoff-slice-r6``) failed only record, on the
wire length.

======================  ==============  ==============  ==============
figure                  repair-2        make-signoff-6  repair-6
======================  ==============  ==============  ==============
setup at SS (ps)        +5.8            +14.8           +6.2
hold, worst mode (ps)   +6.2            -0.9 (shift)    +5.1
port skew at SS (ps)    71.1            49.3            40.5
clock slew at TT (ps)   met             66.1            49.0
wire length (um)        231,480         231,244         230,014
======================  ==============  ==============  ==============

Sign-off's whole run with ``--record`` on ``slice-repair-6``
(``signoff-slice-r6-record``) gave::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS atu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's rows of ``runs/signoff.csv`` now hold that run's figures. It is
a database built by hand on 4 threads, not by ``make signoff``, so the
slice is not signed off until a ``make signoff`` run passes with these
scripts.
