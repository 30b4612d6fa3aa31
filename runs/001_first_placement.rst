001 First placement of the partitions
=====================================

The first synthesis counted every level and sized the partitions'
outlines from their netlists. The lane and the head were then placed at
975 ps with the flow and constraints of commit 538b53c. The lane RTL was
that of commit d5785d1; the head RTL was a working copy that was
committed later, with small changes, as ffb904c.

Cell counts at the first synthesis, against the planned estimates:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate
   * - mre_lane (each of four)
     - 14,229
     - 5,027
     - 21,000
   * - mre_head
     - 3,577
     - 1,859
     - 20,000
   * - mre_top, own logic
     - 5,540
     - 2,138
     - 11,000

The block comes to about 66,000 cells against the planned 115,000. The
member table is at its largest (MEMBERS = 16), so no setting of MEMBERS
within 8 to 16 brings the total nearer the plan, and MEMBERS stays 16.
No logic was added to reach a size.

The outlines follow from (cells + taps + SRAMs) over the core at the
utilization: the lane's core came to 82.0 x 164.2 um at 48%, close to the
planned 81 x 162 um, and the head's to 66.7 um square at 54%, well under
the planned 86 um, because its logic is a fifth of the estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - mre_lane
     - +77.7
     - +14.4
     - ``u_resolver.r3_hash[3]`` to ``u_resolver.r4_index[3]`` (hash scaling)
   * - mre_head
     - +84.6
     - +13.9
     - ``ing3_valid`` to ``u_fifo3.count[2]``

The lane's scan flops filled 14 chains to 359 and 360 flops, against the
plan's 360, so the lane was given 15 chains in rtl/mre_pkg.sv. No picture
was kept of this run; run 003 has the pictures of every level.
