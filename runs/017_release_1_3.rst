017 Release 1.3: all four revisions from one clean build
==========================================================

Release 1.3 is commit 7770d1c. It adds the 940 ps base revision (940b,
run 016) to the three revisions of release 1.2, with a post-route timing
stage on its top that this run added first.

``make signoff`` ran once on a clean clone of 7770d1c beside the working
checkout, with build/ a link to an empty folder, on 4 threads for the
partitions and 8 for the top. It started at 00:33:06 UTC and exited with
status 0 at 03:27:57 UTC, after 175 minutes. The 940 ps base revision's
layout ran beside the released revisions' from the start
(build/logs/layout-940b.log, exit 0 at 00:38). Its sign-off runs came
last, and every whole sign-off ran with ``--record``, one at a time.

The post-route stage of the base revision's top
-----------------------------------------------

Run 016 left flat timing through the hierarchy 4.3 ps short of setup at
SS, on one path: from ``scan_in[58]`` at the top's west edge to lane 3's
first chain flop (``u_lane3/reset_n$_DFF_P_/SI``). The path as the flat
check's path report (``scripts/check_flat.py --paths-from``) gave it on
run 016's sign-off folders:

- launch: the input budget, 470 ps after the reference register's clock
  at 404.7 ps;
- in the top: the port buffer ``input736`` (BUFx6f SLVT, 21.8 ps), four
  repair buffers in SLVT and LVT (24.9 to 32.8 ps each), the slew buffer
  ``load_slew10718`` (BUFx4f RVT, 58.2 ps) and the scan pin buffer
  (BUFx3 SLVT, 38.2 ps);
- in the lane: two hold buffers and the input buffer (105 ps together)
  into the flop's SI at 1,274.8 ps, against 1,270.6 ps required;
- hold at FF on the same path: +138.4 ps.

The top's own sign-off passed the path (+8.9 ps was its worst setup), as
it times the lane's scan pin to the flop on the lane's view. The stage
(``940b/eco.mk``, ``make eco-940b-mre_top``) runs the released
revisions' timing round (eco/round.tcl, unchanged) once on the top's
routed database, with the layout's own extraction at both corners and the
partitions' views. Its focus is ``scan_in[58]`` and, after the first try
showed lane 3's next scan input at +4.0 ps flat, ``scan_in[72]`` too,
each to gain 20 ps on the views. In this build, as on run 016's database
in the working checkout before the release (the same DEF, byte for byte):

- 1 cell RVT to LVT and 5 LVT to SLVT, counted as 5 changed cells of the
  top's 13,386 (budget 535, 4%): 0 added, removed, resized or moved, 0
  nets routed again, 0 antenna repairs; SLVT 7.10% of the top's cells;
- focus paths on the views: ``scan_in[58]`` from +12.5 to +42.5 ps,
  ``scan_in[72]`` from +17.3 to +42.2 ps;
- the top's setup slack in its sign-off: +8.9 to +20.5 ps, hold
  unchanged (+6.4 ps at FF);
- flat setup: -4.3 to +1.4 ps. The worst flat path is now the top's own,
  from ``u_lane3/in_desc[10]`` to ``scan_out[58]``, +1.4 ps as in run 016;
  ``scan_in[58]`` reads +25.9 ps;
- the stage's netlist is equivalent to the revision's RTL (``make
  equiv-940b-mre_top``, 2 s); the spare check on the top's final DEF
  passed, 18 items, as before.

The trial metal-only change (run 016) now starts from the stage's
database. It was repeated in the working checkout: 2 nets changed, 1
rerouted, 0 router DRC errors, the other 14,496 nets' wires unchanged;
equivalent to the version-3 RTL and found different from the revision's
RTL at ``s_axi_rdata[8]`` alone; sign-off's frozen check keeping
base_layers ``PASS  frozen       5 of 5 items passed, 119 s``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - mre_lane
     - mre_head
     - mre_top
   * - sign-off at 975 ps
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - sign-off at 940 ps
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - sign-off at 940 ps with pruning
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - sign-off of the 940 ps base revision
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

``--record`` changed one figure in runs/signoff.csv: the base revision's
top setup slack, 0.008894 to 0.020488 ns, from the post-route stage.
Every figure of the three released revisions is as in run 015. Flat
timing passed in every revision: setup +11.1, +0.7, +4.0 and +1.4 ps,
hold at FF +1.0, +0.9, +1.0 and +6.6 ps, insertion 487, 487, 487 and 442
ps, skew 58, 58, 58 and 50 ps (975, 940, 940p, 940b). The IR-drop split,
the flow's routed timing against sign-off's, the boundary table, every own
check and every bad input passed as in run 015. For the base revision:
each level's final netlist equivalent to its RTL, scan shift through
every chain, four-state reset on the RTL and the three netlists, Vt share
(1.4%, 3.3%, 7.1% SLVT), lane latency 5, 5, 6, 7 and 8 edges for k = 0
to 4, the spare check on every final DEF (13, 13 and 18 items, one
skipped at each: dont_touch, which a DEF does not carry) and its 32 bad
inputs, each rejected.

