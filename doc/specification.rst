Kuantan-MRE specification
=========================

Kuantan-MRE is the multicast replication engine of a 256-port switch. Four
ingress pipes send it multicast descriptors. For each descriptor it reads
the group's port bitmap and list of LAGs, picks one live member port of
each LAG by the flow hash, and sends one copy for every destination port to
the egress pipe that owns the port. The block is built in ASAP7 with a core
clock of 975 ps. A timing ECO on the routed database takes a second
revision to 940 ps.

What is seen at the ports and registers (formats, tables, replication
rules, latency at the pins and the outcome of each reset) is defined in
*Kuantan-MRE ports and registers*, which is binding. This specification
gives the structure that meets it and the budgets to which each level is
built. A figure marked as an estimate is derived here from the cell
estimates and the kit's SRAM abstracts and Liberty files. The run that
measures it replaces it, and the outlines are recomputed from the first
synthesis.

Levels
------

The block is a top level with two hardened partitions. The lane is
hardened once and placed four times.

========  ==================  ==========  ====================  ===========  ===========  ========
Level     Instances           Cells       SRAMs                 Outline      Utilization  Layers
========  ==================  ==========  ====================  ===========  ===========  ========
mre_top   one                 11,000 of   none                  408 x 272    set by the   M2 to M7
                              its own                           um (1.5:1)   partitions
mre_head  u_head              20,000      4 x fakeram7_256x34   86 x 86 um   54%          M2 to M6
mre_lane  u_lane0 to u_lane3  21,000      4 x fakeram_256x64,   81 x 162 um  48%          M2 to M6
                              each        2 x fakeram7_128x64   (1:2)
========  ==================  ==========  ====================  ===========  ===========  ========

Cell counts and outlines are estimates. The total is about 115,000 cells
and 28 SRAMs. M8 and M9 carry power only. Every SRAM is used through its
wrapper (mre_sram_256x34, mre_sram_256x64, mre_sram_128x64), every clock
gate through mre_clock_gate on ICGx1_ASAP7_75t_R, and every reset
synchronizer through mre_reset_sync. The top ties each lane's ``lane_id``
to its number.

The parameter ``MEMBERS`` (members per LAG) moves the lane's size most. It
is 16 as planned, and 8 to 16 are accepted. It is fixed in ``mre_pkg``
after the first synthesis, at the value that brings the total nearest
115,000 cells. The member table stays two 128x64 SRAMs for every value.

The RTL is frozen at commit 5b83ce5. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test. The
975 ps revision is the flow's routed databases with one timing round on
the routed head at 975 ps (``make eco-975``), which swaps the six RVT
cells from ``ing0_valid`` to the FIFO count to LVT, because flat timing
through the hierarchy missed that path by 15.3 ps. The head keeps its pins,
outline and abstract, so the top keeps its layout and takes the head's new
timing views and GDS. The netlist of this revision is frozen at commit
c56793f, whose ``make signoff`` from a clean checkout signed off both
revisions (run 013). Its routed databases are the start of every timing
ECO round towards 940 ps, which may size, swap flavours, buffer and move
cells but keeps the ports, logic, pins, outlines, macros, power grid and
clock tree. Release 1.2 is commit 55c8f0a, whose ``make signoff`` from a
clean checkout signed off all three revisions, the 940 ps revision with
pruning included (run 015). Release 1.1 is commit c56793f. Release 1.0
(commit 843396d, run 012) signed off the 940 ps revision alone. The levels
as routed at 975 ps are given below. Utilization counts cells, tap cells
and macros over the core, as sign-off measures it.

========  ================  ==========  ============  ===========
Level     Die (um)          Area (um2)  Cells routed  Utilization
========  ================  ==========  ============  ===========
mre_top   396.14 x 263.25   104,285     15,145        62.2%
mre_head  70.20 x 70.20     4,928       5,945         57.7%
mre_lane  84.13 x 168.48    14,175      19,081        51.0%
========  ================  ==========  ============  ===========

MEMBERS stays 16, the largest accepted value, and the block holds 97,414
routed cells against the planned 115,000. No logic was added to reach the
planned size.

Operation
---------

The head takes each ingress link into a FIFO of four entries, so that
``ingN_ready`` comes from a register. Each cycle it grants one item to the
broadcast bus: either a table operation from the top, or a descriptor
together with its ingress link and the group's LAG list from the head's
own SRAMs. All four lanes receive every item in the same cycle. Each lane
reads its 64-port slice of the group's bitmap, resolves each LAG slot to
one member port, and keeps the copies for its own 64 ports in a work
queue. A walker sends them on the lane's copy link, one per cycle, while
the lane holds copy credits.

The four lanes make the same choice for every LAG slot. The input queue
and resolver of a lane depend only on the broadcast stream, and the
resolver never stalls for a reason local to one lane, because the head
reserved the work-queue space before it granted the descriptor. The
port-up vector reaches every lane through the same three registers. The
four resolvers therefore see the same descriptor, member entry and port-up
value in the same cycle. Only the walker differs between lanes, and it
comes after the choice.

Formats
~~~~~~~

The descriptor, the copy, the LAG list entry and the table operation word
are defined in *Kuantan-MRE ports and registers*, sections Descriptor,
Copy, LAG list entry and mre_head. The internal words are these.

==================  ====  ==================================================
Word                Bits  Contains
==================  ====  ==================================================
broadcast item      127   valid, kind (2), descriptor or table operation
                          (88), ingress link (2), LAG list entry (34, zero
                          for a table operation)
input-queue entry   126   the broadcast item without its valid bit
work-queue entry    124   packet handle (30), ingress link (2), the lane's
                          bitmap slice with the ingress port cleared (64),
                          four owned picks of a valid bit and a port number
                          within the lane (6)
==================  ====  ==================================================

Tables
~~~~~~

The content and the software view of each table are given in *Kuantan-MRE
ports and registers*, section Table operations. They are stored as follows.

===================  =========  ====================  ============  ====================
Table                Level      Storage               Words x bits  Bank and address
===================  =========  ====================  ============  ====================
LAG list             head       4 x fakeram7_256x34   1,024 x 34    bank group[9:8],
                                                                    address group[7:0]
port bitmap          each lane  4 x fakeram_256x64    1,024 x 64    bank group[9:8],
                                                                    address group[7:0]
