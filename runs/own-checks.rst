The project's own checks on bad inputs
======================================

Each check that the project writes for itself was run once on a bad input
kept in ``tests/cases/``, and failed. The runs were made on the placed slice
of ``slice-place-3`` and on the RTL of this landing.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - check
     - bad input
     - result
   * - CI gate (``make flow-ci-fault``)
     - ``ci_checks_bad_slice.sdc``: the committed SDC plus a delay on a port
       that the slice lacks
     - ``FAIL constraints: [WARNING STA-0366] port 'lookup2_valid' not
       found.`` and ``ci_checks: atu_slice FAILED (1) on 3_3_place_gp``
   * - floorplan and scan (``make slice-check CHECK_EDITS=...``)
     - ``check_floorplan_bad_slice.tcl``: one break of each rule
     - seven failures, among them a tag SRAM in R0 where the plan has MY,
       320 rows in a macro keep-out, chain 2 not reaching ``scan_out[2]``
       and ``MAX_ROUTING_LAYER`` at M6 where the plan has M5
   * - four-state reset (``make four-state-fault``)
     - ``four_state_no_reset.patch``: the reset of ``init_done`` taken out
     - 6,604 unknown samples on control outputs
   * - scan shift (``make scan-shift-fault``)
     - ``scan_break_chain.tcl``: one flop's scan enable tied low
     - 699 of 5,504 output bits wrong, all on chain 2

The four-state check only catches a missing reset on a register that holds
its value, because Icarus takes the else branch of an unknown condition, so a
register that reloads from known inputs clears itself.
