Kuantan-MRE ports and registers
===============================

This page gives what is seen at the ports of mre_top and its partitions,
and the registers behind the AXI4-Lite port. It is complete enough to
verify the block from, with the cycle timing that a reference model
needs. Every clock edge named here is a rising edge of core_clk.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``MEMBERS``
     - 16 (8 to 16)
     - member slots of each LAG in the member table
   * - ``TOP_CHAINS``
     - see mre_pkg
     - scan chains of the top's own registers
   * - ``HEAD_CHAINS``
     - see mre_pkg
     - scan chains of mre_head
   * - ``LANE_CHAINS``
     - see mre_pkg
     - scan chains of each mre_lane

All of them are fixed in the package ``mre_pkg`` and are never
overridden per instance.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 975 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1,950 ps, rising edges aligned with core_clk
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``ingN_valid``
     - in
     - 1
     - core_clk
     - ingress link N (N = 0 to 3) offers a descriptor
   * - ``ingN_ready``
     - out
     - 1
     - core_clk
     - ingress link N can accept; driven by a register
   * - ``ingN_desc``
     - in
     - 88
     - core_clk
     - descriptor, see `Descriptor`_
   * - ``cpyN_valid``
     - out
     - 1
     - core_clk
     - copy link N (lane N) carries a copy in this cycle
   * - ``cpyN_data``
     - out
     - 40
     - core_clk
     - copy, see `Copy`_
   * - ``cpyN_credit``
     - in
     - 1
     - core_clk
     - the egress pipe of lane N returns one copy credit
   * - ``port_up``
     - in
     - 256
     - core_clk
     - port-up vector, bit p for port p
   * - ``s_axi_awaddr``
     - in
     - 16
     - axi_clk
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - axi_clk
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - byte strobes of read-write registers
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - axi_clk
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - 0 OKAY, 2 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - axi_clk
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 16
     - axi_clk
     - read address (byte address, bits 1:0 ignored)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - axi_clk
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - 0 OKAY, 2 SLVERR
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - axi_clk
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode; bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - TOP_CHAINS + HEAD_CHAINS + 4 x LANE_CHAINS
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - as scan_in
     - shift
     - scan chain outputs

Chain bits are assigned in this order, from bit 0 up: the top's own
chains, then mre_head's, then those of lanes 0 to 3.

Transfers
---------

An ingress link transfers a descriptor on every edge at which both
``ingN_valid`` and ``ingN_ready`` are high. The source can drop or
change ``ingN_valid`` and ``ingN_desc`` at any time before the transfer.
``ingN_ready`` is low while the core is in reset and while the ENABLE bit
of CTRL is 0.

A copy link has no ready. ``cpyN_valid`` is high for one cycle per copy.
Lane N sends a copy only while its copy credit counter is above zero, and
each copy takes one credit. The egress pipe returns one credit for each
cycle in which ``cpyN_credit`` is high.

The AXI4-Lite port follows the AXI4-Lite protocol with one outstanding
write and one outstanding read. A write is taken when both its address
and its data have arrived, and ``s_axi_awready`` and ``s_axi_wready``
rise together for that cycle.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 87:58
     - packet handle
   * - 57:48
     - group (0 to 1,023)
   * - 47:40
     - ingress port (0 to 255)
   * - 39
     - ingress LAG valid
   * - 38:32
     - ingress LAG id (0 to 127)
   * - 31:0
     - flow hash; bits 15:0 pick LAG members

Copy
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:10
     - packet handle of the descriptor
   * - 9:2
     - egress port; bits 7:6 always equal the lane number
   * - 1:0
     - ingress link (0 to 3) that the descriptor came in on

Replication
-----------

For each descriptor the engine sends the following copies.

1. Bitmap copies. Port p of the group's 256-bit bitmap gets one copy when
   its bit is set, except the ingress port, whose bit is cleared unless
   the group's HAIRPIN bit is set.
2. LAG copies. Each valid slot of the group's LAG list is resolved, in
   slot order, unless ingress LAG valid is set and the slot's LAG id
   equals the ingress LAG id (the slot is skipped). A listed LAG that
   appears twice is resolved twice.

A LAG slot is resolved as follows. Let ``count`` be the LAG's member
count and ``member[j]`` its member j (j = 0 to MEMBERS - 1). Member j is
live when ``j < count`` and ``port_up[member[j]]`` is 1. Let ``live`` be
the number of live members. When ``live`` is 0 the slot gives no copy
and the NO_MEMBER counter counts it. Otherwise
``index = (hash[15:0] * live) >> 16``, and the copy goes to the member
that is the index-th live member, counting from 0 in ascending j.

