011 Timing ECO to 940 ps on the frozen databases
================================================

One ECO round of each level ran on the routed databases that run 010's
``make signoff`` rebuilt at commit 8966bae (the netlist freeze), in the
same build folder: the lane, then the head, then the top on the
partitions' new views. Each round is a variant beside the frozen database
(eco940_1), made by eco/round.tcl on sign-off's parasitics of the frozen
run: flavour swaps and sizing on the failing paths, repair that may only
size, swap like pins and buffer, legalization of the changed cells alone,
incremental routing of the touched nets, fill and GDS. The 940 ps sign-off
configurations were then run whole, one at a time, with ``--record``, at
commit 8966bae plus the workload setting of commit 614ed5f (the workload
had run at 975 ps in a first pass, which failed the power and IR checks of
the lane and the head on that alone).

The rounds ran as the targets ``eco-signoff-LEVEL-1`` and the equivalence
jobs ``equiv-eco-LEVEL``, and the whole runs by the commands that ``make
signoff-940`` now holds.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen cells, budget (4%)
     - Changes
     - Setup at SS, before and after (sign-off)
     - Hold at FF after
     - Equivalence to the RTL
   * - mre_lane
     - 19,081, 763
     - 2 resized
     - -0.5 ps, +1.6 ps
     - +2.6 ps
     - equivalent (equivalence checker, 14 s)
   * - mre_head
     - 5,945, 237
     - 30 swapped RVT to LVT
     - -2.6 ps, +7.7 ps
     - +8.3 ps
     - equivalent (equivalence checker, 1 s)
   * - mre_top
     - 15,145, 605
     - 162 swapped (22 RVT to LVT, 144 LVT to SLVT)
     - -24.5 ps, +0.7 ps
     - +0.9 ps
     - sign-off's equiv check in the whole run; equivalence checker
       afterwards (commit 47a5bae)

No cell was added, removed or moved; ``make check-eco-budget`` passed on
sign-off's frozen figures. SLVT stands at 0% in the partitions and 0.95% of
the top's cells. The head's round also swapped the cells from
``ing0_valid`` to its FIFO count, whose own slack rose to +54.0 ps against
a target of +34.5 ps, so that the top's path into the head (-12.7 ps at
940 ps on the frozen views) passes.

Whole sign-off at 940 ps
------------------------

.. image:: img/011_mre_top_940.png
   :width: 480

The top after its round: 162 cells changed flavour in place, so the
picture matches run 010's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off at 940 ps unless named)
     - mre_lane
     - mre_head
     - mre_top
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - frozen (ports, logic, pins, outline, clock tree)
     - pass
     - pass
     - pass
   * - setup at SS
     - +1.6 ps
     - +7.7 ps
     - +0.7 ps
   * - hold at SS and FF
     - +25.4 ps, +2.6 ps
     - +30.2 ps, +8.3 ps
     - +14.8 ps, +0.9 ps
   * - IR drop, VDD
     - 0.48%
     - 0.39%
     - 1.36%
   * - power (TT, workload at 940 ps)
     - 43.3 mW
     - 25.6 mW
     - 203.5 mW

The own checks on these runs, with the commands of ``make signoff-940``:
flat timing through the hierarchy at 940 ps passed, setup +0.7 ps (a path
inside the top, ``u_table.op_table[2]`` to ``u_table.result[55]``), hold
+15.7 ps at SS and +0.9 ps at FF, core_clk insertion 487 ps and skew
58 ps. The head's ingress path, which misses flat at 975 ps, passes here,
since the head's round swapped its cells. The IR split passed, worst sum
1.75% (VDD at the head, 1.36% + 0.39%), after the check was made to pair
an ECO round's GDS with the top's (commit d91e020).

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=940`` then wrote both
revisions from these runs at commit 4cda89c, with a clean working tree, to
build/handoff/975 and build/handoff/940. Both manifests read "Signed off:
every level", each level's sign-off run having judged exactly the DEF that
the hand-off carries; the 940 ps one carries the rounds' databases, GDS,
netlists and timing views, the top's views written at 940 ps, and
sign-off's parasitics of the 940 ps runs.

Not run or unmet
----------------

- The equivalence checker was not run on the top's ECO netlist in this run; sign-off's
  own equivalence check ran in its whole run. Once the checker's reference boxed the
  partitions (commit 47a5bae), ``make equiv-eco-mre_top`` proved this run's netlist of the
  top equivalent to the RTL in 6 s, comparing 209 outputs and 2,075 partition pins.
- One round per level; the top's setup margin of +0.7 ps and the lane's
  +1.6 ps are thin.
