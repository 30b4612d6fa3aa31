Kuantan-MRE design review
=========================

The plan of Kuantan-MRE was checked against its requirements before any
design work by working concrete cases through it: area and pins against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Every row below is a fault
shown by its failing case, and the design takes the fix given. DR1 to DR8
were found in the plan. DR9 to DR11 were found later, in the reset and
start-up rules. The last row is a case that was raised and is not a fault.

A row is closed when its test or run has passed, and the run records
give the figures. The testbench runs named below passed at commit
0cf50c4 (nine runs of the top-level testbench, ``make
sim-verilator-all``), and again in every sign-off bench run since. As of
run 013, the clean ``make signoff`` of release 1.1 at commit c56793f with
SIGNOFF PASS at every level of both revisions and every own check
passing, DR1 to DR12 and the last row are closed, and DR13 (global-route
overflow) is open. DR14 to DR18 concern the 940 ps revision with pruning,
and are closed by run 014 (``make signoff-940p`` at commit cf38ea8, SIGNOFF
PASS at every level of that revision). Run 015, the clean ``make signoff``
of release 1.2 at commit 55c8f0a, passed the same checks for all three
revisions with the same figures, and leaves the rows as they were. DR19
to DR23 concern the 940 ps base revision and were found in its plan.
They are closed by run 017, the clean ``make signoff`` of release 1.3 at
commit 7770d1c, which passed the tests given for them with SIGNOFF PASS at
every level of all four revisions. The base revision's global routing
still ends with overflow at its lane and top, which DR13 covers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Test or run
   * - DR1
     - A group with four LAG slots and one bitmap port in a lane gave
       that lane its first copy 10 cycles after the lane input and 15
       after the block input, against bounds of 8 and 13. Each slot took
       six stages, and the bitmap copy waited for the last slot.
     - high
     - Five lane stages, R1 to R5. Member data feed the port-up selects
       directly, the input queue is bypassed when empty, and the walker
       can take the R4 entry. The copy carries its ingress link in place
       of a last-copy flag. With k = 4 the copy register loads on E8.
     - latency run: k = 0 to 4, including a lane whose only copy is the
       slot 3 pick, gave first_copy_cycles 12 (bound 13). check-latency:
       5, 5, 6, 7 and 8 edges for k = 0 to 4 (bound 8). Closed.
   * - DR2
     - Groups that alternate between two port sets, each within one
       lane, gave every lane one copy per cycle to send. Each descriptor
       still cost a walker cycle in the lanes where it had no copy, and
       the copy rate fell to 67% (57% with four rotating sets).
     - high
     - A descriptor with no copy for a lane is dropped at R4, never
       enters that lane's work queue, and returns its work-queue credit
       from there.
     - dr2 and workload runs: alternating and rotating single-lane
       groups gave copy and intake rates of 100% (at least 99). Closed.
   * - DR3
     - Sixteen back-to-back descriptors with k = 4 were all granted on 16
       credits while the resolver took one every four cycles, so about 12
       waited in the input queue and overflowed it. Table operations
       either leaked a credit that no walker returned, which stopped the
       head after 16 writes, or were not bounded at all.
     - high
     - Two credit classes per lane at the head. Input-queue credits (8)
       are taken by descriptors and lane table operations and returned
       when the item leaves the input queue. Work-queue credits (16) are
       taken by descriptors only.
     - dr3 run (passed; intake rate 100% once idle again): k = 4 at full rate with a burst of 20 table
       writes and copy credits withheld, assertions that no queue is
       pushed while full, and credits back at their reset values when
       idle.
   * - DR4
     - With 8 copies held in egress, a core reset alone lost the credits
       returned during the reset, and software then loaded 8. Three
       copies overflowed the egress buffer, and the late credits left the
       counter 3 above the real space for good, or wrapped it and stopped
       the lane.
     - high
     - The copy credit counters are not cleared by the core reset. They
       count returned credits at all times and are set only by a
       COPY_CREDIT write.
     - reset run (passed): an egress model returns credits during
       and after a core reset in mid-burst. The counter plus the copies
       held in egress equals the loaded value at all times, also with the
       counter at its maximum.
   * - DR5
     - The second synchronizer stage was a scan flop without a reset pin,
       so the reset could not assert asynchronously. ``ingN_ready`` stayed
       high for three edges after ``core_rst_n`` fell, and up to 12
       descriptors were accepted, the last while the head was in reset.
     - high
     - mre_reset_sync is two non-scan flops with an asynchronous clear.
       Every ready output and every accept is gated by the same registered
       reset that clears the logic behind its port.
     - reset run (passed): each reset at several phases of both clocks
       under ingress and AXI traffic, with a check on every edge that no
       handshake completes while the logic behind the port is in reset.
       Closed.
   * - DR6
     - A table read still waiting in the core behind a stalled egress was
       cleared by a core reset and never answered, which hung the AXI
       bus. After an AXI reset alone, an old read completed as the answer
       to the next one.
     - high
     - A core reset answers an outstanding table access with SLVERR.
       After an AXI reset the core drops the stale completion, and the
       AXI port keeps its ready outputs low until no table operation is
       outstanding.
     - reset run (passed): a backlog of k = 4 work holds a table read, the reset is asserted, and another address is accessed
       in the first cycle after the release. The data are checked, and no
       response is lost or repeated. The 940 ps base revision's reset run
       also cuts a table read held in the core behind k = 4 work with the
       shortest AXI reset, while a read of another entry waits through the
       reset. That read must be taken only after the old one has completed
       and must return its own entry (run 018).
   * - DR7
     - The lanes' north edges lay on the die's north edge, so the 168
       copy ports met lane pins with no top buffer between them, which the
       sign-off electrical check fails, and the top had no rows there.
     - high
     - A 4 um strip of top rows between the lanes and the north edge
       holds the copy port buffers. An 8 um strip under the head along the
       south edge holds the ingress port buffers.
     - Floorplan check in CI (the strips and their rows) and the sign-off
       electrical check at mre_top with an empty port_buffers item. The
       floorplan check passed on the placed top (run 003), and the
       electrical check on the routed top found 0 ports without a buffer
       (run 005). Closed. The same check's slew items, which failed on
       the untreed test nets in run 006, pass on the top of run 007.
   * - DR8
     - The head at 84 x 84 um came to 55 to 56% with its tap cells,
       against 54%, and four upright 256x34 SRAMs in one row pressed each
       pin edge against the back of the next macro.
     - medium
     - Outlines sized from cells, tap cells and SRAMs over the core (head
       86 x 86 um, 53.5% at the estimate). The head's SRAMs stand as two
       mirrored pairs whose pin edges face a 6 um channel that runs south
       to the arbiter.
     - Floorplan check in CI (utilization, macro orientation, pin edges
       facing a channel) passed on the placed head (run 003). The head
       routed with no detailed-route violation and passed its whole
       sign-off (run 005). Its 271 tracks of global-route overflow all lie
       in the 2.3 um strip between the tops of the two inner SRAMs and
       the north edge (y 68 to 70 um), where the broadcast and
       table-operation pins above those SRAMs turn toward the logic, and
       none at the SRAM pin edges or in their channels. Closed.
   * - DR9
     - The reset synchronizer clears asynchronously, so the start of a
       reset reached synchronous logic unsynchronized and could be seen
       on different edges by different registers.
     - high
     - The synchronizer output passes two more plain registers in the
       same domain before any synchronous use, and every ``rst_n``
       register is driven from the second. The AXI reset is built the
       same way.
     - reset run (passed): each reset asserted at several phases of
       both clocks. The reset paths are ordinary timed paths, and
       sign-off timed them: the lane's and head's slack checks passed
       (run 005), and the top's recovery check passed with 203 ps
       (run 006). Closed.
   * - DR10
     - A core reset cleared the LAG member counts while the member SRAMs
       kept their tables, so every LAG copy after the reset was dropped
       without notice.
     - high
     - The member counts have no reset and survive a core reset like the
       SRAM tables. Software writes all 128 after power-up.
     - reset run (passed): LAG traffic after the reset without
       reloading the tables. Closed.
   * - DR11
     - After power-up, descriptors were accepted before the tables and
       the copy credits were loaded.
     - high
     - CTRL.ENABLE, a core-domain bit cleared by the core reset, holds
       ``ingN_ready`` low until software sets it, after loading tables and
       credits, or at once after a core reset alone, when they are still
       valid.
     - reset run (passed): ``ingN_ready`` stays low after the reset
       until ENABLE is set. Closed.
   * - DR12
     - Flat timing through the hierarchy missed by 15.3 ps from
       ``ing0_valid`` to the head's FIFO count, where sign-off at the top
       read +3.9 ps on the head's timing view. The head spent 286 ps of
       its 40% on a seven-gate path from the valid to the count, the top
       put a 48 ps hold buffer on the link, and flat timing derates the
       head's own clock tree and logic, which the view does not.
     - medium
     - A timing round on the routed head at 975 ps swaps the six RVT
       cells of the path to LVT (``make eco-975``). The head keeps its
       pins, outline and abstract, so the top keeps its layout. A 34%
       share of the ingress inputs, tried first, rebuilt the head and moved
       the top's clock tree (run 010).
     - Flat setup +11.1 ps at 975 ps, +23.2 ps on the head's ingress
       inputs, in the clean ``make signoff`` of release 1.1 (run 013).
       The 940 ps revision starts from this database and passes flat
       timing too. Closed.
   * - DR13
     - Global routing of the top overflowed by 129 tracks in the band
       above the head at lane 1's east edge, and the head by 271 tracks
       in the strip above its SRAMs.
     - low
     - Head: SRAMs two 2.16 um steps lower (1 track left). Top: the band
       carries the port-up vector to lanes 0 and 1 (256 wires), the
       broadcast bus branching west (127) and the credit returns, about
       89% of its tracks by the floorplan estimate, above the 85% that
       the router's 0.15 adjustment leaves.
     - Detailed routing completes with no violation at every level (run
       010). Three floorplan changes at the top did not clear the band
       (run 010). Open.
   * - DR14
     - Source LAG pruning adds logic after netlist freeze. The ECO rules
       allow only resizing, Vt swaps, buffers and moves, each round proved
       equivalent to the frozen RTL, so the change cannot be a round of
       the released 940 ps revision, and the revision's identity was left
       unclear.
     - medium
     - A third revision, the 940 ps revision with pruning, with its own
       configurations (``signoff/LEVEL_940p.toml``), sign-off folders and
       hand-off. It is proved against the patched RTL. The 975 ps and
       940 ps revisions, their rounds and their proofs are unchanged.
     - ``make signoff-940p``: the equivalence jobs of the lane's and the
       top's last rounds against the patched RTL pass, and against the
       frozen RTL they fail, as they must (run 014). Closed.
   * - DR15
     - The member count exists only in R2, as a 128:1 select that nothing
       registers. A compare in R3 reads the next slot's count (k = 2,
       slot 0 LAG A with a count of 2 and the ingress port at j = 1,
       slot 1 LAG B with a count of 1: A is not pruned), and copying
       whole fan-in cones drags the select in, 630 to 930 cells against
       the lane's 763-cell budget.
     - medium
     - The compare is in R2 with the existing count mask, and one prune
       bit is registered per slot. The copied cones stop at every net
       that the routed database already has, so the select is reused. A
       trial round on a copy gives the cell count first
       (``make eco-940p-trial``).
     - The testbench's directed case with consecutive slots of different
       counts and the ingress port at j = count - 1 and j = count (run
       ``pruning``), and ``make check-eco-budget-940p``: 398 of the lane's
       763 cells in its two rounds (run 014). Closed.
   * - DR16
     - Synthesis writes plain flip-flops, and the flow swaps and stitches
       scan flops after placement. The round has neither step, and the
       scan and four-state checks read the frozen netlists, so a new
       non-scan flip-flop would pass every check.
     - medium
     - The round gives each new flip-flop its scan twin and inserts it
       into the nearest chain after its nearest scan flop, and the
       chains stay under 400. The scan shift and four-state reset checks
       run on the revision's routed netlists.
     - ``make check-940p-scan`` and ``make check-940p-xprop`` pass on the
       rounds' netlists, with the two registers on chains 1 and 4, now 336
       flops long (run 014). Closed.
   * - DR17
     - The first frozen table listed the added flip-flops under except
       without keeping the clock tree, so the except guarded nothing and
       a moved clock trunk would have passed.
     - low
     - The revision's frozen tables keep ports, pins, pin order, outline,
       placement and clock tree, and list the added cells and flip-flops
       and the removed gates under except, with a written reason.
     - The revision's whole sign-off at every level passes its frozen
       table (run 014). Closed.
   * - DR18
     - The ID register read the same in every revision, so software could
       not tell whether pruning is present, and a driver that relied on
       it would get copies back to the source LAG from a 975 ps part.
     - low
     - The ID version reads 2 in the revision with pruning and 1 in the
       other two, by a change of the top's read data logic in the same
       round.
     - The patched testbench reads version 2, and the frozen testbench
       fails on the patched RTL at that read (``make
       check-940p-benches``, run 014). Closed.
   * - DR19
     - Closure at 940 ps without rounds on the routed databases:
       ``ing0_valid`` into the FIFO count read +30.1 ps in the head's own
       timing and -15.3 ps flat at 975 ps, because the flow closes each
       partition to zero slack against its own budgets. The top reached
       +0.7 ps at 940 ps only through SLVT swaps that the flow's Vt list
       (RVT, LVT) cannot make.
     - high
     - The 940 ps base revision lays out every level at 940 ps with a
       flow-only margin on the partitions' port budgets (45 ps on the
       head's ingress inputs, 25 ps on its other ports, 20 ps on the
       lane's), SLVT in the layout's Vt list, the partitions' clocks
       balanced to the top's registers on the global routes, and a
       post-route timing stage only where sign-off still needs one: at
       the top, the released timing round focused on lane 3's two
       weakest scan inputs (``940b/eco.mk``), 5 flavour swaps.
     - Flat timing at 940 ps through the hierarchy and each level's whole
       sign-off on the revision's databases (``make signoff-940b``). Run
       016: SIGNOFF PASS at every level without a post-route stage, flat
       setup -4.3 ps on one scan input path into lane 3, which the lane's
       margin does not cover. Run 017 (release 1.3): with the top's stage,
       SIGNOFF PASS at every level, flat setup +1.4 ps and hold +6.6 ps at
       FF.
   * - DR20
     - The tie patch in the revision with pruning's copy, or a change of
       the outline script, the head's SRAM placement or the shared build
       folders, would rename generated gates that the released frozen
       tables list and fail their frozen checks.
     - medium
     - The revision is a build variant of its own: its own copy of the
       sources with both pruning patches and its own patch, its own
       synthesis and layout folders under build/940b, and a configuration
       per level that includes the released one and overrides only what
       differs, with the released outlines as fixed values.
     - ``make signoff`` of all four revisions, with the released
       revisions' recorded figures unchanged and their hand-off manifests'
       hashes equal to those of the last release. Run 017: exit 0, every
       released figure and every released DEF and netlist hash as in run
       015.
   * - DR21
     - The flow's tie repair deletes every tie cell that is not dont_touch
       and inserts one per load, so each version bit's wrapper cell would
       be replaced by an anonymous tie and its twin placed anywhere.
       Equivalence and sign-off pass either way.
     - medium
     - The 16 wrapper cells and their nets are set dont_touch in the
       floorplan hook, before the tie repair, and each pair is placed
       beside its read-data register after global placement.
     - The spare-cell check on the top's final DEF (all 16 cells under
       their wrapper names, each within 5 um of its register, exactly one
       of each pair connected), seen to fail on its bad inputs, and the
       trial metal-only version change. Run 016: the check passed on the
       top's final DEF, and the trial set version 3 with base_layers
       unchanged under sign-off's frozen check. Run 017: the same on the
       top after its post-route stage.
   * - DR22
     - At the top the nearest-flop rule of the stitch would put a core_clk
       spare flop near the AXI pins on an axi_clk chain, and the AXI side
       would get no spare flop.
     - medium
     - Each spare flop takes the ungated clock of the nearest flop of its
       region (axi_clk in the AXI area), and is inserted before the chains
       are stitched, which share the flops out by clock domain.
     - The spare-cell check's clock and chain items and the scan shift
       check on the top's routed netlist. Runs 016 and 017: 6 spare
       flops on axi_clk and 18 on core_clk, each on the clock of its
       nearest flop, every chain within one domain, scan shift passing.
   * - DR23
     - The top's core chains hold 354 to 355 flops, and groups in the
       strips, whose nearest flops are the band's tap registers, would push
       a chain past 360. Twenty groups cannot reach every top cell within
       30 um.
     - low
     - The chain limit stays 360. Groups in the copy strip and the ingress
       strip hold no flop. The top's group count follows from its cells:
       a hexagonal grid sized to the reach, filled where a cell is out of
       reach and thinned where a group can be spared. The reach is judged
       over the top's logic cells, because the repairs after placement
       add buffers along long wires, which a metal-only change never
       edits, and the buffers' distance is reported apart.
     - The spare-cell check's reach figure and chain lengths on the top's
       DEF, and the scan shift check. Runs 016 and 017: 30 groups, reach
       26.6 um over the logic cells (buffers 52.6 um, not judged), chains
       of at most 358 flops, scan shift passing.
   * - none
     - Copy and ready outputs were said to miss their 40% and 50%
       budgets once 500 ps of clock insertion was added.
     - not a fault
     - No change. Port budgets are counted from the mean clock arrival at
       the registers, so the insertion delay is not charged to them. The
       specification states this in its port budgets.
     - Sign-off timing at mre_top applies that rule, and its output
       budgets passed on the routed top (run 006).