LAG members          each lane  2 x fakeram7_128x64   128 x 128     LAG id, members 0
                                                                    to 7 in the first
                                                                    SRAM and 8 to 15 in
                                                                    the second
member count         each lane  flip-flops            128 x 5       LAG id
copy credit counter  each lane  flip-flops            1 x 6         none
===================  =========  ====================  ============  ====================

Each lane keeps its own copy of the member table and the member counts, so
the four lanes read them in the same cycle. None of these has a reset. The
member counts and the copy credit counters are plain registers that keep
their value through a core reset, like the SRAMs.

Group head
----------

The head's pipeline has three registers. Edge A is the edge on which the
ingress link transfers the descriptor at the pins.

=======  ===========  ========================================================
Edge     Stage        Work
=======  ===========  ========================================================
A        FIFO         The descriptor is written into its link's FIFO.
                      ``ingN_ready`` for the next edge is computed from the
                      FIFO count after this edge.
A + 1    grant        The arbiter picks one item, a pending table operation
                      first, otherwise the next link after the last granted
                      one that holds an entry. The grant register loads the
                      item, the credits are taken, and the LAG list SRAM of
                      bank group[9:8] takes the address.
A + 2    broadcast    The SRAM data (218 ps typical) joins the item in the
                      broadcast register, which drives the ``dsc_`` bus to
                      the four lanes.
=======  ===========  ========================================================

A LAG list operation uses the SRAM in its grant slot and is not sent to
the lanes. The GROUP_INVALID event leaves the head from the broadcast
stage.

Lane
----

A lane expands each descriptor into max(1, k) resolver cycles, where k is
the number of LAG slots left after slots of the ingress LAG are skipped
(k is 0 for an invalid group). The resolver takes one slot per cycle,
because each member SRAM has one port. Items wait in an input queue of 8
entries, which the broadcast item bypasses when the queue is empty. Table
operations pass through the same queue, in order with the descriptors.

E0 is the edge on which the lane input register loads. For a descriptor
granted at once, E0 is A + 3.

======  ====  ================================================================
Stage   Edge  Work
======  ====  ================================================================
input   E0    Broadcast item and port-up vector registered at the lane's pins.
R1      E1    Item from the input register when the queue is empty, otherwise
              from the queue head. The next slot to resolve is chosen. The
              member SRAM address is the slot's LAG id, and the bitmap SRAM
              address is the group on the descriptor's first cycle. The
              member count is read. A table operation reads or writes its
              table here.
R2      E2    The 128 bits of member data go straight from the SRAMs into 16
              selects of 256:1 on the lane's port-up register and into the
              count mask (member j is counted when j < count). Live mask and
              members are registered. The bitmap is registered with the
              ingress port cleared unless HAIRPIN is set, and as zero for an
              invalid group.
R3      E3    Live count, hash[15:0] x live count, and index = bits 19:16 of
              the product. NO_MEMBER is signalled when no member is live.
R4      E4    The index-th live member and its owning lane, port[7:6]. A pick
              that this lane owns is kept in its slot. On the descriptor's
              last resolver cycle the entry is written, or dropped with its
              work-queue credit returned when it holds no copy for the lane.
R5      E5    The walker works on the work-queue head, or on the R4 entry
              when the queue is empty, and loads the copy register at the
              lane's north-edge pins.
======  ====  ================================================================

Slot j of a descriptor is in R1 on the cycle ending at E1 + j, so the
entry is written on E4 + max(1, k) - 1 and the first copy register loads
on E5 + max(1, k) - 1. That is E5 for k of 0 or 1 and E8 for k = 4, which
meets the 8-cycle bound from the lane input. At the block, the copy
register loads on A + 11 for k = 4 and is seen at the copy pins one edge
later, within the bound of 13. The pin-level figures are given in
*Kuantan-MRE ports and registers*, section Latency.

The port-up vector is sampled by the top's input register on edge A + 2,
passes the tap register under each lane on A + 3 and the lane's own input
register on A + 4, and is used in R2 of slot 0 in the cycle that ends on
E2 = A + 5. Slot j uses the value sampled j edges later.

R2 is the path that sets the lane's timing. After the SRAM's derated
clock-to-output of 240 ps and the setup uncertainty, about 705 ps remain
at 975 ps (670 ps at 940 ps) for the 256:1 select, the count mask and the
register setup (estimate).

Source LAG pruning
~~~~~~~~~~~~~~~~~~

The 940 ps revision with pruning adds the rule of *Kuantan-MRE ports and
registers*, section Source LAG pruning, to the lane. Nothing else in the
block changes except the ID constant at the top.

=====  ==================================================================
Stage  Addition
=====  ==================================================================
R2     Each of the 16 member ids from the SRAMs is compared with the
       descriptor's ingress port, which the resolver holds in R2. The 16
       results are masked by the count mask that R2 already forms for the
       live mask (member j is counted when j < count), ORed, and
       registered with the slot as its prune bit.
R3     The prune bit gates NO_MEMBER, so a pruned slot with no live member
       is not counted.
R4     The prune bit, registered again with the slot's members, gates the
       slot's pick. A descriptor whose only copy for the lane was that
       pick is then dropped with its work-queue credit returned, as any
       descriptor with no copy for the lane.
=====  ==================================================================

The compare sits in R2 because the count is read from its flip-flops in
R2 alone, by a 128:1 select that nothing registers. In R3 the count
select already shows the next slot's LAG, so a compare there would mask
slot j with slot j + 1's count (for k = 2, slot 0 of LAG A with a count
of 2 and the ingress port at j = 1, then slot 1 of LAG B with a count of
1, slot 0 would not be pruned). The lane gains two flip-flops, both on its
scan chains, and the compare, about 16 comparators of 8 bits and an OR
tree, under 2% of its cells.

The compare shares R2 with the live mask, whose path sets the lane's
timing. At 940 ps, after the SRAM's derated clock-to-output of 240 ps,
the setup uncertainty of 28.2 ps and a flop setup of about 18 ps, about
650 ps remain. The live mask spends them on the 256:1 select of eight
mux levels. The compare needs an XNOR, an AND of 8, the count mask, an OR
of 16 and the slot's enable, about six gate levels, and its other inputs
start earlier: the ingress port register at its clock-to-output and the
count mask at the count select, as for the live mask (estimate). In run
014 the worst path into the prune register starts at the count address
register and has +21.5 ps at SS, and the live mask's worst +10.7 ps,
timed by the layout tool on sign-off's parasitics.