If the group's VALID bit is 0, the descriptor gives no copy at all, its
LAG slots are not resolved (so NO_MEMBER does not count them), and the
GROUP_INVALID counter counts it. It takes one resolver cycle.

A port receives as many copies as the rules above give it: a port that is
in the bitmap and is also picked from a LAG gets two copies. Software
keeps LAG members out of the bitmaps of groups that list the LAG.

Source LAG pruning
~~~~~~~~~~~~~~~~~~

The block has four revisions: the 975 ps revision, the 940 ps revision,
the 940 ps revision with pruning, and the 940 ps base revision. The first
two follow the rules above alone. The third adds one rule, and the fourth
is a new base-layer implementation of the third with the same function.
Software tells the rule sets apart by the version field of the ID register
(bits 15:8):

.. list-table::
   :header-rows: 1

   * - Revision
     - ID version
     - LAG slot rule
   * - 975 ps
     - 1
     - skipped only when ingress LAG valid is set and the slot's LAG id
       equals the ingress LAG id
   * - 940 ps
     - 1
     - as the 975 ps revision
   * - 940 ps with pruning
     - 2
     - as the 975 ps revision, and a resolved slot is also pruned as
       below
   * - 940 ps base
     - 2
     - as the 940 ps revision with pruning

In the 940 ps revision with pruning, a resolved LAG slot is pruned when
``member[j]`` equals the descriptor's ingress port (bits 47:40) for some
j with ``j < count``, whether that member is live or not. Members at
``j >= count`` are not compared. A pruned slot gives no copy in any
lane, and the NO_MEMBER counter does not count it, even when no member
is live. HAIRPIN does not exempt it: HAIRPIN concerns the ingress port's
bitmap copy alone, which is sent as before. The ingress-LAG skip is
unchanged and comes first: a skipped slot is not resolved, so it is
neither pruned nor counted.

A pruned slot is still a resolved slot. It counts in k, takes its
resolver cycle, and uses the ``port_up`` value of its position, so that
latency, credits and the grant rate are as in the other revisions. A
descriptor whose only copy for a lane was the pruned slot's pick gives
that lane no copy, and the lane returns its work-queue credit as for any
descriptor with no copy for it.

Each slot compares against the member table as the lane reads it for
that slot (a table write granted before the descriptor is seen by all of
its slots, one granted after it by none, see `Where requests meet`_).

The rule exists because the ingress pipe's own LAG table and the
engine's member table are written at different times. While a port is
moved into a LAG, its descriptors can arrive with ingress LAG valid at 0,
and the 975 ps and 940 ps revisions then send a copy back to the LAG that the
packet came in on when the hash picks another member.

Order
~~~~~

Each lane sends the copies of its own ports (port[7:6] equal to the lane
number). Within one descriptor a lane sends its bitmap copies in
ascending port order, then its LAG copies in slot order. A lane sends the
copies of descriptors in the order in which the head granted them.

The head grants one descriptor per cycle among the ingress links whose
FIFO holds one. The search starts at the link after the last link granted
and goes up modulo 4, and after a core reset the first search starts at
link 0. A pending table operation is granted before any descriptor, and
no descriptor is granted while one is pending.

Throughput
~~~~~~~~~~

A lane sends one copy per cycle while it has copies waiting and copy
credits. The head grants one descriptor per cycle while every lane has
room. A descriptor with k resolved LAG slots (after the ingress LAG is
skipped) takes max(1, k) resolver cycles in every lane.

Timing of the LAG choice
~~~~~~~~~~~~~~~~~~~~~~~~

The port-up vector is registered three times before the lane uses it:
at the top's input register, at the top's tap register for each lane,
and at the lane's own input register. All four lanes see the same value
in the same cycle.

Let a descriptor be transferred at an ingress port on edge A, and be
granted at once (no other descriptor or table operation ahead of it in
the head or in the lanes). Its j-th resolved LAG slot (j = 0 for the
first) uses the ``port_up`` value that the top samples at its pins on
edge A + 2 + j. When the descriptor waits in the head or in a lane's
input queue, the value is taken correspondingly later, and the four lanes
still make the same choice.

Latency
~~~~~~~

Counted from the edge on which the ingress port transfers a descriptor
(edge A) to the edge on which the first copy is transferred at the copy
port, that is the first edge that samples ``cpyN_valid`` high for it, one
edge after the lane's copy register loads. Both ends are counted as
sampling edges, without contention:

