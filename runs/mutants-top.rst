Surviving mutants of the top
============================

The whole sign-off run ``signoff-top-2`` left two top mutants alive:

- ``rtl/top/atu_config.sv:51``: ``u_config.ring_ack`` stuck at 0 in
  ``!ring_ack``, in the logic of ``u_config.accepted``;
- ``rtl/common/atu_icg.sv:9``: the clock inverted at pin ``CLK`` of
  ``u_error_merge.g_receive[5].u_fifo.u_entry_0_gate.u_cell``.

The first repeats an accepted ring write every cycle until the ring side
drops its request, about 36 core cycles. That changes something only when the
host's state changes inside that window, for example when a sweep ends while a
disable write is still repeated. The interface now says that the core judges
each write once, at one edge no later than two ``ring_clk`` cycles after the
edge that takes its last byte, and ``+test=config`` sends a disable write whose
last byte is taken 26 to 50 cycles before the host's sweep ends. On a copy of
the RTL with the mutation the test fails::

  test=config FAIL BENCH FAIL cycle 18841: host 8: a request was refused after
  a younger one passed while the host was being enabled

``mutants-top-1`` (``signoff run --only mutants``) then reported it caught,
and the second as the only survivor.

The second is equivalent at the ports. With the gate's clock inverted, entry
0 of that FIFO loads at the falling edge of ``clk`` with the same value, half a
cycle early. Its only reader is the FIFO's head, and the entry reaches a
register only if slot 0 is loaded and read in the same cycle while it is
valid, which is a push into an occupied slot. The error credit loop rules
that out: after a reset the slice's credits, the beat on ``error_valid``, the
FIFO's entries and the pulses in flight always add up to 2, so while
``error_valid`` is high the FIFO holds at most one entry and the slot at the
write pointer is free. A trace of every output port at every edge was
identical with and without the mutation in all ten testbench runs.

Two checks bound into the design killed it (every two-entry FIFO entry may
change only at a rising edge; every clock gate's clock input follows ``clk``
or ``ring_clk``): ``mutants-top-2`` reported no survivor. Sign-off's design
check allows the bench no reach inside the design (``bench/inside``), and CI
failed on them, so both were taken out and the mutant stays a listed
survivor.