Walker and order
~~~~~~~~~~~~~~~~

The walker is a one-cycle loop. It finds the lowest set bit of the entry's
bitmap, then the owned picks in slot order, clears the bit or pick that it
sends, and sends only when the copy credit counter is above zero. It
retires the entry with its last copy and returns the work-queue credit.
Entries leave in the order in which they were written, which is the grant
order.

A descriptor that has no copy for a lane never enters that lane's work
queue, so every walker cycle sends a copy of the lane's own ports. A lane
therefore sends one copy per cycle while it has entries and copy credits,
whatever the other lanes receive.

Credits
-------

The head keeps two credit counts for each lane and grants an item only
when every lane has the credits that the item needs. The counts and the
rules of the grant are given in *Kuantan-MRE ports and registers*, section
mre_head.

===========  ===============  ============================  ==================
Credit       Taken by         Returned                      Loop (estimate)
===========  ===============  ============================  ==================
input queue  descriptors and  when the item leaves the      6 cycles
             lane table       input queue, on its last
             operations       resolver cycle
work queue   descriptors      when the walker retires the   10 cycles for one
                              entry, or from R4 when the    copy and k of 0 or
                              descriptor has no copy for    1, 13 for k = 4
                              the lane
===========  ===============  ============================  ==================

A loop runs from the grant that takes a credit to the first grant that can
use it again, counted from the stage edges above and one register at each
partition input. Each count (8 and 16) is at least its loop, so a stream of
descriptors with k of 0 or 1 is granted every cycle. Descriptors with k of
2 or more slow the grant to one per k cycles once the input-queue credits
are used up, and no queue is ever pushed while full.

The copy credit counter of each lane is defined in *Kuantan-MRE ports and
registers*, section Copy credits.

Throughput
~~~~~~~~~~

The testbench measures both rates at the block's ports, against the
reference model, on every core edge from the values sampled at that edge.

The due edge of a descriptor is the edge on which its first copy can be
seen at a copy port. For it the head is taken to grant one descriptor per
edge, from the first link after the last granted one that holds a
descriptor transferred on an earlier edge, and never on an edge on which
the head may be held. The resolver starts a descriptor 3 edges after its
grant, or once it has finished the one before, whichever is later, and
spends r = max(1, k) cycles on it (1 for an invalid group). The due edge is
the start plus r + 4, so a descriptor granted at once is due on A + 8 + r,
the latency given in *Kuantan-MRE ports and registers*, section Latency.

A descriptor has reached the lanes once some lane has sent a copy of it, or
of a later descriptor of the same ingress link, on an earlier edge. It has
also reached them on its due edge, provided that it was transferred more
than 16 edges after the last edge on which a table operation was
outstanding or a lane other than the measured one was crowded.

Lane N has work queued on an edge when its copy credit counter is above
zero, as the testbench follows it from the loaded value, the credits
returned and the copies sent, and the reference model owes lane N a copy of
a descriptor that has reached the lanes. The copy rate of lane N is the
share of these edges on which ``cpyN_valid`` is high.

A lane is crowded when 6 or more descriptors that have reached the lanes
still owe it a copy. That is its 16 work-queue credits less the 8 edges
from grant to first copy and the 2 edges that a returned credit takes. The
head may be held while a table operation is outstanding, and while a lane
is crowded and another lane is owed a copy.

Every lane has room on an edge when no lane is crowded, no table operation
is outstanding and no descriptor with two or more resolved LAG slots was
transferred in the last 32 edges. The intake rate is taken over the edges
with room in every lane on which ``ingN_valid`` is high on at least one
link. It is the share of them on which a descriptor is transferred, with
``ingN_valid`` and ``ingN_ready`` both high on some link.

Both rates must be at least 99% in the sustained workload. In the
single-lane part of the dr2 run each lane in turn receives descriptors
whose copies are all its own, and its copy port must never be idle while
it has work queued.

Table operations
~~~~~~~~~~~~~~~~

The AXI port passes a table operation from the axi_clk domain to the top's
core-domain table path, which pulses ``op_valid`` to the head. The head
holds it and grants it ahead of any descriptor. A LAG list operation is
applied in the head's SRAM in the grant slot. Any other operation is sent
on the broadcast bus and applied by each lane in R1, in order with the
descriptors around it. Read data returns on ``tbl_rdata`` from the head or
from the lane that TBL_ADDR.LANE names.

Floorplan
---------

Sizes
~~~~~

Each partition outline is sized from its cell area, SRAM area and tap
cells over the core at the target utilization. Cells are counted at
0.12 um2 on average, which includes the scan flops at 0.36 um2 each
(SDFHx1_ASAP7_75t_R is 1.35 x 0.27 um). SRAM sizes are taken from the
kit's LEF files: fakeram_256x64 is 16.72 x 42.0 um, fakeram7_128x64
16.72 x 21.6 um and fakeram7_256x34 8.93 x 42.0 um. Tap cells
(TAPCELL_ASAP7_75t_R, 0.108 x 0.27 um) stand every 25 um in a checkerboard,
with end cells at each row segment.

=======================================  ==================  ====================
Area in um2 (estimate)                   mre_head            mre_lane
=======================================  ==================  ====================
cells at 0.12 um2                        2,400               2,520
SRAMs                                    1,500               3,531
tap and end cells                        55                  59
total                                    3,956               6,110
core area at the target utilization      7,325 (54%)         12,729 (48%)
outline                                  86 x 86 = 7,396     81 x 162 = 13,122
utilization at the outline               53.5%               46.6%
=======================================  ==================  ====================

The lane holds many flops for its size, about 4,800 of 21,000 cells (see
`Test`_). At 0.36 um2 they take 1,730 um2, which leaves only 0.049 um2 on
average for the other cells, close to an inverter (INVx1 is 0.044 um2). If
the other cells average 0.12 um2 as well, the lane needs about 87 x 174 um,
the head about 91 x 91 um and the top about 434 x 289 um. The first
synthesis gives the real cell area, and the outlines are recomputed from it
with the same formula, counting every flop at the size of its scan flop.
The figures above are core areas. Each partition's die adds a pin margin
of 1.08 um (20 sites) at the west and east and 2.16 um (8 rows) at the
south and north, and the top's coordinates below are laid out again from
the partitions' die sizes.