.. list-table::
   :header-rows: 1

   * - Case
     - Edges after A
   * - k = 0 or 1
     - 9
   * - k = 2, 3, 4
     - 9 + (k - 1), so 12 for k = 4

The specification's bound is 13.

Copy credits
------------

Each lane has a 6-bit copy credit counter. It is set only by a table
write to the COPY_CREDIT table, and a core reset does not change it.
In every cycle the counter becomes

``(load ? load_value : counter) + returned - sent``

where ``returned`` is 1 on edge X + 1 when ``cpyN_credit`` is high on
edge X, and ``sent`` is 1 on the edge that loads the lane's copy
register, the edge before the one that samples ``cpyN_valid`` high. A
credit returned in the cycle that a copy is sent leaves the counter
unchanged. Software loads each counter once after power-up with the
free space of its egress buffer (at most 63), while the egress pipe is
idle. The counter counts returned credits while the core is in reset.

Table operations
----------------

Tables are written and read through the AXI registers TBL_ADDR,
TBL_WDATA0, TBL_WDATA1, TBL_WRITE and TBL_READ. Each operation goes from
the top to the head, which issues it in its turn on the broadcast bus
to the lanes, or executes it in its own SRAM for the LAG list. An
operation is applied before every descriptor that the head grants after
it, and after every descriptor granted before it.

.. list-table::
   :header-rows: 1

   * - Table
     - Id
     - Index
     - Data
     - Where
   * - LAG_LIST
     - 0
     - group, 0 to 1,023
     - 34 bits, see `LAG list entry`_
     - head
   * - BITMAP
     - 1
     - group, 0 to 1,023
     - bits 63:0: ports L x 64 + 63 to L x 64 of lane L
     - lane named by TBL_ADDR.LANE
   * - MEMBERS_LO
     - 2
     - LAG id, 0 to 127
     - bits 8j+7:8j: member j, for j = 0 to 7
     - every lane
   * - MEMBERS_HI
     - 3
     - LAG id, 0 to 127
     - bits 8j+7:8j: member 8 + j, for j = 0 to 7
     - every lane
   * - MEMBER_COUNT
     - 4
     - LAG id, 0 to 127
     - bits 4:0: members in use, 0 to 16
     - every lane
   * - COPY_CREDIT
     - 5
     - ignored
     - bits 5:0: credit count
     - lane named by TBL_ADDR.LANE

A write to a table that is kept in every lane writes all four copies. A
read of such a table returns the copy of the lane named by
TBL_ADDR.LANE. Ids 6 and 7 are reserved: a write does nothing and a read
returns 0. The top's table path answers an operation on a reserved id
itself, without sending it to the head or the lanes, within 8 axi_clk
edges of taking it. Unused data bits of a write are ignored and read
back as 0, except in MEMBERS_HI, whose 64 bits are all kept. A count
above MEMBERS is kept as written and acts as MEMBERS. A read of COPY_CREDIT returns
the counter's value when the read reaches the lane.

LAG list entry
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - slot 0: bit 7 valid, bits 6:0 LAG id
   * - 15:8
     - slot 1
   * - 23:16
     - slot 2
   * - 31:24
     - slot 3
   * - 32
     - VALID: the group is in use
   * - 33
     - HAIRPIN: the ingress port keeps its bitmap copy

The SRAM tables, the member counts and the copy credit counters have no
reset. After power-up software writes every entry that traffic can reach,
all 128 member counts and every copy credit counter, and then sets
CTRL.ENABLE.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide. A read of
an address not listed returns 0 and a write to it does nothing, both with
an OKAY response. Bits outside the listed fields read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000
     - ID
     - RO
     - axi
     - 31:16 0x4D52, 15:8 version (1, or 2 in the 940 ps revision with
       pruning and the 940 ps base revision, see `Source LAG pruning`_), 7:0
       MEMBERS
   * - 0x0004
     - CTRL
     - RW
     - core
     - bit 0 ENABLE: ingress ports may accept; 0 after a core reset.
       Clearing ENABLE stops the ingress links alone, and descriptors
       already taken are replicated. No descriptor is transferred after
       the write response of a CTRL write that clears ENABLE.
   * - 0x0008
     - STATUS
     - RO
     - axi
     - bit 0 a table operation is outstanding: from the edge on which
       the AXI port takes TBL_WRITE or TBL_READ until its response, and
       while the core finishes one whose response an AXI reset dropped
   * - 0x0010
     - TBL_ADDR
     - RW
     - axi
     - 9:0 INDEX, 18:16 TABLE, 25:24 LANE
   * - 0x0014
     - TBL_WDATA0
     - RW
     - axi
     - write data 31:0
   * - 0x0018
     - TBL_WDATA1
     - RW
     - axi
     - write data 63:32
   * - 0x001C
     - TBL_WRITE
     - WO
     - axi
     - any write starts a table write (reads return 0)
   * - 0x0020
     - TBL_READ
     - RO
     - axi
     - a read starts a table read and returns data 31:0
   * - 0x0024
     - TBL_RDATA0
     - RO
     - axi
     - data 31:0 of the last table read
   * - 0x0028
     - TBL_RDATA1
     - RO
     - axi
     - data 63:32 of the last table read
   * - 0x0040 + 4i
     - COUNTER[i]
     - RO
     - core
     - i = 0 to 3 DESC_IN of ingress link i; 4 to 7 COPY_OUT of lane
       i - 4; 8 NO_MEMBER; 9 GROUP_INVALID
   * - 0x0080
     - COUNTER_CLEAR
     - WO
     - core
     - bit i clears COUNTER[i]

