Top ECO on top-route-2 (top-eco-1 to top-eco-3)
===============================================

``make top-eco`` (``flow/ganymede_atu/eco.tcl``) reads the routed top with its
SPEF, repairs slew with 20% margin, then setup and hold, legalizes what it
added and routes the touched nets again, and repeats once on its own
extraction. On ``top-route-2`` the first repair found::

  [INFO RSZ-0034] Found 1036 slew violations.
  [INFO RSZ-0038] Inserted 813 buffers in 943 nets.
  [INFO RSZ-0094] Found 42 endpoints with setup violations.   (final WNS +4.3 ps)
  [INFO RSZ-0046] Found 316 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 247 hold buffers.

=============  ===========================================  ================================
run            stopped at                                   change that followed
=============  ===========================================  ================================
``top-eco-1``  ``DRT-1231`` in round 1: no access point on  retry: the pin is read from the
               ``u_fill_station.out_data[5]/D``, a net the  run's log, that net's wires are
               edits did not touch, after 35 minutes        taken out and the route runs
                                                            again
``top-eco-2``  ``DPL-0033`` at once: the lockup latches,    a moved cell is no longer locked
               moved beside their launching flops, had      around the ECO's detailed
               been locked by the master-only test          placement
``top-eco-3``  round 1 routed after the retry, with 430     see below
               violations left after 64 iterations (M2,
               V3 to V6, in the spine)
=============  ===========================================  ================================

The retry of ``top-eco-3`` worked::

  [WARNING FLW-7093] ECO round 1: no access point on u_fill_station.out_data\[5\]$_DFF_P_/D;
  the wires of u_fill_station.in_data\[5\] are taken out and the route is run again.

but the router's whole-die passes took about 35 minutes a round, and round 1
ended with 242 LEF-rule, 142 short and 46 spacing violations, nearly all in
the spine, where the ECO had put most of its 1,060 new cells. Round 2 then
started on 1,580 changed cells. The slew repair on the routed top is too
large a change for an ECO: the pass-through's west segment (pins to station
1, 0.716 ns) and the other long spine nets should get their repeaters before
routing, as the hop between the stations now does, leaving the ECO the few
misses that extraction shows.

Round 2 of ``top-eco-3`` stopped on another router error
(``[ERROR DRT-0291] Unexpected source type in marker: frcPinAccess``), and the
retry took it for the first round's ``DRT-1231``, whose line it found in the
log, and routed once more on the wrong net. The retry now acts only on
``DRT-1231`` and reads only the log written since its own route began. The
ECO has not finished a run.
