006 First whole sign-off of the top
===================================

The top was signed off whole on its routed layout of run 005 (``make
signoff`` ran it, from commit 04788d9 for the layout and a working copy
of the testbench between commits 0fc26af and 99ac913), after whole runs
of the lane and the head in the same session.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, and what follows
   * - lock, design, bench, coverage, mutants, size, equiv, rtl,
       crossings, placement, macros, grid, routing, power, drc, lvs,
       corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
     -
   * - slack
     - setup -7.1 ps at SS, scan_in[62] to u_lane3/scan_in[4]
     - chained repair buffers on the long scan route; the flow now builds
       the test trees, and a run of it met setup (+4.3 ps)
   * - electrical
     - 37 pins over their slew limit at SS (worst 652 ps against 320)
     - scan_en and test_mode had no buffer tree; the flow now builds one
   * - ir
     - VDD drop 2.11% at u_head, limit 2.0%
     - not yet traced; the head sits in the middle of the south half,
       farthest from the feed points of the M9 straps
   * - gatesim
     - final netlist, from one random start: the head's credit assertion
       fired before the reset had acted
     - the assertions now arm after 8 cycles of reset (commit 5b83ce5)
   * - structure
     - four unread inputs, the AXI address bits 1:0
     - allowed with a reason: the registers are 32 bits wide
   * - levels
     - the lane's latest report says FAIL
     - that lane run used a working testbench whose grant-order check
       failed at gate level; the committed testbench passes the lane's
       gatesim alone (18 of 18)
   * - record
     - no row for mre_top
     - to be written by the first passing run

Each open item stands in signoff/pending with its figure.

The head was then signed off whole again at commit 5b83ce5, with the
committed testbench: SIGNOFF PASS, 27 checks passed, mutants 29 of 30
and 20 of 20 caught, setup +4.7 ps and hold +9.1 ps.