The top's height is the stack of its rows and partitions: a 4 um strip of
copy-port buffers, a lane (162 um), the 12 um band, the head (86 um) and an
8 um strip of ingress-port buffers, 272 um in all. Its width is 1.5 times
that, 408 um, of which the four lanes and their three channels take 360 um.

Top
~~~

Coordinates are in um from the top's southwest corner. Every partition is
placed in R0.

==================  ====================  ==========  ==========================
Region              x                     y           Holds
==================  ====================  ==========  ==========================
southwest area      0 to 161              0 to 94     clock, reset and AXI pins
                                                      on the west edge, AXI
                                                      slave and register
                                                      staging, reset
                                                      synchronizers, counters,
                                                      table-operation path
south strip         161 to 247            0 to 8      ingress port buffers
u_head              161 to 247            8 to 94
southeast area      247 to 408            0 to 94     port-up input register at
                                                      the east edge
band                0 to 408              94 to 106   broadcast and port-up
                                                      buses, clock trunk, the
                                                      port-up tap register of
                                                      each lane below it
u_lane0 to u_lane3  24 to 105,            106 to 268  lane 0 at the west
                    117 to 198,
                    210 to 291,
                    303 to 384
channels            105 to 117,           106 to 268  12 um, plain
                    198 to 210,
                    291 to 303
north strip         0 to 408              268 to 272  copy port buffers above
                                                      each lane's copy pins
==================  ====================  ==========  ==========================

Each tap register holds 256 flops, which need at least five rows of 81 um,
so the tap group is about 2 um tall under each lane.

The band is the narrowest point of the top's routing. Above the head it
carries the following buses east and west.

=========================================================  =================
Bus above the head                                         Wires
=========================================================  =================
port-up vector to the tap registers on the far side        256
broadcast bus, branching west and east                     127
credit returns of the lanes on one side                    6
total, against 250 M4 and 187 M6 tracks in 12 um           389 of 437 (89%)
=========================================================  =================

Table read data (65 wires per lane) and the scan chains (28 per lane) of
lanes 2 and 3 reach the southwest area through the south strip, below the
head, whose 8 um hold 291 M4 and M6 tracks for their 186 wires. The
occupancy of the band is an estimate. The global route of the first
floorplan replaces it, and if the band overflows it is widened to 16 um
(583 tracks, 67%). The band is not a plain channel, because it holds the
tap registers, so the 12 um limit on plain channels does not apply to it.
The top then grows to 414 x 276 um.

mre_head
~~~~~~~~

The four SRAMs stand upright in the north half as two pairs, banks 0 and 1
against the west edge and banks 2 and 3 against the east edge. In each
pair the west SRAM is mirrored (MY), so that the pin edges of both face a
channel of about 6 um between them, which runs south to the arbiter. A pair
is 23.9 um wide and 42 um tall. The broadcast register and the credit
counters sit in the 38 um between the pairs, under the north edge. The
FIFOs and the arbiter fill the south half over the ingress pins.

mre_lane
~~~~~~~~

Data flows from south to north. The six SRAMs stand in two columns against
the west and east edges, each holding from the south two 256x64 bitmap
SRAMs (42 um each) and one 128x64 member SRAM (21.6 um). They are stacked
on a step of 2.16 um (8 rows), which keeps their M4 pins on track, so each
column reaches 108 um, the lower two-thirds of the lane.
The west column holds bitmap banks 0 and 1 and members 0 to 7, and is
mirrored (MY) so that its pins face the middle. The east column holds banks
2 and 3 and members 8 to 15. The input register and input queue lie
between the columns at the south, the port-up selects and resolver between
the member SRAMs, and the work queue and walker across the north third.

Pins
~~~~

========  ==========================  ==============================  ======
Level     Edge                        Pins                            Layers
========  ==========================  ==============================  ======
mre_top   west, at the southwest      ``core_clk``, ``axi_clk``,      M4, M6
          corner                      resets, ``s_axi_*``,
                                      ``scan_en``, ``test_mode``,
                                      ``scan_in``, ``scan_out``
mre_top   south, under the head       ``ingN_*``                      M3, M5
mre_top   north, above lane N         ``cpyN_*``                      M3, M5
mre_top   east                        ``port_up``                     M4, M6
mre_head  south                       ``ingN_*``                      M3, M5
mre_head  north, between the pairs    ``core_clk`` (middle),          M3, M5
                                      ``dsc_*``
mre_head  west, south half            ``rst_n``, ``enable``,          M4, M6
                                      ``op_*``, ``tbl_*``,
                                      ``evt_group_invalid``, scan
mre_lane  south, middle                ``core_clk``                    M5
mre_lane  south, west half            ``rst_n``, ``lane_id``, scan,   M3, M5
                                      ``tbl_*``, ``evt_no_member``,
                                      ``dsc_*``
mre_lane  south, east half            ``port_up``                     M3, M5
mre_lane  north, middle half          ``cpy_*``                       M3, M5
========  ==========================  ==============================  ======

Clocks
------

==========  ====================  ===================  =======
Clock       func, base revision   func, ECO revision   shift
==========  ====================  ===================  =======
core_clk    975 ps                940 ps               10 ns
axi_clk     1,950 ps              1,880 ps             10 ns
==========  ====================  ===================  =======

axi_clk runs at half the core rate on its own pin, with its rising edges
aligned to every second rising edge of core_clk. Both clocks enter at the
southwest corner. They are timed together as synchronous clocks, with no
exception between them. Only the top has axi_clk logic, which is the AXI
slave and its register staging. Everything else, the partitions included,
is on core_clk.

Every signal that crosses between the two clocks leaves a register of one
domain and enters a register of the other. Because the AXI side samples
only every second core edge, a request or a completion crosses as a level
that holds until the other side has answered it, or as the toggle of a
register, and never as a one-cycle pulse.

Clock tree
~~~~~~~~~~

The core clock runs on a buffered trunk on M5 to M7 from the clock pin to a
branch point in the band above the head, and from there west and east along
the band to the clock pin at the middle of each lane's south edge. The
head's clock pin is at the middle of its north edge, on the band. Lanes 0
and 3 are matched by the symmetry of the trunk, and the head and lanes 1
and 2 are delayed to match them. The top's own registers are balanced to
the mean register arrival inside the partitions, because the port budgets
assume the same mean arrival at both ends of a path. The axi_clk tree is
balanced to the core tree at the crossing registers.

