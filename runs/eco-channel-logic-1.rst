Channel ECO, logic edits on the synthesized top (eco-channel-logic-1)
=====================================================================

Release 1.2 folds device page bits [9:8] into the channel select of the
egress crossbar (eco-bench-1). On the routed top the change is made by
``flow/ganymede_atu/eco_channel.tcl``, which ``make top-channel-eco`` runs on
the top ECO's ``6_final.odb``. No routed top exists yet, so we ran the
script's logic edits alone (``CHANNEL_ECO_LOGIC_ONLY=1``) on the top's
synthesized netlist and judged the result with the equivalence check of
``signoff/ganymede_atu_channel_eco.toml``.

Both netlists come from the top's own ORFS synthesis, with the slice as a
black box. The slice flow has no final views yet, so its abstract LEF and a
timing model were written from its placed database for these runs only. The
reference netlist is the patched RTL's (``make eco-synth`` with those
views). ORFS links each netlist in OpenROAD and writes it as a database, and
the script edited the unpatched one. All runs were made on the working tree
above d14f426.

The select compare after synthesis
----------------------------------

No ``head_hdr`` net survives. The skid mux and the column merge's own mux
are merged, and each column's channel bit is computed twice from the skid
entries and the column merge FIFOs, once in each polarity. These two nets
are the roots of the bit, and the compare gates read both. A buffer or an
inverter sometimes follows a root (column 1 has an inverter of its true
bit 12 that feeds two compare gates). The roots of bit 13 are exact
complements. Those of bit 12 are complements while the column holds a
header, and both are 0 while it is empty, so that the compare then matches
no channel. The fold bits [21:20] are one net per column, in true polarity,
read only by the data path.

Synthesis also knows that channel N only takes headers whose bits [13:12]
equal N. The port and hold registers of bits [13:12] therefore hold the
channel number (a tie, or whether the channel grants a column), and no
header bit reaches them. After the fold a header leaves with its own bits
[13:12], so these bits need a data path again.

The edit
--------

The script finds the skid entries and the port registers by name and
everything else by connectivity and by the cells' Liberty functions.

- Each root of a channel bit gets an AO22 that takes the opposite root
  where the fold bit is set and its own root elsewhere. Every load of the
  root moves to it, the buffers and inverters after the root too. Both
  roots stay 0 for an empty column. Each pair needs the inverse of its fold
  bit, which is an inverter here.
- Each channel bit at each port gets a copy of the fold bit's data path,
  from the column heads to the D pins of the port and hold registers. The
  copy reads the channel bit's root of the same polarity, the channel bit's
  own hold register and the same grants and hold select. The D pins of bits
  [13:12] move to it.

=====================================================  =====
change                                                 count
=====================================================  =====
AO22 folds (4 columns, 2 bits, 2 roots)                   16
inverters of the fold bits                                 8
data path copies (2 bits, 4 cells a channel, 8 at 3)      40
cells added                                               64
cells removed                                              0
pins moved (81 root loads, 16 D pins)                     97
nets to route again (64 new, 69 old)                     133
old cells left without a load                              9
=====================================================  =====

The nine cells left without a load are the logic that gave the constant
bits. They stay in place, because the released placement keeps every cell.
No head bit enters a slice. The script's summary line::

    [INFO FLW-7137] Channel fold: 16 fold cells, 40 data path cells, 8 inverters added;
    97 pins rewired; 133 nets to route again; 0 loads of the old port constants left;
    9 start cells left without a load.

Our first edit put an XOR on the net of each polarity with the most
compare loads and moved every compare load of that polarity to it. The
equivalence check failed::

    FAIL  equiv        5 of 6 items passed, 24 s
            fail registers: 712 of 8666 registers' next states differ from the
            synthesised netlist: u_egress_xbar.column_credit[0], ...

We then evaluated the roots on random register values and found that both
roots of bit 12 are 0 for an empty column, which an XOR turns into a match
on one channel. The column 1 inverter of the true root is then 1, so it
must follow the fold of its own root rather than take the fold of the other
polarity. The edit above does both.

Equivalence
-----------

::

    signoff run signoff/ganymede_atu_channel_eco.toml --only equiv -j 4 -v \
      --out build/eco/signoff-equiv -D results=<edited> -D synth=<patched> -D slice=<views>

Here ``<edited>`` holds the edited database as ``6_final.odb``, ``<patched>``
the patched netlist and ``<views>`` the slice views.

On the edited netlist::

    PASS  equiv        6 of 6 items passed, 24 s
            pass registers: 8666 of 8666 registers' next states proved equal to the synthesised netlist
            pass macros: 5832 of 5832 macro inputs proved equal to the synthesised netlist
            note: compared only with scan_en = 0

On the unedited netlist, against the same patched reference and with
``--out build/eco/signoff-equiv-base``::

    FAIL  equiv        5 of 6 items passed, 34 s
            fail registers: 712 of 8666 registers' next states differ from the
            synthesised netlist: u_egress_xbar.column_credit[0], u_egress_xbar.column_credit[1], ...

The differing registers are those of the egress crossbar alone (its
arbiters, skid pointers and credits, and the port and hold registers).

============================  ==========  ===================================
netlist                       verdict     registers that differ
============================  ==========  ===================================
synthesized, unedited         FAIL        712 of 8666
first edit (XOR per net)      FAIL        712 of 8666
edited as above               PASS        0 of 8666
============================  ==========  ===================================

Goals
-----

The configuration's goals follow from the cones above, before any routed
run: at most 80 cells added (the 64 cells and a quarter more for buffers in
the cones and from the repairs), none removed, and at most 200 nets rerouted
(the 133 nets and half as many again for the repairs and the router's
neighbours).

Not run
-------

Placement, routing, the repairs, timing on extracted parasitics, DRC, the
frozen comparison and the goals were not run, because no routed top exists.
The configuration's other checks were not run either. The slice views used
here are not the slice's final views, and the patched netlist must be
synthesized again with those (``make eco-synth``) before the ECO is signed
off.
