Slice clock tree: SRAM clock pins and hold repair
=================================================

The tree builder puts macros on a tree of their own, so ``clock.tcl`` takes
the four SRAM clock pins off ``clk`` before ``clock_tree_synthesis`` and
``clock_repair.tcl`` hangs them back on the flops' tree afterwards. The SDC
is then read again with ``::clock_tree_built`` set, so the port budgets count
from the tree's mean arrival, and setup and hold are repaired. All runs start
from the placement of ``slice-place-3`` and take about 4.5 minutes on 4
threads.

Run ``slice-cts-1`` joined each SRAM to the leaf net of the nearest flop. The
log showed the flaw before any timing report::

  [INFO FLW-7061] SRAM g_bank\[0\].u_bank.u_data.u_macro clocked from
    clknet_3_5__leaf_u_order_buffer.g_entry\[18\].gated_clk, 64.5 um away.

That leaf is behind an ordering-buffer clock gate, so the SRAM would have
stopped with the gate. The script now only takes flops whose clock net leads
back to the ``clk`` port through buffers alone.

Run ``slice-cts-2`` put the SRAMs on an ungated leaf and repaired hold with
``HOLD_SLACK_MARGIN = 0.02``, which is 0.02 ps because ASAP7's time unit is
the picosecond. It added 3,732 hold buffers. Counting what each chain of
them drives gave 1,670 scan inputs (SI), 1,058 data inputs and only 17 SRAM
pins, so the SRAMs' 50 ps hold was not the cost we had expected. The flops'
clock arrivals at SS spread from 256 to 289 ps.

For ``slice-cts-3`` the margin became 6 ps, the difference that flat timing
showed on hold inside a block, and each SRAM moved one buffer up the tree
(about 45 ps earlier than the flops). Hold repair ran out of buffers::

  [INFO RSZ-0046] Found 4739 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5214 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The platform bars every ``*xp*`` cell, which takes the HB delay cells away
from hold repair. ``slice-cts-4`` frees HB1xp67 to HB4xp67 for the repair
only, and finished:

=============================  ==============  ==============  ==============
figure                         slice-cts-2     slice-cts-3     slice-cts-4
=============================  ==============  ==============  ==============
SRAM clock                     flop's leaf     one level up    one level up
hold margin                    0.02 ps         6 ps            6 ps
HB delay cells                 barred          barred          allowed
hold cells inserted            3,732           over 5,214      3,841
  on SI / D / SRAM pins        1,670/1,058/17  stopped         2,973/81/0
cells, utilization             27,024, 55.5%   failed          27,135, 56.2%
SS func setup WNS              +12.6 ps        failed          +35.2 ps
FF hold WNS                    -5.2 ps         failed          +5.7 ps
SLVT share                     9.1%            failed          9.1%
=============================  ==============  ==============  ==============

Nearly every scan hop now carries one delay cell. A QN to SI hop between
neighbouring flops has no wire to speak of, so at FF it needs the 10 ps hold
uncertainty plus the margin from the cell alone. These hops are timed only
in shift mode at sign-off, with the same 10 ps. The worst setup path after
the tree is ``lookup_ready`` behind the lookup valids (650 ps budget), not an
SRAM path.

The slice now sits at 56.2% after the tree, above the 54% of the
specification. At this cell area (4,285 um²) the outline needs a core of
about 18,400 um², 4.5% more than today's 17,617 um², which is set when the
RTL is frozen. Not run yet: routing, and timing with extracted parasitics.
