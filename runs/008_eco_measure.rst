008 Timing at 940 ps on the run 007 databases, and the ECO plan
=================================================================

The faster grade runs core_clk at 940 ps (axi_clk 1,880 ps). This run
timed the routed databases of run 007 at that period, before the closure
rebuild that will freeze the 975 ps databases: the lane's and the head's
``6_final.odb`` as routed at commit 04788d9 (run 005, signed off again in
run 007), and the top's as routed at commit 51817b7 (run 007), with the
partitions' timing views of those layouts. Each was read on sign-off's
parasitics of its run 007 whole run (``build/signoff/LEVEL/parasitics``)
by ``make eco-measure-LEVEL``, functional mode, one corner a session, as
``flow/common/signoff_timing.tcl`` reads them. Shift mode keeps its
10 ns clock, and its hold equals the functional hold in sign-off's run,
so it was not timed again.

At 975 ps the same script reads sign-off's own figures of run 007 to
within 1.4 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, script (sign-off)
     - Hold at SS
     - Hold at FF
   * - mre_lane
     - +5.42 ps (+5.50)
     - +25.34 ps (+25.40)
     - +3.77 ps (+3.96)
   * - mre_head
     - +3.37 ps (+4.72)
     - +32.65 ps (+33.93)
     - +9.16 ps (+9.10)
   * - mre_top
     - +3.77 ps (+3.94)
     - +14.86 ps (+14.82)
     - +0.96 ps (+0.91)

Results at 940 ps
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Failing endpoints at SS
     - WNS
     - TNS
     - Hold at SS
     - Hold at FF
     - Distinct cells on the failing paths
   * - mre_lane
     - 1
     - -0.53 ps
     - -0.53 ps
     - +25.34 ps
     - +3.77 ps
     - 4 (3 RVT, 1 LVT)
   * - mre_head
     - 5
     - -2.58 ps
     - -12.18 ps
     - +32.65 ps
     - +9.16 ps
     - 24 (all RVT)
   * - mre_top
     - 11
     - -24.50 ps
     - -143.53 ps
     - +14.86 ps
     - +0.96 ps
     - 218 (2 partitions, 19 RVT, 197 LVT)

Hold does not depend on the period and stays as it was. The worst paths:

- mre_lane: ``scan_in[11]`` to ``in_desc[24]`` (SI), through two hold
  buffers and the input buffer. The scan input keeps 20% of the period,
  so its budget shrinks by 7 ps while the period loses 35.
- mre_head: ``scan_in[0]`` to ``scan_in[4]`` into their first flops, each
  through three or four RVT hold and input buffers (-2.6 to -2.2 ps).
- mre_top: ``u_lane0/tbl_rvalid`` to the enable of
  ``u_table.u_result_gate.u_icg`` (-24.5 ps), whose 339 ps in the lane's
  view is followed by 12 LVT buffers and AO gates; the saturating
  increments of eight event counters (``u_counters.g_counter[N].value[31]``,
  -22.8 to -0.4 ps), each a chain of about 20 LVT OR gates;
  ``u_table.op_table[2]`` to ``u_table.result[42]`` (-13.3 ps), through
  three hold buffers; and ``ing0_valid`` into the head's view (-12.7 ps),
  which the head's own timing meets with 16.7 ps.

Lines from the reports::

  eco_measure: setup: 11 failing endpoints, wns -24.50 ps, tns -143.53 ps
  eco_measure: setup: 218 distinct cells on the failing paths, 2 of them macros
  -24.50  u_table.u_result_gate.u_icg/ENA                     u_lane0/tbl_rvalid
  -22.82  u_counters.g_counter[6].value[31]$_SDFF_PP0_/D      u_counters.event_q[6]$_SDFF_PP0_/QN

Plan
----

Each round may change 4% of its level's frozen cells (763 in the lane,
237 in the head, 605 at the top). The rounds run in this order, the
partitions first, since the top reads their new views.