=========================================  ==========  ========================
Budget at SS                               Target      Derivation (estimate)
=========================================  ==========  ========================
top trunk to the farthest partition pin    250 ps      about 430 um to lane 3
                                                       at 0.55 ps/um, 240 ps
tree inside a partition                    250 ps      lane: about 4,800 flops
                                                       behind clock gates, at
                                                       most 200 um from the pin
insertion through the hierarchy            595 ps      500 ps of budgets, and
                                           at most     95 ps for the 5% derate
                                                       (25 ps) and model error
skew inside a partition                    50 ps
skew through the hierarchy                 100 ps      50 ps inside a partition
                                           at most     and 50 ps between
                                                       partition clock pins
=========================================  ==========  ========================

The wire figure is derived from the SS Liberty and the kit's RC table. A
BUFx6f_ASAP7_75t_R driving 100 um of M5 (about 18 fF with the next buffer)
takes about 42 ps, and the wire's own resistance (19.3 ohm/um) adds about
12 ps, which gives 0.55 ps/um. The clock-tree run of each level replaces
these estimates with the measured insertion and skew.

Clock gates
~~~~~~~~~~~

Registers that load on an enable, such as FIFO and queue entries,
descriptor fields in the pipelines and table staging, are clocked through
mre_clock_gate. Registers that load on every edge, such as the port-up
registers, are not gated. The gate's test enable is tied to ``scan_en``,
so every gated register shifts in scan.

Resets
------

Each reset is synchronized in its own domain and then used as a
synchronous reset, because the kit's scan flops have no reset pin.

====================  =====================  ===================================
Stage                 Cells                  Role
====================  =====================  ===================================
mre_reset_sync        two non-scan flops     clears at once when the reset pin
                      with asynchronous      falls, releases on the second edge
                      clear                  after it rises
two plain registers   registers in the same  carry the synchronizer output, so
                      domain                 that the assertion is a timed path
reset registers       one register for each  drive ``rst_n`` of u_head and
                      partition and one for  u_lane0 to u_lane3 and the reset of
                      the top's own logic    the top's own logic, all from the
                                             second plain register
====================  =====================  ===================================

A partition registers ``rst_n`` once more at its pins, as it does every
input, and clears its logic from that register. The top's own logic must
be reset from a register at the same depth, so that every register of a
domain sees the start and the end of a reset on the same edge. The
registers that clear the core logic go low on the fourth core_clk edge
after ``core_rst_n`` falls and high on the sixth edge after it rises. The
ready outputs of a partition take both ``rst_n`` and its own reset
register, so they fall no later than the logic behind them is cleared. The
AXI reset has the synchronizer and the two plain registers in the axi_clk
domain, and one reset register, ``axi_reset_n``, since that domain has no
partition: it goes low on the third axi_clk edge after ``axi_rst_n`` falls
and high on the fifth edge after it rises. In shift mode ``test_mode``
bypasses the synchronizers.

The reset does not clear the SRAM tables, the member counts, the copy
credit counters or their credit-return registers, nor data registers whose
valid bit is cleared. CTRL.ENABLE is a core-domain bit cleared by the core
reset, and ``ingN_ready`` stays low until software sets it. The outcome of
a reset of one domain alone is given in *Kuantan-MRE ports and registers*,
section Resets.

Modes and revisions
-------------------

======  ===========  =============  ==================  =========================
Mode    ``scan_en``  ``test_mode``  Clocks              Timed
======  ===========  =============  ==================  =========================
func    0            0              as in `Clocks`_     setup at SS (0.63 V,
                                                        100 C), hold at SS and FF
shift   1            1              both 10 ns          setup at SS, hold at SS
                                                        and FF
======  ===========  =============  ==================  =========================

Scan capture (``scan_en`` 0, ``test_mode`` 1) uses the functional paths
with the reset synchronizers bypassed. It is not timed as a mode of its own
in this revision.

The base revision closes at 975 ps and is delivered as well. The ECO
revision starts from its routed database after netlist freeze. The RTL,
outlines, pins, macros, power grid and clock-tree structure stay frozen.
Each ECO round may resize cells, swap Vt, add buffers and move cells,
touching at most 4% of each level's cells. Every round is proved equivalent
to the frozen RTL and signed off again with the same limits.

The 940 ps revision with pruning is a functional change made on the ECO
revision's routed databases of the lane and the top. Its RTL, reference
model and testbench are a patch that the build applies to a copy, and the
frozen sources are not edited. The patched level is synthesized, and the
fan-in cones of the registers whose next state changes are copied into
the routed database, stopped at the nets that it already has (the member
SRAM outputs, the count mask, the ingress port register and the R4 hit
logic). New flip-flops take their scan twin and the nearest chain. New
cells are placed by incremental legalization with every other cell
locked, and only changed nets are routed again. The head keeps the ECO
revision's database. The rounds touch at most 4% of each level's cells
together, are proved equivalent to the patched RTL and shown not
equivalent to the frozen RTL, and are signed off with the same limits.
No spare cells exist in the base layers, so this is an all-layer ECO, not
a metal-only one.

The 940 ps base revision is a new layout of every level at 940 ps from the
sources of the revision with pruning, with spare cells and version ties in
its base layers, and is the revision for the next base-layer tape-out (see
`940 ps base revision`_).

Test
----

Every flop is a muxed-D scan flop (SDFH) except the flops of the reset
synchronizers. Chains hold at most 360 flops, 10% under the limit of 400,
and each chain stays within one level and one clock domain. They are
stitched by placement after global placement. Their number per level is
fixed in ``mre_pkg`` and is declared as ports. The order of the chains on
the top's scan pins is given in *Kuantan-MRE ports and registers*, section
Top-level ports.

========  ================  ==============================  ======  ========
Level     Flops (estimate)  Largest groups                  Chains  Capacity
========  ================  ==============================  ======  ========
mre_top   about 1,900       port-up input and tap           6       2,160
                            registers 1,280, counters 320
mre_head  about 1,850       ingress FIFOs 1,408             6       2,160
mre_lane  about 4,800       work queue 1,984, input queue   14      5,040
                            1,008, member counts 640
