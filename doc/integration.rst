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

The block is a rectangle of 396.144 x 263.250 um, placed in R0 (run 009).
Signals are routed on M2 to M7 and power on M8 and M9, so the chip routes
nothing over the block. The outline and pins stay as they are in the ECO
revision.

=======  =====================================  =============================  ======
Edge     Pins                                   Position (um)                  Layers
=======  =====================================  =============================  ======
west     ``core_clk``, ``axi_clk``,             y 3.4 to 5.6                   M4
         ``core_rst_n``, ``axi_rst_n``
west     ``s_axi_*`` (114 pins)                 y 8.2 to 59.8                  M4, M6
west     ``scan_en``, ``test_mode``,            y 63.9 to 105.6                M4, M6
         ``scan_in``, ``scan_out``
south    ``ing0_*`` to ``ing3_*``               x 164.0 to 232.0               M3, M5
north    ``cpyN_valid``, ``cpyN_data``,         above lane N: x 33.6 to 74.7,  M5
         ``cpyN_credit``                        129.5 to 170.6, 225.4 to
                                                266.5, 321.3 to 362.4
east     ``port_up``                            y 21.0 to 148.6                M4, M6
=======  =====================================  =============================  ======

Positions are measured from the southwest corner along the edge, from the
block's abstract (run 009).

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

The core clock reaches the block's registers after 487 ps at SS, with a
skew of 58 ps, measured flat through the hierarchy (run 007), against the
specification's 595 ps and 100 ps. The block's timing model carries the
insertion delay. Its port budgets are counted from the mean clock arrival
at its registers, so the chip's registers on these interfaces must be
balanced to that arrival.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each is
synchronized in its own domain and then used as a synchronous reset, so
its clock must run while it is asserted. Hold each reset low for at least
4 cycles of its own clock (3.9 ns for core_clk and 7.8 ns for axi_clk in
the base revision). The releases can come in either order.

Inside the block the reset registers that feed the logic go low on the
fourth core_clk edge after ``core_rst_n`` falls and high on the sixth edge
after it rises, and on the third and the fifth axi_clk edge after
``axi_rst_n`` falls and rises.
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

In shift mode every port takes 50% of the 10 ns period on the clock of
its interface. The mode SDCs of the hand-off give each budget against one
reference register, the one nearest the mean clock arrival at SS
(``u_table.result[11]`` for core_clk and ``u_axi.s_axi_rdata[30]`` for
axi_clk in the base revision, run 009).

The copy links have no ready. An egress pipe must take a copy in every
cycle in which ``cpyN_valid`` is high, because the block sends a copy only
against a credit that the pipe has returned.

Supplies and power
------------------

The block has one supply, VDD, and its ground, VSS. Both are pins on M9
over the full height of the block, 37 shapes each (run 009), and the
block's mesh on M8 and M9 has a pitch of 10.8 um (run 007). Each partition
has its supply pins on M6, which the top's grid joins.

Sign-off takes power from the activity of the sustained workload at TT,
with the SRAMs at their assumed power below.

==========================  ==========  =================================
Level                       Power       Run
==========================  ==========  =================================
mre_lane, each of four      42.6 mW     007
mre_head                    25.1 mW     006
mre_top, whole block        199.9 mW    007, each partition counted
                                        with its own run's figure (009)
==========================  ==========  =================================

The static IR-drop limit of 3% per rail is split between the levels,
because a partition's drop adds to the top's drop at its power pins. The
chip's own drop down to the block's mesh is outside that share.

==========================  ==========  =================================  ==============
Level                       Share       Measured (sign-off)                Run
==========================  ==========  =================================  ==============
mre_top, its own grid       2.0%        1.34% on VDD, 1.19% on VSS         007
mre_head                    1.0%        0.38% on VDD                       005, 007
mre_lane                    1.0%        0.48% on VDD                       005, 007
block, summed               3%          1.71% on VDD, at the head          007
==========================  ==========  =================================  ==============

The summed figure adds each partition's own drop to the top's drop at its
power pins (``make check-ir-split``).

SRAMs
-----

=====================  =====  ================  ==================================
SRAM                   Count  Power (assumed)   Views
=====================  =====  ================  ==================================
fakeram_256x64         16     4 mW each         typical only, clock-to-output
                                                218 ps, derated by 10% to 240 ps
fakeram7_128x64        8      3 mW each         as above
fakeram7_256x34        4      3 mW each         as above
=====================  =====  ================  ==================================

The lanes hold the first two kinds (four and two in each lane) and the
head holds the four fakeram7_256x34. The kit gives each SRAM a typical
Liberty view alone, so the following rest on it:

