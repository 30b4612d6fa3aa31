019 Counter timing at the pins
==============================

The ports and registers page said that a clear and an increment in the
same cycle leave a counter at 1, but not when a counter counts an event
or when a clear acts, so the rule could not be checked at the pins. The
page now gives both (*Kuantan-MRE ports and registers*, section
Counters). The figures were read from the RTL (mre_top_counters,
mre_top_control, the head's group-invalid event and the lane resolver's
R3 stage) and then checked by a simulation probe. No design, bench,
constraint or layout file changed, and no layout was run.

Probe
-----

The probe was a copy of the testbench, outside the repository, with one
extra test and a monitor. It ran in the simulator on the RTL at commit
9d8b93a: the RTL of the 975 ps and 940 ps revisions at 975 ps, and the
RTL with the pruning patch, and with the pruning and base patches, at
940 ps. The monitor printed,
on every falling core_clk edge, each counter's registered event
(``u_counters.event_q``), so an event that it shows after edge X was
taken at the pins on edge X, as a DESC_IN transfer is on its own edge A.
The test sent descriptors one at a time with the engine idle, through
each link twice, to four groups: slots LAG_DOWN, a live LAG, LAG_EMPTY
and LAG_DOWN; an invalid group; LAG_EMPTY alone; three live LAGs and then
LAG_DOWN, all without shuffling the slots. It then cleared every counter
during traffic on all four links and printed each counter's value.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge after A, every revision
     - Descriptors
   * - GROUP_INVALID
     - 3
     - 8
   * - NO_MEMBER, resolved slot j = 0, 2 and 3 of the first group
     - 7, 9 and 10
     - 8
   * - NO_MEMBER, LAG_EMPTY alone (j = 0)
     - 7
     - 8
   * - NO_MEMBER, slot j = 3 behind three live LAGs
     - 10
     - 8

The COUNTER_CLEAR was taken on edge 7039, the AXI edge that sampled the
handshake, and the clear acted on edge 7040. On every revision each of
the ten counters afterwards held exactly the events that the monitor
showed from edge 7039 on. NO_MEMBER had events on edges 7038 and 7039, and
kept only the second.

What the probe found in the bench
---------------------------------

The probe's test failed the bench's own counter check on all three RTL
copies, and the RTL was right:

.. code-block:: text

   975 ps RTL:           BENCH FAIL edge 7281: read of 0060 returned 00000049, expected 00000022 to 00000027
   with pruning, base:   BENCH FAIL edge 7279: read of 0060 returned 00000048, expected 00000022 to 00000023

The bench counts a descriptor's NO_MEMBER and GROUP_INVALID events when
it predicts the descriptor, on edge A + 5, and takes the counter's value at
a clear's acceptance as cleared. With groups of four slots arriving on
every link, descriptors wait in the lanes' input queues, and their
NO_MEMBER events reach the counter well after the clear that the bench
counted them before. Over the whole test the bench and the RTL counted the
same NO_MEMBER events (142 on the 975 ps RTL, 144 with pruning and in
the base revision). The bench's own clear phase, on groups 20 and
21 without such a backlog, passes. This is a weakness of the bench, listed
in the README, and the bench was not changed.

Not run
-------

The reserved-id and core-reset case of the ports and registers page
(SLVERR for a reserved operation cut by a core reset), the CTRL.ENABLE
rule and the copy credit edge were read from the RTL and not simulated
here.
