014 The 940 ps revision with pruning
====================================

Source LAG pruning is a change of function after netlist freeze, so it
makes a third revision, the 940 ps revision with pruning, on the routed
databases of the 940 ps revision of release 1.1 (run 013). Its rule, its
place in the lane and its timing are in *Kuantan-MRE ports and
registers*, section Source LAG pruning, and *Kuantan-MRE specification*,
section Source LAG pruning. The 975 ps and 940 ps revisions, their rounds
and their proofs are unchanged.

``make signoff-940p`` ran once at commit cf38ea8, with a clean working
tree, in run 013's build: the rounds from the 940 ps databases, the
proofs, the budget, the own checks, each level signed off whole with
``--record``, flat timing and the IR split. It exited with status 0 after 44 minutes:
SIGNOFF PASS at mre_lane (29 checks), mre_head (29) and mre_top (30),
every own check of the revision passing, and ``make handoff
HANDOFF_REVISION=940p`` then wrote build/handoff/940p from these results
(manifest: commit cf38ea8, no uncommitted changes, "Signed off: every
level"). Sign-off with its release bars (``signoff run
signoff/LEVEL_940p.toml --release``, each level whole, one at a time,
in the same build, not part of make) then gave SIGNOFF PASS at every
level, with the record check against this run's figures: 30, 30 and 31
checks in 6, 2 and 21 minutes.

The patch
---------

The RTL, reference model and testbench changes are two patches in
eco/940p, which ``make patch-940p`` applies to a copy of rtl/ and tb/.
``make synth-940p`` synthesizes the lane and the top from the copy (lane
14,303 cells and 5,029 registers, against 14,128 and 5,027 frozen).

``eco/patch_cones.py`` simulates the routed netlist of the 940 ps round
and the new netlist side by side, 16,384 patterns with the inputs of each
group of patterns drawn with its own bias, registers and SRAM outputs
taken as inputs under their names. A register whose next state differs,
or whose new cone reads a new register, is changed. Its new cone is
copied back to the first nets whose values the routed netlist already
has. A changed register whose new next state is the old one combined with
one existing net through one gate takes that gate. The gates that the
change leaves without load are removed.

.. list-table::
   :header-rows: 1

   * - Level
     - Compare points
     - Patch
   * - mre_lane
     - 5,637: 11 changed, 2 new registers
     - 213 cells (29 inverters), 286 routed nets reused, 18 gates removed
   * - mre_top
     - 4,452: 2 changed (read data bits 9:8)
     - 3 cells: bit 8 by an AND2, bit 9 by an inverter on its old next state
       and a NAND2, both with net ``_04243_``

The lane's changed registers are ``picks_valid[3:0]``, ``entry[67:64]``
(the pick-valid field of the entry), ``entry_valid``, ``wq_drop`` and
``evt_no_member``. The new registers are ``u_port_select.prune`` (R3) and
``u_resolver.r4_prune`` (R4).

The rounds
----------

The round (``eco/round.tcl`` with ``eco/functional.tcl``) adds the copied
cells, gives each new register its scan twin (SDFHx1), the clock leaf of
its nearest sibling register and a place in the chain after its nearest
scan flop. It sets each last gate before an existing cell at the middle
of those cells, and every other new cell at the middle of the placed cells
that it connects to. Where new loads lie more than 80 um from an existing
net's driver, a BUFx4 beside the driver takes them. Sign-off's parasitics
are then read over the estimates of the placement, so that only new nets
keep estimates, and the round repairs and routes as a timing round does,
with every start cell locked during legalization.

``make eco-940p-trial`` ran the first rounds of the lane and the top on a
copy first: 329 and 24 changed cells, against budgets of 763 and 605.