Lines of the base revision's whole sign-off runs (lane, head, top)::

  PASS  slack        36 of 36 items passed, 68 s
  PASS  drc          3 of 3 items passed, 258 s
  SIGNOFF PASS mre_lane_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 24 s
  PASS  drc          3 of 3 items passed, 178 s
  SIGNOFF PASS mre_head_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       4 of 4 items passed, 163 s
  PASS  slack        48 of 48 items passed, 339 s
  PASS  drc          3 of 3 items passed, 1350 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS mre_top_940b: 30 passed; not applicable: antenna, rebuilt, faults, record

The base revision against the revision with pruning
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 940 ps with pruning (this run, as run 015)
     - 940 ps base (this run)
   * - sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at every level
   * - worst setup (lane, head, top)
     - +1.9, +7.7, +5.8 ps
     - +0.8, +31.9, +20.5 ps
   * - worst hold (lane, head, top at FF)
     - +2.5, +8.3, +0.9 ps
     - +1.8, +2.3, +6.4 ps
   * - flat setup and hold through the hierarchy
     - +4.0 ps, +1.0 ps
     - +1.4 ps, +6.6 ps
   * - core_clk insertion and skew, flat at SS
     - 487 ps and 58 ps
     - 442 ps and 50 ps
   * - design cells (lane, head, top)
     - 19,350, 5,945, 15,149 (98,494 in all)
     - 19,863, 6,026, 12,972 (98,450 in all)
   * - spare cells (groups)
     - none
     - 434 (31), 168 (12), 414 (30); 2,318 in all
   * - hold buffers in the final DEF (lane, head, top)
     - not counted; the 975 ps layout's: 3,352, 1,347, 2,106, of which
       the top's clock-tree stage put in 1,307
     - 3,720, 1,394, 1,510; the top's clock-tree stage put in none
   * - post-route changes
     - lane 398 in two rounds, top 24 (functional ECO and timing rounds)
     - top 5 flavour swaps; none at the partitions
   * - global-route overflow at its end (lane, head, top)
     - 0, 271, 129 tracks
     - 2, 0, 44 tracks (first route 0, 0, 15); pending
   * - power at TT, workload (lane, head, top in all)
     - 43.4, 25.6, 203.8 mW
     - 43.5, 25.6, 203.2 mW
   * - longest scan chain (lane, head, top)
     - 336, 310, 355 flops
     - 338, 312, 358 flops
   * - SLVT share (lane, head, top)
     - 0.1%, 0%, 1.0%
     - 1.4%, 3.3%, 7.1%

The partitions' DEFs are byte-identical to run 016's, so their figures
are those of run 016; the top's differ from run 016 by the five swapped
cells alone.

Hand-off
--------

``make handoff`` with ``HANDOFF_REVISION`` 975, 940, 940p and 940b then
wrote the four hand-offs from this build, in 24, 20, 22 and 18 s. Each
manifest read "Signed off: every level" and named commit 7770d1c with no
uncommitted changes, after runs/signoff.csv, which ``--record`` had
changed, was set aside. The DEF and netlist hashes of the three released
revisions equal run 015's, every one (compared by script with run 015's
table). The base revision's manifest read "unknown revision" in its
title, so the manifest script got the revision's name (25c836d), and its
hand-off was written again at commit 35153c3, which changes no design,
constraint or layout file against 7770d1c; that manifest names 35153c3.
SHA-256 prefixes of the base revision's files:

========  ================  ================
Level     DEF               Netlist
========  ================  ================
mre_lane  438064d450422e10  25906c8ecbd27745
mre_head  17d8186452603bcf  ca327c066937f585
mre_top   51a3507941320f48  679ea9585b8447e4
========  ================  ================

``make check-handoff-pins`` (37c094a, run at 35153c3 in this build)
compared the base revision's top abstract with each released one::

  compare-lef-pins: mre_top: size 396.144 x 263.25 and 1052 pins with 1122 shapes equal to build/handoff/975/mre_top/mre_top.lef, pass
  compare-lef-pins: mre_top: size 396.144 x 263.25 and 1052 pins with 1122 shapes equal to build/handoff/940/mre_top/mre_top.lef, pass
  compare-lef-pins: mre_top: size 396.144 x 263.25 and 1052 pins with 1122 shapes equal to build/handoff/940p/mre_top/mre_top.lef, pass