========  ================  ==============================  ======  ========

The top's chains are split by clock domain, one for the axi_clk registers
and five for the core_clk registers. The chain counts are checked against
the flop counts of the first synthesis.

Budgets
-------

Timing
~~~~~~

===================================================  ===============  ===============
Item                                                 Base (975 ps)    ECO (940 ps)
===================================================  ===============  ===============
setup uncertainty, 3% of the period                  29.25 ps         28.2 ps
hold uncertainty                                     8 ps             8 ps
OCV derate on cells and nets                         5%               5%
OCV derate on SRAMs, which have typical views only   10%              10%
SRAM clock-to-output, typical and derated            218 ps, 240 ps   218 ps, 240 ps
SRAM input setup and hold (typical Liberty)          50 ps            50 ps
===================================================  ===============  ===============

Figures of paths that start or end at an SRAM rest on a typical-only
model and are estimates. The SRAM inputs need 50 ps of hold before the
derate, far more than a flop, so hold buffers are expected on the address
and data of every SRAM.

Top ports
~~~~~~~~~

The outside takes the share below of the period, as input or output delay.
Budgets are counted from the mean clock arrival at the registers, so the
clock insertion delay is not charged to them.

=====================================  =================  ==========  ==========
Interface                              Outside share      Base        ECO
=====================================  =================  ==========  ==========
``ingN_*``                             50%                487.5 ps    470 ps
``cpyN_*``                             40%                390 ps      376 ps
``port_up`` (input)                    45%                438.75 ps   423 ps
``s_axi_*``                            50% of axi_clk     975 ps      940 ps
resets, ``scan_en``, ``test_mode``     50%                487.5 ps    470 ps
=====================================  =================  ==========  ==========

Partition ports
~~~~~~~~~~~~~~~

Every partition input is registered at its first use and every output is
driven by a register, so a path between two partitions is one core cycle
across the top, with repeaters only. It is split as follows, and this is
the budget that the partition constraints use.

======  ======================================================  ========  ========
Share   Covers                                                  Base      ECO
======  ======================================================  ========  ========
30%     driving partition: clock-to-output and wire to its pin  292.5 ps  282 ps
40%     top: channel and repeaters between the pins             390 ps    376 ps
30%     receiving partition: wire from its pin and setup        292.5 ps  282 ps
======  ======================================================  ========  ========

A partition's constraints therefore set 70% of the period as input and
output delay on these ports. The same 30% holds where the other end is a
register of the top (table operations, ``enable``, ``rst_n``, table read
data and events), and the top has the other 70%. Other ports follow the
same principle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Partition keeps
     - Reason
   * - ``ingN_*`` of mre_head
     - 40%
     - 50% outside the top's pins and 10% for the port buffers in the
       south strip
   * - ``cpy_*`` of mre_lane
     - 50%
     - 40% outside the top's pins and 10% for the port buffers in the
       north strip
   * - ``port_up`` of mre_lane
     - 70%
     - the tap register stands in the band just below the lane, so 30%
       covers its clock-to-output and the short wire
   * - ``scan_en``, ``lane_id``
     - 90%
     - static in both modes

Sign-off at the top reads each partition through its timing view, whose
arcs carry the partition's clock tree and logic without the 5% derate.
Flat timing derates them, so on a path into or out of a partition it
reads about 5% of the partition's own clock insertion and logic less than
sign-off at the top. On paths into the head's ingress FIFOs that is about
20 ps (2% of the period), and on the lanes' scan outputs 33 ps, of which
most is the two timers' treatment of the reference register's clock on
output budgets. A partition should keep its share less this difference
wherever flat timing would otherwise fall below it. The head's ingress
inputs are such a class. They keep their 40%, and the head's round at
975 ps gives the path from ``ing0_valid`` the difference by a Vt swap, so
that flat timing reads +23.2 ps on the head's inputs (run 013). A 34%
share rebuilt the head and moved the top's clock tree (run 010). The flat
margin and the difference of every class of partition pins are listed by
``make report-boundary`` and recorded with each closure run.

The split comes from the distances of the widest path, the broadcast bus
from the head to lane 0 or lane 3. All figures are estimates at SS.

.. list-table::
   :header-rows: 1

   * - Part
     - Distance
     - Delay
   * - head: SDFHx1 clock-to-output (about 115 ps) and wire to the north
       edge
     - up to 45 um
     - 170 ps
   * - top: head pin to the farthest lane pin, branching to both lanes on
       that side
     - 190 um Manhattan at the ends of the pin rows, about 250 um as
       routed
     - 170 ps
   * - lane: south pin to the input register, and setup (about 60 ps)
     - up to 45 um
     - 120 ps

The top takes the largest share because it holds the longest wire and the
branches. Each partition keeps 30% for one flop delay and at most 45 um of
wire. The whole path takes about 460 ps against 946 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Partitions have M1 and M2 rails and M5 and M6 straps, with their power pins
on M6. The top adds M7 straps and a mesh on M8 and M9, fed at the bump
positions. A partition's drop adds to the top's drop at its power pins,
so the static IR-drop limit of 3% per rail is split between them.

=========================  ================  ================================
Level                      Static IR drop    SRAM power (assumed)
=========================  ================  ================================
mre_top, its own grid      2.0%              none
mre_head                   1.0%              4 x 3 mW = 12 mW
mre_lane                   1.0%              4 x 4 mW + 2 x 3 mW = 22 mW
block                      3%                100 mW
=========================  ================  ================================

Cell power comes from the activity of the sustained workload.

Vt
~~

SLVT cells are at most 28% of the cells at every level. The base revision
aims at 15%, so that the ECO rounds have room for their Vt swaps.

940 ps base revision
--------------------

The 940 ps base revision is the block for the next base-layer tape-out. It
has the function of the 940 ps revision with pruning, with the ID version
at 2, so software sees no difference. It is implemented afresh at 940 ps
instead of by ECO rounds on databases laid out for 975 ps, and it adds
spare cells and version ties so that a later fix can be made in the metal
layers alone. The 975 ps, 940 ps and 940 ps with pruning revisions stay as
released.

The released 940 ps parts close with thin margins (top setup +0.7 ps and
top hold +0.9 ps at FF), the top's clock-tree stage put about 1,300 hold
buffers in against estimated wires, and global routing overflows at the
head (271 tracks) and at the top (129 tracks). These are fixed at their
cause below.