Read-write registers take the byte strobes. Write-only registers ignore
the byte strobes: any write to TBL_WRITE starts a table write, and a
write to COUNTER_CLEAR acts on all its data bits. A read of a write-only
register returns 0. A write to a read-only register does nothing and is
answered OKAY. The axi-domain registers are
cleared by the AXI reset. CTRL and the counters are in the core domain
and are cleared by the core reset alone. A table read whose response an
AXI reset dropped leaves TBL_RDATA0 and TBL_RDATA1 as the reset left
them, at 0. For the LAG tables (ids 2 to 4) INDEX bits 9:7 are ignored.

Table access
~~~~~~~~~~~~

A write to TBL_WRITE sends the write named by TBL_ADDR with the data of
TBL_WDATA1 and TBL_WDATA0 to the core. Its write response comes once the
head has applied or issued the operation, so a descriptor transferred at
an ingress port after the response sees the new entry.

A read of TBL_READ sends the read named by TBL_ADDR to the core. Its read
response comes with data 31:0 once the data is back, and TBL_RDATA0 and
TBL_RDATA1 then hold all 64 bits.

One table operation is outstanding at a time. While one is outstanding,
a second TBL_WRITE or TBL_READ waits in the AXI port. When a TBL_WRITE
and a TBL_READ start in the same cycle, the write goes first.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. DESC_IN counts transfers at the
ingress link, COPY_OUT copies sent by the lane, NO_MEMBER LAG slots with
no live member (once per slot, not per lane; a pruned slot is not
counted), and GROUP_INVALID
descriptors of an invalid group. A clear and an increment in the same
cycle leave the counter at 1. A COUNTER_CLEAR taken on axi_clk edge T
clears the transfers and copies sampled at the pins before edge T and
keeps those sampled from T on. For a descriptor granted at once,
GROUP_INVALID counts as if sampled on edge A + 3, and NO_MEMBER for its
j-th resolved slot on edge A + 7 + j, correspondingly later when it
waits. A core reset clears every counter.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write and lookup of the same group or LAG in the same cycle
     - The head grants one item per cycle, so they are ordered by the
       grant: an operation granted first is seen by the lookup, one
       granted later is not.
   * - Table operation and descriptor ready for the broadcast bus in one cycle
     - The table operation is granted first.
   * - AXI write and read of one register in the same cycle
     - The read returns the value from before the write.
   * - Counter increment and clear in the same cycle
     - The counter becomes 1.
   * - Copy credit returned in the cycle a copy is sent
     - The counter is unchanged.
   * - Credit load in the same cycle as a return or a copy
     - Both are counted on top of the loaded value.
   * - TBL_WRITE and TBL_READ starting in the same cycle
     - The write goes to the core first.
   * - TBL_READ taken in the same cycle as a write of TBL_ADDR
     - The read uses the address from before the write.

Resets
------

Each reset is synchronized in its own domain. Its assertion is also
passed through two more registers before any logic uses it, so both the
start and the end of a reset reach all registers of a domain on one edge.
A reset must be held low for at least 4 cycles of its own clock.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - core reset alone
     - The head's FIFOs, the lanes' queues and pipelines, the counters and
       CTRL are cleared, and descriptors and copies in flight are lost.
       ``ingN_ready`` and ``cpyN_valid`` are low, and the AXI port holds
       its ready outputs low. Every table access that the AXI port has
       taken and not yet answered, reserved ids included, is answered
       with SLVERR. A table read answered SLVERR returns 0 and leaves
       TBL_RDATA0 and TBL_RDATA1 unchanged. A table write answered SLVERR
       may or may not have been applied, alike in every lane. Accesses to
       CTRL and the counters are answered OKAY. Tables, member counts and
       copy credit counters are kept, and the counters go on counting
       returned credits. After the reset, ``ingN_ready`` stays low until
       CTRL.ENABLE is set again.
   * - AXI reset alone
     - The AXI port accepts nothing, and its registers are cleared. The
       core goes on replicating. A table operation that is outstanding in
       the core completes there, and its response is dropped. One that the
       AXI port took while another was outstanding may be lost. After the
       reset, the AXI ready outputs stay low until no table operation is
       outstanding.
   * - both
     - Both of the above.