.. list-table::
   :header-rows: 1

   * - Level
     - Round
     - Changes (the round's own count)
     - Own WNS
   * - mre_lane
     - 1
     - 276 added (213 copied, 2 registers, 61 buffers at far drivers), 18 removed,
       35 Vt swaps
     - -75.6 ps
   * - mre_lane
     - 2
     - on sign-off's parasitics of round 1: 11 added, 5 resized, 71 Vt swaps
     - -0.02 ps
   * - mre_top
     - 1
     - 3 added and 1 buffer, 20 Vt swaps, on the lane's new views
     - -4.7 ps

The lane's first round is not judged on its own. Sign-off extracts it
(``--only parasitics``) for the second, which sign-off judges. The own
extraction of the layout tool reads worse than sign-off's in both levels.

Before and after
----------------

The 940 ps revision as run 013 signed it off, against this revision in
run 014. Sign-off's frozen figures count against the 940 ps databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (changed, of budget)
     - Setup WNS
     - Hold WNS at FF
     - Power at TT
     - Scan chains
   * - mre_lane
     - 19,081 to 19,350 (398 of 763)
     - +1.6 to +1.9 ps
     - +2.6 to +2.5 ps
     - 43.3 to 43.4 mW
     - 335 and 336 flops; chains 1 and 4
       one longer, at 336
   * - mre_head
     - 5,945 (none)
     - +7.7 ps
     - +8.3 ps
     - 25.6 mW
     - 310
   * - mre_top
     - 15,145 to 15,149 (24 of 605)
     - +0.7 to +5.8 ps
     - +0.9 ps
     - 203.5 to 203.8 mW in all
     - 182 to 355, as before
   * - flat
     - 97,414 to 98,494
     - +0.7 to +4.0 ps
     - +0.9 to +1.0 ps
     - 
     - 

The lane's worst setup paths are those of the 940 ps revision, from the
scan inputs. Timed by the layout tool on sign-off's parasitics
(``eco/measure.tcl`` with the slack limit raised, not kept), the worst path
into ``u_port_select.prune`` starts at the count address register and has
+21.5 ps, and the live mask's worst +10.7 ps, so the compare sits inside
R2 with room, as the specification estimates. The top's setup gained
5.1 ps from the round's 20 Vt swaps on the table result paths. Flat
insertion is 486.5 ps and skew 57.5 ps. The IR split's worst sum is
1.75% on VDD at the head, as in the 940 ps revision.

Attempts
--------

Seven tries on the way were judged at sign-off or at the round's own
extraction, and each fix went into the flow:

- The first lane round read no parasitics for the new nets. Routed, the
  path from the ingress port register to ``u_port_select.prune`` missed by
  121.2 ps, because an existing inverter of the port took 24 new loads
  (392 ps of slew). The round now estimates the new nets and repairs
  slew and load first, and a second round repairs on sign-off's
  parasitics.
- At the top, that repair estimated the long routes from the placement
  and added 5,556 buffers (7,541 changed cells against 605), so the round
  wrote nothing. The top's round does not repair slew and load.
- The top's copied read-data cones (15 cells, 27 removed) loaded long nets
  across the top: setup -11.3 ps on ``s_axi_rdata[8]`` and 1.1 ns of slew.
  The generator now takes one gate where one existing net tells the
  difference.
- An inverter on that net, placed by its far driver, drove 90 um
  (0.42 ns of slew); once it was placed on the other side, the NAND2
  drove the 90 um instead (setup -176.9 ps). The inverter now goes on the
  old next state, beside the register, and the last gate before an
  existing cell stands at that cell.
- Setting every new cell at its loads made the lane's second round swap
  243 cells, 75 of them to SLVT. Only the last gates before existing
  cells are set that way now.
- The lane's second round then left -3.3 ps from ``count_address[2]`` to
  ``prune`` and 23 pins at up to 0.327 ns of slew, because the new nets
  are routed after the repair. The lane's rounds now keep 10% of the slew
  limit and 8 ps of setup in hand.
- At the top, the NAND2x1 that drives ``_04243_`` drove 160 um to the two
  new gates (0.56 ns of slew). A BUFx4 beside the driver now takes new
  loads that lie more than 80 um away.

Checks of the revision
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result (run 014)
   * - equivalence to the changed RTL
     - lane (round 2) and top (round 1) equivalent, in 5 s and 3 s
   * - equivalence to the frozen RTL
     - both NOT-EQUIVALENT, as they must be (the lane's checker names the two new registers as unpaired)
   * - budget (``check-eco-budget-940p``)
     - lane 398 of 763, top 24 of 605, both rounds of the lane counted together against one budget
   * - scan shift (``check-940p-scan``)
     - lane 15 chains, top 7, all shifted through on the rounds' netlists; lane 5,029 scan flops, 0 off a chain
   * - four-state reset (``check-940p-xprop``)
     - changed RTL and the three rounds' netlists, no control output unknown in 5,478 cycles after reset
   * - Vt share (``check-940p-vt``)
     - SLVT lane 0.1%, head 0%, top 1.0%; utilization after routing 51.2%, 57.7% and 62.2%, not held to the placement bands
   * - lane latency (``check-940p-latency``)
     - 5, 5, 6, 7 and 8 edges for k = 0 to 4 (at most 8)
   * - testbenches (``check-940p-benches``)
     - the frozen testbench fails on the changed RTL (ID version, run ``registers``), the changed one on the frozen RTL (run ``pruning``)
   * - flat timing at 940 ps
     - setup +4.0 ps, hold +1.0 ps at FF, insertion 486.5 ps, skew 57.5 ps
   * - IR split
     - worst sum 1.75% (at most 3%)
   * - coverage
     - top 100% lines and 99.6% branches, lane and head 100%
   * - mutants
     - top 30 of 30 and 19 of 20, lane 30 of 30 and 20 of 20, head 29 of 30 and 20 of 20; two lane mutants sit in the new compare and both are caught
   * - bench figures
     - ``pruned_slots`` 256, copy and intake rates 100, ``first_copy_cycles`` 12

The changed testbench has eleven runs, the two new ones ``pruning`` (the
directed cases) and ``pruning_reset`` (each reset alone in mid-traffic
with pruning cases, and an access in the first cycle after it ends). It
was written from *Kuantan-MRE ports and registers* by an engineer who did
not write the RTL. It fails every run on the frozen RTL, and six altered
copies of the changed lane (count ignored, ``>=`` for ``>``, NO_MEMBER
still counting, live members only, the ingress port from the wrong stage,
a 4-bit count) each fail its runs; these ran in a scratch copy, outside make.

Pictures
--------

.. image:: img/014_mre_lane_940p.png
   :width: 300

.. image:: img/014_mre_head_940p.png
   :width: 250

.. image:: img/014_mre_top_940p.png
   :width: 600

The lane, the head and the top of the revision (``make image-940p``,
``scripts/mark_image.py``, from each level's GDS and DEF), with M2 to M5
drawn and the cells that the change added marked in red: in the lane the
compare and gating cells between the member SRAMs and the two new
registers, at the top the three gates by the AXI read data registers and
the buffer beside the driver of ``_04243_``. The head is the 940 ps
revision's.

Not run or unmet
----------------

- Release 1.2: one clean ``make signoff`` of all three revisions at one
  commit was not run. This run used run 013's databases of the 975 ps
  and 940 ps revisions and the working build, not a clean one.
- The lane's first round is not signed off on its own (sign-off only
  extracts it). The budget check counts both lane rounds together, against
  one 4% budget, from the second round's frozen figures.
- The patch generator matches nets by simulation, 16,384 patterns. A
  false match would be caught by the equivalence proof, which every round
  must pass, and not by the generator.
- The frozen table of the lane lists ``_20629_``, an inverter that the
  second round sized up and legalization moved by 0.054 um, and the 18
  removed gates by name. A rebuild that differs in these names fails the
  frozen check.
- Testbench weaknesses, as its author listed them: the table-write case
  checks only that the rule switches once per lane, not the exact grant
  at which it switches; the dr2 lane-alone part and the latency run now
  draw ingress ports off LAG members, because the dr2 idle rule runs ahead
  of the hardware where pruning shortens the walker's work, so throughput
  with pruning rests on the ``pruning`` run's streams; input-queue credits
  after drops are checked only through the grant rate; the first access
  after a core reset is printed, not bounded.
- Head mutant 1 (``op_read_q`` held at 1 in ``issue_read``) survives, as
  in release 1.1. By reasoning the top takes LAG list data only for a
  read, so no port shows it, but that is not proved: ``make equiv-mutant
  EQUIV_MUTANT=head_issue_read_1 EQUIV_MUTANT_BOXES=mre_lane`` (the head
  synthesized into the top, registers free) reports NOT-EQUIVALENT at
  ``s_axi_rdata[15]`` in 10 s, from a start state that the reset may not
  reach. No test catches the mutant. Top mutant 110 survives as before.
