005 Every level routed, the lane signed off
===========================================

All three levels were taken through the clock tree, global and detailed
routing, fill and GDS with the flow of commit 8436e29 and the RTL of commit
a635647, the top with the repair of commit 04788d9 (``make final-LEVEL report-final-LEVEL``), and the
lane was signed off whole (``signoff run signoff/mre_lane.toml --record``,
17 minutes with 4 cores).

Routed timing, with parasitics extracted, from ``build/LEVEL/route_report.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - mre_lane
     - mre_head
     - mre_top
   * - setup WNS at SS (ps)
     - +8.3
     - +4.8
     - -2.3 (two lane 3 scan inputs)
   * - hold WNS at FF (ps)
     - +2.0
     - +8.9
     - +2.6
   * - global-route overflow
     - 0
     - 271
     - 232
   * - detailed-route violations, antenna
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells (no fill, no taps)
     - 19,081
     - 5,945
     - 15,044
   * - utilization
     - 51.0%
     - 57.7%
     - 62.2%
   * - clock insertion and spread at SS (ps)
     - 178 to 220, spread 42
     - 130 to 169, spread 40
     - partition pins 231 to 306
   * - SLVT share
     - 0%
     - 0%
     - 0%

Through the hierarchy the core clock reaches the lanes' registers at 409
to 457 ps, the head's at 436 to 475 ps and the top's own at about 420 to
481 ps at SS, so insertion is about 481 ps against 595 and skew about
72 ps against 100. These figures add each partition's own tree to the
top's arrival at its pin; the project's flat-timing script has not been
written yet, so they are not a flat measurement.

Two changes from the plan came out of these runs. The partitions route
signals on M2 to M5 and keep M6 for their supply straps: with signals on
M6 the abstracts blocked M6 over the lanes, and the top could not route
(66,000 tracks of overflow). The top's setup repair had strung three to
five buffers 1 to 11 um apart on the lane 3 scan routes, costing up to
80 ps; the top now strips such chains before its repair after global
route (-44.6 ps became -2.3 ps at SS).

Sign-off of the lane, from ``build/signoff/mre_lane``::

  PASS  slack        36 of 36 items passed    setup +5.5 ps, hold +4.0 ps
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed      (36 of 153 windows; stock-block markers not judged)
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS mre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The head's whole sign-off (``signoff run signoff/mre_head.toml
--record``, 12 minutes) passed every check but mutants::

  PASS  slack        36 of 36 items passed    setup +4.7 ps, hold +9.1 ps
  PASS  electrical   13 of 13 items passed
  PASS  drc, lvs, ir, gatesim, coverage, equiv, rtl, crossings, routing, grid
  FAIL  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught
  SIGNOFF FAIL mre_head (not signed off): 26 passed; failed: mutants

Four of the six survivors change the round-robin order between ingress
links, which the testbench did not check; the interface page now states
that order, and the testbench is being extended to check it.

The top's timing checks (``--only slack,electrical``) still fail::

  slack       setup/func/SS -0.0071 ns, scan_in[62] to u_lane3/scan_in[4]; 1 of 6350 endpoints
  electrical  slew/func/SS 37 pins over; worst rebuffer1033/A 0.6516 ns (at most 0.32)

The slew misses sit on the scan_en and test_mode nets, which have no
buffer tree: the constraints hold both by case analysis, so the repair
leaves each port's net with all its loads. The lane's hold slack at FF
(+4.0 ps at sign-off) and the top's (+0.007 ps) leave no margin.

What was not run: a whole sign-off of the top, DRC and LVS of the top's
GDS, flat timing through the hierarchy, and the top's IR drop.

.. image:: img/005_mre_lane_final.png
   :width: 30%

.. image:: img/005_mre_head_final.png
   :width: 30%

.. image:: img/005_mre_top_final.png
   :width: 60%