A transfer is either taken before the logic behind its port enters
reset, and then lost with that logic, or not taken at all.

Partition ports
---------------

The partitions are clocked by core_clk and take ``rst_n``, a synchronous
active-low reset that the top has synchronized and registered. Each
partition registers every input at its first use and drives every output
from a register.

mre_head
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan enable, to the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - HEAD_CHAINS
     - scan chains; scan_out is 0 until the chains are stitched
   * - ``enable``
     - in
     - 1
     - CTRL.ENABLE from the top
   * - ``ingN_valid``, ``ingN_ready``, ``ingN_desc``
     - in, out, in
     - 1, 1, 88
     - ingress links 0 to 3, straight from the top's pins
   * - ``op_valid``
     - in
     - 1
     - one-cycle pulse: a table operation from the top
   * - ``op_read``
     - in
     - 1
     - 1 read, 0 write
   * - ``op_table``
     - in
     - 3
     - table id
   * - ``op_lane``
     - in
     - 2
     - lane
   * - ``op_index``
     - in
     - 10
     - index
   * - ``op_wdata``
     - in
     - 64
     - write data
   * - ``op_done``
     - out
     - 1
     - one-cycle pulse: the operation was issued on the broadcast bus,
       or applied to the LAG list, or its LAG list read data is on
       ``tbl_rdata``
   * - ``tbl_rvalid``, ``tbl_rdata``
     - out
     - 1, 34
     - LAG list read data
   * - ``dsc_valid``
     - out
     - 1
     - broadcast bus carries an item
   * - ``dsc_kind``
     - out
     - 2
     - 0 descriptor, 1 table write, 2 table read
   * - ``dsc_desc``
     - out
     - 88
     - descriptor, or a table operation (below)
   * - ``dsc_link``
     - out
     - 2
     - ingress link of the descriptor
   * - ``dsc_list``
     - out
     - 34
     - LAG list entry of the descriptor's group
   * - ``dsc_iq_free``
     - in
     - 4
     - lane N returns one input-queue credit
   * - ``dsc_wq_retire``
     - in
     - 4
     - lane N returns one work-queue credit: an entry retired
   * - ``dsc_wq_drop``
     - in
     - 4
     - lane N returns one work-queue credit: a descriptor without a copy
       for it
   * - ``evt_group_invalid``
     - out
     - 1
     - a descriptor of an invalid group was granted

A table operation on the broadcast bus carries the write data in
``dsc_desc[63:0]``, the index in ``dsc_desc[73:64]``, the table in
``dsc_desc[76:74]`` and the lane in ``dsc_desc[78:77]``. The other bits
are 0.

Credits: the head keeps, for each lane, 8 input-queue credits and 16
work-queue credits after reset. It grants a descriptor only when every
lane has at least one of each, and a table operation for the lanes only
when every lane has an input-queue credit. A LAG list operation needs no
lane credit.

mre_lane
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, LANE_CHAINS, LANE_CHAINS
     - scan
   * - ``lane_id``
     - in
     - 2
     - lane number, tied by the top
   * - ``dsc_valid``, ``dsc_kind``, ``dsc_desc``, ``dsc_link``, ``dsc_list``
     - in
     - 1, 2, 88, 2, 34
     - broadcast bus from the head
   * - ``dsc_iq_free``, ``dsc_wq_retire``, ``dsc_wq_drop``
     - out
     - 1 each
     - credit returns to the head
   * - ``port_up``
     - in
     - 256
     - port-up vector from the top's tap register
   * - ``tbl_rvalid``, ``tbl_rdata``
     - out
     - 1, 64
     - table read data, from the lane that TBL_ADDR.LANE names
   * - ``evt_no_member``
     - out
     - 1
     - a LAG slot was resolved with no live member (and, in the 940 ps
       revision with pruning, was not pruned)
   * - ``cpy_valid``, ``cpy_data``
     - out
     - 1, 40
     - copy link
   * - ``cpy_credit``
     - in
     - 1
     - copy credit return