Its cases reject a moved pin, a pin on another layer, a renamed pin, a
larger outline, a changed direction, a missing macro and an unreadable
rectangle (``make check-handoff-pins-case``, in CI).

Lane overflow, second and third attempts
----------------------------------------

A whole new global route of the lane's repaired netlist (its
5_1_grt.odb, the flow's layers and capacity adjustment of 0.15), in a
scratch session of the working checkout, ended at the same 2 tracks on 2
edges with 30 and with 100 congestion iterations. So the demand comes from
the repairs' cells and wires and not from the incremental route. Both
edges lie at x 49 to 54 um, y 34 to 35 um; the window of x 44 to 60 um
and y 30 to 39 um around them holds 581 logic cells, 15 repair buffers
and no hold buffer. The first route of the same placement has no
overflow.

The third attempt lowered the placement density there. In a trial build
of the lane alone, from commit 22b3151 in a separate checkout and build
folder, not kept, the lane's floorplan script ended with a partial
placement blockage::

  set units [$block getDbUnitsPerMicron]
  set trial_blockage [odb::dbBlockage_create $block [expr {45 * $units}] [expr {30 * $units}] [expr {60 * $units}] [expr {39 * $units}]]
  $trial_blockage setMaxDensity 50

A first try from x 44 um stopped detailed placement (DPL-0033): 17 tap
cells of the column at x 44.8 um stood under it. From x 45 um the lane
went through global routing with 1 track over on 1 edge after the first
route and 1 at the end, at x 40 to 41 um, y 27 to 28.5 um: next to the
blockage, where the cells that it pushed out stand. The repairs put in
586 hold buffers, as before, and setup at SS read +10.5 ps on the global
routes. It missed, and the released lane's settings stay as they are.

Release bars
------------

After the hand-offs, sign-off ran for every level of the base revision
with its release bars (``signoff run signoff/LEVEL_940b.toml --release``),
each whole, one at a time, in this run's build at commit 35153c3, each
with its own ``--out``. These add the record check, which compares every
figure with runs/signoff.csv, and leave nothing open. Every run gave
SIGNOFF PASS, with 30, 30 and 31 checks passing (4, 4 and 3 not
applicable: antenna, rebuilt, faults, and levels at the partitions), in
518, 260 and 1,804 s; the record check passed 54 items at each level.
The same runs for the three released revisions followed in
turn; those that ended before this record was written are listed under
*Released revisions' release bars* below.

Released revisions' release bars
--------------------------------

``signoff run signoff/LEVEL.toml --release``, then the same for
``LEVEL_940.toml`` and ``LEVEL_940p.toml``, ran one at a time in this
run's build after the base revision's, each with its own ``--out``. Those
that ended before this record was written, all nine:

=============  ============  ======  ========================================  =======
Configuration  Verdict       Passed  Not applicable                            Time
=============  ============  ======  ========================================  =======
mre_lane       SIGNOFF PASS  29      frozen, antenna, rebuilt, levels, faults  360 s
mre_head       SIGNOFF PASS  30      antenna, rebuilt, levels, faults          174 s
mre_top        SIGNOFF PASS  30      frozen, antenna, rebuilt, faults          1,433 s
mre_lane_940   SIGNOFF PASS  30      antenna, rebuilt, levels, faults          349 s
mre_head_940   SIGNOFF PASS  30      antenna, rebuilt, levels, faults          162 s
mre_top_940    SIGNOFF PASS  31      antenna, rebuilt, faults                  1,351 s
mre_lane_940p  SIGNOFF PASS  30      antenna, rebuilt, levels, faults          414 s
mre_head_940p  SIGNOFF PASS  30      antenna, rebuilt, levels, faults          214 s
mre_top_940p   SIGNOFF PASS  31      antenna, rebuilt, faults                  1,541 s
=============  ============  ======  ========================================  =======

Every one of them gave SIGNOFF PASS, with the check counts of run 015's
release bars.

Not run or unmet
----------------

- Global-route overflow at the end of the base revision's global routing:
  lane 2 and top 44 tracks, which detailed routing clears (signoff/pending,
  three attempts at the lane, the best 1 track, and five at the top).
- The mutant survivors listed in runs 015 and 016 stand.

The base revision's layout as this run drew it, spare groups in red and,
at the top, the version ties:

.. image:: img/017_mre_lane_940b.png
   :width: 240

.. image:: img/017_mre_head_940b.png
   :width: 240

.. image:: img/017_mre_top_940b.png
   :width: 480
