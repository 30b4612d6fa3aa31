Kuantan-MRE integration notes
=============================

Kuantan-MRE is delivered as one hard block, mre_top, which holds the
group-head partition u_head and four lane partitions u_lane0 to u_lane3.
It is placed beside the traffic manager, with its copy links toward the
egress pipes. The ports and registers are defined in *Kuantan-MRE ports
and registers*, and the structure and budgets in *Kuantan-MRE
specification*. This page gives what the chip must provide and what it
receives.

Outline and layers
------------------

The block is a rectangle of 396.14 x 263.25 um, placed in R0. The outline
was fixed at RTL freeze (commit 5b83ce5). Signals are routed on M2 to M7
and power on M8 and M9, so the chip routes nothing over the block.

=======  ===========================  ================================  ======
Edge     Position                     Pins                              Layers
=======  ===========================  ================================  ======
west     at the southwest corner      ``core_clk``, ``axi_clk``,        M4, M6
                                      ``core_rst_n``, ``axi_rst_n``,
                                      ``s_axi_*``, ``scan_en``,
                                      ``test_mode``, ``scan_in``,
                                      ``scan_out``
south    middle, x 161 to 247 um      ``ing0_*`` to ``ing3_*``          M3, M5
north    above lane N, x from 24 um   ``cpyN_valid``, ``cpyN_data``,    M3, M5
         in steps of 93 um            ``cpyN_credit``
east     south half                   ``port_up``                       M4, M6
=======  ===========================  ================================  ======

The chip's clock spine must end at the southwest corner, where the clock
pins are. Each egress pipe's copy-out and credit logic sits above its lane,
the ingress pipes below the middle of the south edge, and the source of the
port-up vector at the east edge.

Clocks
------

==========  ============  ==========  =======  ==============================
Clock       Base          ECO         Shift    Relation
==========  ============  ==========  =======  ==============================
core_clk    975 ps        940 ps      10 ns
axi_clk     1,950 ps      1,880 ps    10 ns    half rate, rising edges
                                               aligned with core_clk
==========  ============  ==========  =======  ==============================

The block is timed with both clocks ideal and aligned at its pins,
and the paths between them are timed as synchronous with no exception. An
offset between the two clocks at the pins is not part of the block's
sign-off. The chip must time it on the crossing paths, where the hold
uncertainty of 8 ps is the only margin that the block allows for it.

Insertion delay inside the block is at most 595 ps and skew at most
100 ps (budgets, replaced by the figures of the clock-tree run). The
block's timing model carries the insertion delay. Its port budgets are
counted from the mean clock arrival at its registers, so the chip's
registers on these interfaces must be balanced to that arrival.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain and then used as a synchronous reset, so
its clock must run while it is asserted. Hold each reset low for at least
4 cycles of its own clock (3.9 ns for core_clk and 7.8 ns for axi_clk in
the base revision). The releases can come in either order.

Inside the block the reset registers that feed the logic go low on the
fourth edge after the pin falls and high on the sixth edge after it rises.
The outcome of a reset of one domain alone is given in *Kuantan-MRE ports
and registers*, section Resets. Two points concern the chip:

- A core reset alone keeps the tables, the member counts and the copy
  credit counters, and the counters go on counting returned credits. The
  egress pipes must therefore go on returning credits across a core reset
  of the block.
- If the chip empties an egress buffer by its own reset, the copies in it
  return no credit. Software must then reload that lane's COPY_CREDIT while
  the egress pipe is idle.

``scan_en`` and ``test_mode`` must be 0 in functional operation.

Power-up sequence
-----------------

1. Start both clocks and hold both resets low for at least 4 cycles of
   each clock. Release them.
2. Wait until the AXI port accepts an access. Its ready outputs stay low
   while either domain is in reset.
