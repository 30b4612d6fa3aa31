003 Every level placed at 975 ps
================================

All three levels were rebuilt from synthesis through placement with
commit 08bf0b8 (``make report-mre_lane report-mre_head report-mre_top``).
Timing is at SS with scan flops, clock gates, 5% OCV, 10% on the SRAMs
and 3% setup uncertainty, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - mre_lane
     - mre_head
     - mre_top
   * - setup WNS (ps)
     - +64.5
     - +45.2
     - +31.1
   * - hold WNS (ps)
     - +14.2
     - +15.3
     - +0.9
   * - die (um)
     - 84.13 x 168.21
     - 70.20 x 70.20
     - 396.14 x 262.98
   * - utilization
     - 48.5%
     - 54.7%
     - 61.8% (partitions included)
   * - cells (flops, clock gates, buffers)
     - 15,420 (5,027, 50, 1,191)
     - 4,500 (1,859, 20, 879)
     - 12,175 (2,139, 21, 6,665)
   * - LVT / SLVT share
     - 9.9% / 0%
     - 1.0% / 0%
     - 26.7% / 0%
   * - scan chains (flops each)
     - 15 (335 to 336)
     - 6 (309 to 310)
     - 7 (two of 182 on axi_clk, five of 354 to 355 on core_clk)
   * - floorplan check
     - 63 passed
     - 36 passed
     - 116 passed

With the four lanes the block holds 78,355 cells, against the planned
115,000 (see run 001).

Worst setup paths, from ``build/LEVEL/place_report.txt``::

  mre_lane  in_desc[32]                      -> scan_out[10]                       +64.53
  mre_lane  in_desc[78]                      -> u_credit.count[5]                  +66.33
  mre_head  ing3_valid                       -> u_fifo3.count[2]                   +45.22
  mre_head  ing0_valid                       -> u_fifo0.count[2]                   +59.85
  mre_top   u_counters.g_counter[5].value[0] -> u_counters.g_counter[5].value[30]  +31.08
  mre_top   u_lane3/scan_out[10]             -> scan_out[68]                       +51.04

Early sign-off on the placed DEFs of lane and head, and on the top's
synthesized netlist (``signoff run signoff/LEVEL.toml --early ...``)::

  mre_lane  PASS lock 2/2, placement 2/2, exceptions 3/3, constrained 19/19, sdc 20/20   SIGNOFF PARTIAL
  mre_head  PASS lock 2/2, placement 2/2, exceptions 3/3, constrained 19/19, sdc 20/20   SIGNOFF PARTIAL
  mre_top   PASS lock 2/2, exceptions 3/3, constrained 19/19, sdc 21/21                  SIGNOFF PARTIAL

What was not checked: the clock trees, routing and congestion, and
timing at the fast corner. The top's hold slack of +0.9 ps at ideal
clocks leaves no margin, and its hold will be set by the clock tree.
The lane leaves its north fifth nearly empty (picture below), so the
walker and work queue sit in the middle rather than at the north end
by the copy pins.

.. image:: img/003_mre_lane_place.png
   :width: 30%

.. image:: img/003_mre_head_place.png
   :width: 30%

.. image:: img/003_mre_top_place.png
   :width: 60%
