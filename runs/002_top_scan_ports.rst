002 Top placement misses on scan ports
======================================

The top was first placed with the partitions as macros, from their views
written at placement, with the flow of commit 4fc58f7 and the top RTL of
a working copy (committed later as ffb904c). After detailed placement
the worst setup slack at SS was -521.5 ps, and -187.1 ps (TNS -2,358 ps)
after the flow's placement repair.

Every failing endpoint was a scan port in func mode: the 25 scan_out
ports (worst -187.1 ps) and the scan_in pins of lanes 3 and 2 (worst
-36.2 ps). All functional endpoints met timing.

The locked limits give every port, scan ports included, half the cycle in
func mode, so the fix is physical. The partitions had given their scan
ports the same 50% inside, which left nothing for the top's route from a
lane's south edge to the west edge, and the chains began and ended
wherever the stitcher left them.

Fix (run 003): the partitions' scan ports take 20% of the cycle inside
and 80% outside, the stitcher starts each chain at the flop nearest its
scan_in pin and ends it at the flop nearest its scan_out pin, and the top
buffers every partition scan pin and holds those buffers at their pins
through global placement.

.. list-table::
   :header-rows: 1

   * - mre_top
     - Run 002
     - Run 003
   * - setup WNS (ps)
     - -187.1
     - +31.1
   * - setup TNS (ps)
     - -2,358
     - 0