1. Lane: swap the cells of the failing path to the next faster flavour
   where every pin keeps 10 ps of hold at SS and FF, else size them. The
   hold buffers of ``scan_in[11]`` keep 6.9 ps at FF, so the round
   resizes two cells instead.
2. Head: swap the RVT hold and input buffers of the five scan inputs to
   LVT (about 24 cells), and the six RVT cells from ``ing0_valid`` to
   ``u_fifo0.count[2]`` (``ECO_FOCUS``), so that the head's view gains the
   12.7 ps that the top misses with margin.
3. Top, on the new views: the ICG enable path and the counters' OR chains
   from LVT to SLVT (about 140 cells), the RVT counter flops with slow
   clock-to-output (``g_counter[9].value[3]``, 154 ps) and the RVT cells on
   ``u_table.result[42]`` to LVT, then sizing of the table's slew buffers
   (``load_slew6989``, ``load_slew6993``, 93 and 95 ps) where a path stays
   short. No buffer or move is needed in any plan so far. SLVT stays near
   1% of the top's cells, far under the 28% limit.

The clock tree's buffers and gates are held in every round, and the
repair may only size, swap like pins and buffer, so that the frozen
ports, logic, pins, outline and clock tree hold.

Trial round
-----------

One round of each level ran on copies of the run 007 databases under
build/eco_trial (``make eco-round-LEVEL-1 ECO_HOME=build/eco_trial``), the
top on the partitions' trial views. Sign-off then ran
``--only frozen,timing`` on each, with the configurations
``signoff/LEVEL_940.toml``.

.. list-table::
   :header-rows: 1

   * - Figure
     - mre_lane
     - mre_head
     - mre_top
   * - flavour swaps (RVT to LVT, LVT to SLVT)
     - 0
     - 30 (30, 0)
     - 162 (22 and 144 swaps)
   * - cells resized, added, moved by the repair
     - 2, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - changed cells of the budget
     - 2 of 763
     - 30 of 237
     - 162 of 605
   * - SLVT share
     - 0%
     - 0%
     - 0.95%
   * - setup at SS before the round (round's session)
     - -0.06 ps
     - -1.44 ps
     - -24.47 ps
   * - setup at SS, sign-off
     - +1.63 ps
     - +7.67 ps
     - +0.72 ps
   * - hold at FF, sign-off
     - +2.63 ps
     - +8.26 ps
     - +0.90 ps
   * - frozen check, sign-off (nets rerouted)
     - pass (4)
     - pass (25)
     - pass (1,024)
   * - round's run time
     - 14 s
     - 25 s
     - 2 min 13 s

Every sign-off run ended SIGNOFF PARTIAL with its nine checks passed
(frozen, electrical, slack, parasitics, corners, clocks, exceptions,
constrained, sdc), and ``scripts/check_eco_budget.py`` passed the three
rounds. The head's path from ``ing0_valid`` gained 37 ps (16.7 to
54.0 ps), and the top then met setup with 0.7 ps. That is thinner than
the 3.2 ps that the round read after its swaps, since the round times
both corners in one session and does not restate the output budgets.
The frozen check counts the routes that the router moved beside the
swapped cells as rerouted nets, although the round destroyed no wire at
the head or the top.

The round's own slack, from the layout tool's extraction after routing,
reads lower than sign-off's, since that extraction gives about 9% more
capacitance. The round's swap and repair figures are taken on sign-off's
parasitics, and sign-off's run decides.

Not checked
-----------

Shift mode and the typical corner were not timed by the measurement, and
the trial's sign-off runs left out every check but frozen and timing:
the routing, antenna, DRC, LVS, equivalence and gate-level checks of an
ECO'd layout are still to run on the frozen databases. The trial top read
the trial partitions' views, whose abstracts are those of the 975 ps
layouts. ``make check-eco-budget`` counts a cell changed again in a later
round in its first round only.