Sources
~~~~~~~

The revision builds from its own copy of the sources. ``make patch-940b``
copies ``rtl/`` and ``tb/`` to ``build/940b/src``, applies the two pruning
patches and then the revision's own patch ``940b/rtl.patch``. It has its
own synthesis folder (``build/940b/synth``), its own layout folders
(``build/940b/LEVEL``) and a layout configuration per level
(``940b/LEVEL/config.mk`` and ``backend.mk``) that includes the released
one and overrides only what differs. No file that the released revisions
build from changes.

The revision's patch drives each bit of the ID version field (bits 15:8)
from a tie wrapper, ``mre_top_version_tie``, in the AXI block. Each of the
eight instances (``u_axi.u_version8`` to ``u_axi.u_version15``) holds a
TIEHIx1 and a TIELOx1 cell, and its parameter selects the one that drives
the bit. The instances carry the ``dont_touch`` attribute, so synthesis
keeps both cells and the wrapper. The layout sets the 16 cells and their
nets dont_touch in the floorplan hook, before the flow's tie repair, which
replaces every tie cell that is not dont_touch, and places each pair
beside its bit's read-data register (``u_axi.s_axi_rdata[B]``) after
global placement.

Floorplan
~~~~~~~~~

Every level keeps its released outline, given as fixed values: the lane
84.132 x 168.480 um, the head 70.200 x 70.200 um and the top 396.144 x
263.250 um. The top keeps its ports, pins and pin order, so the chip takes
the top's abstract as a drop-in replacement.

===========  ===========================================================
Level        Change against the released floorplan
===========  ===========================================================
mre_head     The SRAMs stand two 2.16 um steps lower (their lower edge at
             21.60 um instead of 25.92 um), which widens the strip over them
             from 2.28 um to 6.60 um. Rows stay 2.0 um clear beside the
             SRAMs and 3.24 um above and below them, where the wires from
             the pin channels fan out. The west pins are spread again below
             the lowered SRAMs.
mre_lane     Both SRAM columns stand one step higher (lowest edge at
             4.32 um), and rows stay 2.16 um clear above and below them, so
             that the south pins under the lowest SRAMs have a strip of
             4.32 um without cells to run east in.
mre_top      The head stands two steps lower (4.32 um), which widens the
             band from 11.88 um to 16.20 um and leaves 2.70 um (10 rows)
             under the head for the ingress port buffers. The port-up input
             register moves to the east column beside the head, below the
             band. Each lane's tap registers, with the inverter behind each
             flop, stand in the 17 rows under the lane's own port-up pins,
             each under its own pin, and the rest of the band is open to the
             repeaters of the wires along it.
===========  ===========================================================

The count below takes the tracks of a strip from the layer pitches (M2
0.036 um, M4 0.048 um, M6 0.064 um, and M3 0.036 um, M5 0.048 um, M7
0.064 um across), less the supply straps (18% of M5 and M6 at the 4.32 um
pitch) and less the router's capacity adjustment of 0.15. That leaves
23.6 tracks per um on M2, 17.7 on M4 and 10.9 on M6, and 23.6, 14.5 and
13.3 on M3, M5 and M7. M2 is not counted where rows of tap registers stand,
as in `Top`_, and the partitions route on M2 to M5.

.. list-table::
   :header-rows: 1

   * - Strip and cut
     - Wires crossing the cut
     - Released
     - 940 ps base
   * - top band over the head, at the west edge of the broadcast pins
     - port-up vector to lanes 0 and 1 (256), broadcast bus west (127),
       credits (6), and in the released top up to 128 wires from lane 1's
       tap registers, which stood over the lane's width, to its port-up
       pins on the east half
     - 517 of 340 (152%)
     - 389 of 737 (53%)
   * - top band under lane 1's west half
     - port-up vector to lane 0 (256), broadcast bus to lanes 0 and 1
       (127), credits (3)
     - 386 of 340 (114%)
     - 386 of 846 (46%)
   * - top channel between two lanes, across
     - no bus
     - local wires
     - local wires
   * - top ingress strip, across
     - ingress links (4 x 90)
     - 360 of 3,608 (10%)
     - 360 of 3,608 (10%)
   * - head strip over the SRAMs, at the central column's edge
     - north pins standing over one SRAM pair (94)
     - 94 of 94 (100%)
     - 94 of 272 (35%)
   * - lane strip under the lowest SRAMs, at the SRAM's east edge
     - south pins standing under the SRAM (110)
     - 110 of 89 (124%)
     - 110 of 178 (62%)

Global routing decides which way each wire goes, and its overflow is the
measure: it must end at zero at every level before detailed routing
starts. The run records give the router's own crossings at these cuts.

In run 016, and in run 017 with the same layouts, the head ends its
global routing with no overflow. The lane's first global route has none,
and its repairs on the global routes leave 2 tracks; a whole new global
route of the repaired lane leaves the same 2, and a trial with a partial
placement blockage over that spot left 1 beside it (run 017). The top's first global route leaves 15 tracks (129 in the
released top), one track over on each edge, in the band west of the head,
and its repairs leave 44 there. Detailed routing clears both with no DRC
error. Both misses stand in the pending list with their attempts.

Spare cells
~~~~~~~~~~~

Spare cells stand in groups of 14: two INVx2, two BUFx2, two NAND2x1, two
NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1 and one SDFHx1, all RVT, with
a TIELOx1 and a TIEHIx1 for their inputs. The inputs of the NAND2 and
AOI22 cells are tied high and all others low, so every spare output rests
at a constant. Gate outputs stay open, and gates and ties are dont_touch.
The flop's D is tied low, its SE is on the scan enable, and its clock is
the ungated port net of the clock of the nearest flop, which is axi_clk in
the top's AXI area and core_clk elsewhere. The flop stays free of
dont_touch while the clock tree is built, so the tree builder takes it as
a sink, and is held again after the tree. Groups in the top's copy strip
over the lanes and in its ingress strip under the head hold no flop,
because those strips hold no registers and the top's core chains are near
their limit.

Every cell is named ``spare_gNN_KIND``, and reports count spare cells apart
from the design's cells. The groups are placed after a first global
placement, held through the second and released to detailed placement,
and the spare flops are in place before the scan chains are stitched, so
the stitch shares them out over the chains of their clock.

