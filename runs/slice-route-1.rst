Slice global route from the clock tree (stopped)
================================================

Run ``slice-route-1`` took the slice of ``slice-cts-4`` into the flow's
global route with ``make slice-route FLOW_THREADS=8``. We stopped it after 31
minutes, in hold repair, because the session's time was up. It shows where
routing of the slice will start from.

Global route itself is clean, with no overflow and M3 the busiest layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              317678        104388           32.86%             0 /  0 /  0
  M3              430414        178484           41.47%             0 /  0 /  0
  M4              332087         68331           20.58%             0 /  0 /  0
  M5              315464         25413            8.06%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 273703 um

With global-route parasitics, setup repair (flow SDC, ``scan_en`` free) ended
at a WNS of -4.5 ps over 11 endpoints. Hold repair then found 261 endpoints,
the worst on the SRAMs' write data, and was still working through the scan
hops when we stopped it::

  [INFO RSZ-0046] Found 261 endpoints with hold violations.
         0 |  0 |  0 | 0 | +0.0% | -73.294 | -2624.717 | g_bank[1].u_bank.u_data.u_macro/wd_in[1]
        30 |  0 | 69 | 0 | +0.1% | -29.169 | -1038.762 | u_miss_table.entry_host[16]$_DFFE_PP_/SI

The repair adds about two buffers an iteration, so at this rate it would take
far longer than the 2 minutes that global route took. Two causes are
plain from the endpoints: the SRAM inputs need about 50 ps of hold, which the
clock tree's one buffer of advance for the SRAM clock pins does not give at
the fast corner with wires, and the scan hops between neighbouring flops have
no logic at all, so any skew between their clock leaves shows as a hold miss.
Before the next route we will try more clock advance at the SRAMs or delay
cells at their inputs, and a chain order that follows the clock tree's
leaves. Not checked: detailed routing, antennas and DRC.