- Every path that starts or ends at an SRAM is timed on the typical model
  at SS and FF as well as at TT. The partitions' own sign-off derates the
  SRAMs by 10% for this, and those figures are estimates.
- The partitions' timing views are written without derates. The top
  derates each view by 5% as a whole, so a boundary path of a partition
  that passes an SRAM carries the typical model with the 5% derate only.
- The SRAMs' 100 mW in all is an assumption of the specification, which
  sign-off adds to the cell power, so the power and IR-drop figures above
  are estimates.

Scan
----

The block has 73 scan chains, each within one clock domain: 7 of the
top's own (two on axi_clk and five on core_clk), 6 of mre_head and 15 of
each lane (run 003). The longest chains hold 355 flops at the top, 310 in
the head and 336 in a lane (README, run 003), against a limit of 400. Shift
runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. The
order of the chains on ``scan_in`` and ``scan_out`` is given in
*Kuantan-MRE ports and registers*, section Top-level ports.

Deliverables
------------

Each revision is delivered in a folder of its own, build/handoff/975 for
the base revision, build/handoff/940 for the ECO revision,
build/handoff/940p for the revision with pruning and build/handoff/940b for
the 940 ps base revision, with one folder for each level. Each level folder contains these files.

=============================================  =================================================
File                                           Content
=============================================  =================================================
``LEVEL.odb``                                  routed database of the layout tool
``LEVEL.def``, ``LEVEL.v``                     routed layout as sign-off read it, and its netlist
``LEVEL.gds``                                  GDS, merged with the partitions' at the top
``LEVEL.lef``                                  abstract
``LEVEL_SS.lib``, ``LEVEL_TT.lib``,            timing model of each corner, each written in a
``LEVEL_FF.lib``                               session of its own, from the constraints without
                                               driving cells or derates
``LEVEL_SS.spef``, ``LEVEL_TT.spef``,          sign-off's parasitics, where its run judged this
``LEVEL_FF.spef``                              revision's DEF
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``        the level's constraints of each mode, written with
                                               the clock tree built
=============================================  =================================================

The chip needs only mre_top's files. The partitions' files serve to time
or rebuild the block inside, and their abstracts, which leave M6 open for
the top's routes, are for use inside mre_top alone. mre_lane measures
84.132 x 168.480 um and mre_head 70.200 x 70.200 um, and run 009 lists
their pins by edge. Sign-off's three SPEF files of a level are equal,
because ASAP7 has one set of extraction rules, so the corners differ in
their libraries alone (run 009).

MANIFEST.txt in the revision's folder names every file with its size,
checksum and origin, the commit of the working tree, and for each level the
sign-off run, its verdict and whether that run judged exactly the DEF of
the hand-off. Its first lines say whether every level is signed off in
that revision. Where sign-off has not judged a level's DEF, the folder has
no SPEF for it, and the mode SDCs are written on the layout tool's own
extraction.

Revisions
---------

The first three revisions share outline, pins, power grid and clock tree,
so one floorplan serves them all. They differ in period and in one
replication rule. The 940 ps base revision has the function of the
revision with pruning in a layout of its own: the same outline, ports, pins
and pin order at the top, so its abstract replaces the released one in the
chip without change, and inside it its own partition layouts, spare cells
and version ties.

==============================  ==========  ==========  =========================
Revision                        core_clk    ID version  Source LAG pruning
==============================  ==========  ==========  =========================
base                            975 ps      1           no
ECO                             940 ps      1           no
940 ps with pruning             940 ps      2           yes
940 ps base                     940 ps      2           yes
==============================  ==========  ==========  =========================

Software reads the ID register (address 0x0000) and takes bits 15:8. With
version 1 a descriptor whose ingress port is being moved into a LAG, and
still arrives with ingress LAG valid at 0, can get a copy back to that
LAG. With version 2 the engine prunes every resolved LAG slot that lists
the ingress port among its counted members, so the driver need not hold
descriptors back while it moves a port. Only the ingress-LAG skip of
*Kuantan-MRE ports and registers*, section Replication, is common to all
of them. Latency, throughput and credits are the same in every revision.

Take the 940 ps base revision for the next base-layer tape-out. Its base
layers hold spare cells at every level, so a later fix can be made in the
metal layers alone. The released revisions hold none, so any fix to them
changes every mask. Its top abstract has the released outline and every
released pin, each on the same layer and shape (``make
check-handoff-pins`` against the hand-offs of the three released
revisions, run 017), so it drops into the chip in place of the released
top.

Metal-only changes
------------------