A group's place comes from a hexagonal grid sized to the reach, with the
fewest groups over 16 offsets of the grid, then a group at the farthest
point until every point is reached, then every group that the others can
spare removed. The grid aims 1.5 um (partitions) and 2 um (top) inside the
reach, because legalization spreads a group over a few rows. Groups stand
at least 4 um from a partition's SRAMs and 8 um from the ends of the head's
SRAM pin channels.

========  ===============================  ======  =====  =====
Level     Reach from a group               Groups  Cells  Flops
========  ===============================  ======  =====  =====
mre_lane  every row point, 15 um           31      434    31
mre_head  every row point, 15 um           12      168    12
mre_top   every own logic cell, 30 um      30      414    24
========  ===============================  ======  =====  =====

At the top the reach is judged over the logic cells and not over buffers
(``BUF*`` and ``HB*``). The repairs after placement put buffers along long
wires in the strips, the channels and at the die's edges, where no logic
stands and no group was placed, and a metal-only change never edits a
buffer. The spare check reports the buffers' largest distance apart: 52.6
um on the routed top of run 016, against 26.6 um over its 5,573 logic
cells.

Timing at 940 ps
~~~~~~~~~~~~~~~~

Every level is synthesized and laid out at 940 ps (setup uncertainty
28.2 ps, hold 8 ps, 5% OCV) and signed off with the released constraints.

Flat timing from the top's registers into the head's ingress FIFOs missed
by up to 15.3 ps in the released revisions before a round on the routed
head, because the flow closes each partition to zero slack against its own
budgets. The layout therefore adds a flow-only margin to the partitions'
functional port budgets, appended to the released constraints for
synthesis and layout alone (``940b/constraints/LEVEL.margin.sdc``):

========  =========================  ======  ==================================
Level     Ports                      Margin  Derived from
========  =========================  ======  ==================================
mre_head  ingress inputs             45 ps   ``ing0_valid`` into the FIFO count
                                             at +30.1 ps in the head's timing
                                             and -15.3 ps flat (run 010)
mre_head  every other port           25 ps   largest other class gap of the
                                             boundary table, 24.8 ps (run 013)
mre_lane  every functional port      20 ps   largest lane class gap, 17.0 ps
                                             (run 013)
========  =========================  ======  ==================================

SLVT joins RVT and LVT in the layout's Vt list, with an aim of 15% and the
cap of 28% (`Vt`_). Synthesis keeps RVT and LVT, as in the released
revisions.

The top's tree is balanced to the partitions on the global routes. After
global routing the flow compares the mean core_clk arrival at SS of the
top's own registers with that of each partition's registers (its clock
pin's arrival plus the insertion of its slow view), and puts delay buffers
at the clock pin of a partition whose registers come more than 12 ps, half
a buffer, before the top's.

A post-route timing stage on the routed database (Vt swaps, sizing and
buffers), proved equivalent to the revision's RTL and touching at most 4%
of a level's cells, runs only at a level that sign-off still needs it at.
The partitions need none. At the top, flat timing through the hierarchy
missed setup by 4.3 ps from ``scan_in[58]`` into lane 3's first chain flop
(run 016), while the top's own sign-off passed that path: it times the
lane's scan pin to that flop on the lane's view, which is kinder than the
flat design by about 13 ps there. The top's path runs from the west edge
through its port buffer, four repair buffers, a slew buffer in RVT and the
scan pin buffer, with 138 ps of hold slack at FF.

The top's stage (``940b/eco.mk``) is the released revisions' timing round,
run once on the top's routed database with the layout's own extraction and
the partitions' views. Its focus is the paths from lane 3's two scan
inputs with the least flat slack, ``scan_in[58]`` and ``scan_in[72]``,
which must gain 20 ps on the views. It swaps their cells to the next
faster flavour only where every pin keeps 10 ps of hold at both corners,
and routes again only the nets whose pins changed. On run 016's database
(run 017) it swapped 5 cells (one RVT to SLVT, four LVT to SLVT) of 13,386,
moved none and routed no net again; the top's own setup slack went from
+8.9 to +20.5 ps and flat setup from -4.3 to +1.4 ps, whose worst path is
now the top's own from lane 3 to ``scan_out[58]``. Every step after it
(equivalence, the own checks, sign-off, the trial and the hand-off) reads
the stage's database.

Hold repair
~~~~~~~~~~~

The partitions repair hold as the released ones do: at the clock tree on
placement estimates, on the global routes and on the extracted routes
after detailed routing, each to a margin of 15 ps. The top repairs setup
alone at the clock tree. Hold waits for the global routes, on which the
top's registers take the clock later than the tree's placement estimates
give, and is then repaired to 15 ps, and again on the extracted routes.
Hold buffers are counted per level against the released top's 1,307.

The hold buffers that each stage put in, in run 016:

========  ===========  ============  ==============  ==================
Level     Clock tree   Global route  Detailed route  In the final DEF
========  ===========  ============  ==============  ==================
mre_lane  3,110        586           24              3,720 (3,352)
mre_head  1,071        319           4               1,394 (1,347)
mre_top   2 (placed)   1,508         115             1,510 (2,106)
========  ===========  ============  ==============  ==================

The last column gives the cells named by the hold repair in each final
DEF, with the released 975 ps layout's in parentheses. The top's clock
tree stage puts in none where the released one put in 1,307 (its 2 come
from the repair after placement), and its routed DEF holds 596 fewer hold
buffers. In the routed top 404 of them stand in the band west of the
head, on the crossings from the AXI registers into the table path's
operation registers, where the top's global routing still overflows, as
the floorplan above gives.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - Risk
     - Estimate
     - Decided by
   * - lane R2, SRAM data into sixty-four 256:1 port-up selects across the
       lanes, inside the 8-cycle bound
     - about 705 ps left after the SRAM at 975 ps
     - timing of mre_lane after synthesis and placement
   * - walker loop of find-first-set, clear and credit check in one cycle
     - not estimated
     - timing of mre_lane after synthesis
   * - clock trunk to the far lanes
     - about 240 ps of 250 ps
     - clock-tree run of mre_top
   * - band routing above the head
     - 89% of the M4 and M6 tracks
     - global route of the mre_top floorplan
   * - lane area with its share of flops
     - up to 87 x 174 um instead of 81 x 162 um
     - first synthesis of mre_lane