3. Read ID (0x0000). Bits 31:16 read 0x4D52 and bits 7:0 give MEMBERS.
4. Load the tables. Each table write is a write of TBL_ADDR, TBL_WDATA0
   and TBL_WDATA1, then a write of TBL_WRITE, whose response comes once
   the head has applied the entry or sent it to the lanes.

   - LAG_LIST for every group that traffic can reach. Writing all 1,024,
     with VALID at 0 for groups not in use, is the simplest.
   - BITMAP of every such group in each of the four lanes.
   - MEMBERS_LO and MEMBERS_HI of every LAG in use.
   - MEMBER_COUNT of all 128 LAGs, 0 for those not in use.
   - COPY_CREDIT of each lane, with the free space of its egress buffer
     (63 at most), while the egress pipes are idle.

5. Write 1 to CTRL.ENABLE (0x0004). The ingress links start to accept.

A full load is 5,508 table writes (1,024 + 4 x 1,024 + 2 x 128 + 128 + 4),
each of up to four AXI writes. None of the tables, member counts or copy credit
counters has a reset, so an entry left unwritten holds an unknown value.

After a core reset alone, write CTRL.ENABLE again. The tables, counts and
credits are still valid. After an AXI reset alone, nothing is reloaded,
but TBL_ADDR and the other AXI-domain registers are cleared.

Port timing budgets
-------------------

The outside of the block takes the share below of the period, as input or
output delay. Every port is timed with a BUFx2_ASAP7_75t_R driver and a
4 fF load.

=====================================  ==============  ==========  ==========
Ports                                  Outside share   Base        ECO
=====================================  ==============  ==========  ==========
``ingN_*``                             50%             487.5 ps    470 ps
``cpyN_*``                             40%             390 ps      376 ps
``port_up``                            45%             438.75 ps   423 ps
``s_axi_*``                            50% of axi_clk  975 ps      940 ps
other ports                            50%             487.5 ps    470 ps
=====================================  ==============  ==========  ==========

The copy links have no ready. An egress pipe must take a copy in every
cycle in which ``cpyN_valid`` is high, because the block sends a copy only
against a credit that the pipe has returned.

SRAMs and power
---------------

=====================  =====  ================  ==================================
SRAM                   Count  Power (assumed)   Views
=====================  =====  ================  ==================================
fakeram_256x64         16     4 mW each         typical only, clock-to-output
                                                218 ps, derated by 10% to 240 ps
fakeram7_128x64        8      3 mW each         as above
fakeram7_256x34        4      3 mW each         as above
=====================  =====  ================  ==================================

The SRAMs take 100 mW in all. Timing figures of paths through them rest on
typical-only models and are estimates. The block's power mesh on M8 and M9
is fed at the bump positions. The static IR drop inside the block is at
most 3% per rail, split as 2.0% in the top's own grid and 1.0% in each
partition, counted from the mesh. The chip's own drop down to the mesh is
outside that share. Cell power is taken from the activity of the sustained
workload.

Scan
----

The block has 68 scan chains (6 of the top's own, 6 of mre_head and 14 of
each lane), each of at most 360 flops and within one clock domain. Shift
runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. The
order of the chains on ``scan_in`` and ``scan_out`` is given in
*Kuantan-MRE ports and registers*, section Top-level ports.

Deliverables
------------

Each level is delivered for the base revision (975 ps) and the ECO
revision (940 ps), which is built by timing ECO from the base routed
database.

========  ==================================================================
Level     Views
========  ==================================================================
mre_top   routed database, GDS merged with the partitions, LEF abstract,
          Liberty timing model, netlist, SPEF, SDC
mre_head  routed database, GDS, LEF abstract, Liberty timing model,
          netlist, SPEF, SDC
mre_lane  routed database, GDS, LEF abstract, Liberty timing model,
          netlist, SPEF, SDC (one hardened lane, used four times)
========  ==================================================================

Until every level signs off at both clocks, the sign-off state of each
level and the figures that stand in for it are those of the run records.