The 940 ps base revision holds groups of spare cells (two inverters, two
buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2 and, outside the
top's strips, a scan flop) with their own tie cells, named
``spare_gNN_KIND``. Every row point of a partition lies within 15 um of a
group and every logic cell of the top within 30 um (the top's buffers,
which the repairs add along long wires, lie up to 53 um from one). A spare gate's
inputs rest on its group's ties and its output is open. A spare flop is
clocked by the ungated tree of its region's clock, its D is tied low, and
it sits on a scan chain.

A metal-only change takes the spare gates nearest the logic to be changed,
moves their inputs from the tie nets to the new signals, connects their
outputs, and reroutes only the changed nets with every other wire held.
The change is proved equivalent to the changed RTL and signed off again,
with a frozen table that keeps the base layers of the released database.

The ID version field is driven by eight tie wrappers
(``u_axi.u_version8`` to ``u_axi.u_version15``), each with a TIEHI and a
TIELO cell beside its read-data register, one of them connected. To set a
new version, connect the other cell of each bit that changes and
disconnect the first. The cells stay in place, so the change is in the
metal layers alone. ``make route-940b-trial`` makes version 3 this way on
a copy of the routed top, and ``make equiv-940b-trial-all`` and ``make
signoff-940b-trial`` prove it and check that no base layer changed (run
016, and run 017 on the top after its post-route timing stage).

Rebuilding a revision
---------------------

Every target below reads or writes build/. ``make handoff`` reads finished
results alone: it names each missing input and stops, and it fails if a
file of the hand-off is missing or of unknown origin.

.. list-table::
   :header-rows: 1

   * - Revision
     - Steps
   * - base (975 ps)
     - ``make signoff`` builds every level to GDS with its views, takes
       the head's timing round at 975 ps and merges the top's GDS with it
       (``make eco-975``), and signs each level off whole in
       ``build/signoff/LEVEL``. ``make handoff`` then writes
       build/handoff/975, with the head and the top's GDS of that round.
   * - ECO (940 ps)
     - ``make signoff-940``, which ``make signoff`` runs last, takes the
       timing ECO rounds (``make eco``: lane, head, then the top on their
       new views, ``ECO_ROUNDS`` of each) from the base revision's
       databases, checks their netlists against the RTL and their changes
       against the 4% budget, and signs each level's last round off whole
       with ``signoff/LEVEL_940.toml`` in ``build/signoff_940/LEVEL``.
       ``make handoff HANDOFF_REVISION=940`` then writes build/handoff/940.
   * - 940 ps with pruning
     - ``make signoff-940p``, which ``make signoff`` runs after the ECO
       revision, applies the change to a copy of the sources
       (``make patch-940p``), synthesizes the lane and the top from it,
       copies the changed cones into the ECO revision's routed databases
       in rounds of the lane and the top (``make eco-940p``), proves the
       round netlists against the changed RTL and shows them different
       from the frozen RTL, runs the scan, reset, Vt, latency and testbench
       checks on the revision, and signs each level off whole with
       ``signoff/LEVEL_940p.toml`` in ``build/signoff_940p/LEVEL``. The head
       keeps the ECO revision's database. ``make handoff
       HANDOFF_REVISION=940p`` then writes build/handoff/940p. Run 014
       signed this revision off at every level on release 1.1's databases,
       and run 015 from a clean build, as part of release 1.2.

   * - 940 ps base
     - ``make signoff-940b``, which ``make signoff`` runs last, applies the
       pruning patches and the revision's own patch to a copy of the
       sources (``make patch-940b``), synthesizes and lays out every level
       at 940 ps in build/940b with the revision's own settings, proves each
       level's routed netlist against the revision's RTL, runs the scan,
       reset, Vt, latency and spare-cell checks, and signs each level off
       whole with ``signoff/LEVEL_940b.toml`` in ``build/signoff_940b/LEVEL``.
       ``make handoff HANDOFF_REVISION=940b`` then writes build/handoff/940b.

The ECO revision and the head's round at 975 ps keep the partitions'
abstracts of the flow, because the rounds keep every outline and pin.
Release 1.2 is commit 55c8f0a. Its ``make signoff`` from a clean checkout
gave SIGNOFF PASS at every level of all three revisions with every own
check passing, and ``make handoff`` wrote the three hand-offs from that run
(run 015). All three revisions are signed off. Release 1.1 (commit
c56793f, run 013) holds the first two, without pruning. Release 1.0
(commit 843396d, run 012) signed off the ECO revision alone, because flat
timing through the hierarchy missed setup by 15.3 ps on ``ing0_valid``
into the head at 975 ps.
