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
