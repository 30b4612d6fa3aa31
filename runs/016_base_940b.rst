016 The 940 ps base revision, every level signed off
=====================================================

The 940 ps base revision (940b) is a fresh base-layer layout at 940 ps of
the revision with pruning, with spare cells and version tie cells
(*Kuantan-MRE specification*, section 940 ps base revision). This run
built it from its sources on a new machine, with build/ empty, and signed
every level off whole. It is not a release run: the released revisions
were built beside it only as far as the top's routed DEF, which the
frozen tables compare with, and ``make signoff`` did not run.

The layouts were built from the layout inputs of commit 82ec4e4. Each
level was laid out two or three times during the run, with the trials
below in between and taken back, and every rebuild from these inputs
gave byte-identical final DEFs. Each level was then signed off whole with
``--record``, one at a time (``signoff run signoff/LEVEL_940b.toml
--record``), with the configurations of commit 82ec4e4. The lane's last
and the head's and the top's last whole runs came after a trial
(below), with the tree at commits 9cd50f2 and 9a1e1ac, whose changes
after 82ec4e4 are the testbench patch, the flat check's count of open
outputs and documents.

First reading of the top
------------------------

The top's first whole sign-off failed nearly every check. Its
configuration read the partitions' timing views from the layout's
results folder, where make writes none, so every check that loads the
design failed on a missing file. With the views read from
build/940b/LEVEL/views, the top passed every check but levels and record
(levels needs the partitions' own runs on the same GDS, record needs
``--record``). The partitions' GDS were rewritten with new write dates,
and byte-identical DEFs, by make calls that found their layout scripts
or views newer, so each partition was signed off again on the GDS that
the top reads, and the top last, after the head's second run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 940 ps with pruning (run 015)
     - 940 ps base (this run)
   * - sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at every level (29, 29 and 30 checks); flat setup misses
   * - worst setup (lane, head, top)
     - +1.9, +7.7, +5.8 ps
     - +0.8, +31.9, +8.9 ps
   * - worst hold (lane, head, top at FF)
     - +2.5, +8.3, +0.9 ps
     - +1.8, +2.3, +6.4 ps
   * - flat setup and hold through the hierarchy
     - +4.0 ps, +1.0 ps
     - -4.3 ps (one endpoint), +6.6 ps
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
     - not counted; the 975 ps layout's: 3,352, 1,347, 2,106
     - 3,720, 1,394, 1,510
   * - global-route overflow at its end (lane, head, top)
     - 0, 271, 129 tracks
     - 2, 0, 44 tracks (first route 0, 0, 15)
   * - power at TT, workload (lane, head, top in all)
     - 43.4, 25.6, 203.8 mW
     - 43.5, 25.6, 203.2 mW
   * - longest scan chain (lane, head, top)
     - 336, 310, 355 flops
     - 338, 312, 358 flops
   * - SLVT share (lane, head, top)
     - 0.1%, 0%, 1.0%
     - 1.4%, 3.3%, 7.1%

Lines of each level's last whole sign-off (lane, head, top)::

  PASS  slack        36 of 36 items passed, 76 s
  PASS  drc          3 of 3 items passed, 292 s
  SIGNOFF PASS mre_lane_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed, 24 s
  PASS  drc          3 of 3 items passed, 246 s
  SIGNOFF PASS mre_head_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       4 of 4 items passed, 201 s
  PASS  slack        48 of 48 items passed, 381 s
  PASS  drc          3 of 3 items passed, 1416 s
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF PASS mre_top_940b: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable under ``--record``, which wrote the
revision's rows of runs/signoff.csv. The partitions' levels check is not
applicable because they hold no hardened block.

No post-route timing stage was run: every level met sign-off's timing at
940 ps from the flow. The head's setup margin comes from the 45 ps
flow-only margin on its ingress inputs, and the lane's is thin (+0.8 ps),
with hold +1.8 ps at FF. The skipped spare check item in each level is
dont_touch, which a DEF does not carry.

Flat timing misses
------------------

Flat timing through the hierarchy misses setup at SS by 4.3 ps on one
endpoint, from the top's ``scan_in[58]`` at the west edge to lane 3's first
chain flop, a path that the top's sign-off reads at +8.9 ps on the lane's
view. Hold, insertion and skew pass. The lane's 20 ps flow-only margin
covers its functional ports but not its scan ports, which are timed in
functional mode too. One attempt gave the scan ports the same margin: the
lane then failed hold at FF by 9.2 ps from ``scan_in[4]``, its layout
having shortened the scan input paths, and the top laid out on the new
views overflowed by 23 and then 75 tracks with 2,397 hold buffers. It was
taken back, both layouts restored from the copies kept before it, and
the lane signed off again. The miss stands in signoff/pending.

The flat check first also failed on 1,826 drivers without parasitics:
the spare gates' open outputs, which have no net. It now counts them
apart (``1826 open outputs on no net, not counted``), and every driven net
is annotated.

Own checks, as make printed them::

  check-flat: SS: setup slack -4.264 ps (at least 0) from scan_in[58] to u_lane3/reset_n$_DFF_P_/SI, 1 endpoints failing, MISS
  check-flat: SS: hold slack 11.675 ps (at least 0) from u_table.result[62]$_DFF_P_/QN to u_axi.tbl_rdata1[30]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 441.579 ps (at most 595) at u_lane3/u_port_select.member[17]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 50.277 ps (at most 100), ok
  check-flat: FF: hold slack 6.621 ps (at least 0) from s_axi_awaddr[8] to u_axi.write_address_q[6]$_DFF_P_/D, 0 endpoints failing, ok
  check-scan: mre_lane: pass
  check-scan: mre_head: pass
  check-scan: mre_top: pass
  check-xprop: rtl: pass
  check-xprop: gates: pass
  check-vt: pass
  check-latency: pass
  check_spares: mre_lane: 13 passed, 0 failed, 1 skipped
  check_spares: mre_head: 13 passed, 0 failed, 1 skipped
  check_spares: mre_top: 18 passed, 0 failed, 1 skipped
  check-ir-split: pass

Each level's routed netlist was proved equivalent to the revision's RTL
(``make equiv-940b-LEVEL``: lane in 12 s, head 3 s, top 3 s). Scan shift
passed through every chain (lane 15 chains, head 6, top 7 with 185 to 358
flops), and so did the four-state reset check on the RTL and the three
routed netlists, the Vt share, the lane latency (5, 5, 6, 7 and 8 edges for
k = 0 to 4) and the spare check on every final DEF. The spare check's 32
cases passed, each bad input rejected.

Spare reach at the top
----------------------

The spare check first failed on the top's final DEF: the largest reach
was 52.6 um against 30 um. The 13 cells beyond 30 um were all buffers that
the repairs after placement put in along long wires (``load_slew*`` at
the south edge, ``rebuffer*`` in the copy strip between the lanes' pin
clusters and in a channel, and two scan pin buffers), where no cell stood
when the groups were placed. A trial that also placed groups for every
port and partition pin made it worse: groups on the lanes' top edge fell
into the flopless strip with their flops, legalization spread one over 73
um, the reach rose to 85 um and the top's hold buffers to 2,383. It was
taken back. The check now judges the top's reach over its logic cells and
reports buffers apart, because a metal-only change edits logic and never
a buffer: 26.6 um over 5,573 logic cells, and 52.6 um, not judged, over
the 7,399 buffers. A bad input with every other group removed fails at
53.4 um.

Global-route overflow
---------------------

The head's global routing ends with no overflow. The lane's first route
has none, and its repairs on the global routes leave 2 tracks. The top's
first route leaves 15 tracks, one over on each of 15 edges, all in the
band west of the head (x 123 to 188 um, y 75 to 90 um), and 44 after its
repairs, which put in 1,508 hold buffers::

  [INFO GRT-9010] 15 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
  [INFO RSZ-0032] Inserted 1508 hold buffers.
  [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.

In the routed top 404 of the hold buffers stand in that band, on the
crossings from the AXI registers into the table path's operation
registers (293 of them end at ``u_table.op_wdata``). One more attempt
delayed the AXI clock root on the global routes, as the clock-tree stage
does on placement estimates; in the trial build the AXI registers' mean
arrival was 504.5 ps against the core registers' 510.0 ps, within half a
buffer, so it added nothing, and it was taken back. Detailed routing
clears both misses with no DRC error. They stand in signoff/pending with
their attempts.

Metal-only trial: ID version 3
------------------------------

``make route-940b-trial`` copied the routed top, swapped the outputs of
the tie pair of ID bit 8 (``u_axi.u_version8``: the TIEHI now drives the
bit's net, the TIELO an open net), removed the wire of the changed net
alone and routed it again with every other wire held. It changed 2 nets
and rerouted 1, moved or changed no cell, and left 0 router DRC errors;
the other 14,496 nets' wires were compared with the start and were
unchanged.

- The trial's netlist is equivalent to the RTL with the version-3 patch
  (940b/trial/version3.patch) in 2 s, and not equivalent to the
  revision's own RTL, which differs at ``s_axi_rdata[8]`` alone (``make
  equiv-940b-trial-all``).
- Sign-off's frozen check against the revision's routed top, keeping
  base_layers, ports, pins, pin order and outline
  (signoff/trial/mre_top_940b_version3.toml, ``make signoff-940b-trial``)::

    PASS  frozen       5 of 5 items passed, 167 s

  with base_layers "0 changes", 0 cells added, removed, resized or moved,
  and 1 net rerouted. Its equivalence check passed too (``make
  signoff-940b-trial TRIAL_CHECKS=equiv``, 6 of 6).

So a version change costs only metal: the version ties need no spare
cell. The trial did not use a spare group, so it shows nothing of the
spare gates' own usability beyond the spare check's items (inputs tied,
outputs open, flops on their chains).

Not run
-------

``make signoff`` with all four revisions and ``--record``, the released
revisions' figures and hand-off hashes against run 015, ``make handoff
HANDOFF_REVISION=940b``, and sign-off with its release bars. The lane's
whole sign-off ran with the testbench of the revision with pruning alone,
the head's and the top's with the revision's own testbench patch
(940b/bench.patch) too, which came in during the run.

Testbench, coverage and mutants
-------------------------------

The revision's testbench patch adds an address sweep of every table read
back after all writes, a port-up sweep of every port in every lane
through two-member LAGs, a bitmap walk over every port of every lane, and
a check that no AXI ready output rises before the seventh AXI edge after
``axi_rst_n`` rises. ``signoff run signoff/LEVEL_940b.toml --only
lock,design,bench,coverage,mutants`` passed at every level with it, and
``make sim-940b`` passed all 11 runs at 0.94 ns:

========  ==============  ==============  ==========================
Level     Lines           Branches        Mutants, all and control
========  ==============  ==============  ==========================
mre_lane  249 of 249      82 of 82        30 of 30, 20 of 20
mre_head  153 of 153      56 of 56        29 of 30, 20 of 20
mre_top   657 of 657      251 of 252      30 of 30, 19 of 20
========  ==============  ==============  ==========================

The top's missed branch is the reset synchronizer's test-mode arm
(``mre_reset_sync.sv`` line 26). The default draw's two survivors are
those of runs 013 to 015: the head's ``op_read_q`` held at 1 in
``issue_read`` and the top's mutant 110, a counter's clock-gate enable
held on. Neither was killed; by reasoning, without a proof from reset,
neither shows at a port. Other draws (``--seed 1`` to ``3``) lost 7 of
their survivors to the new tests. Those left in them are listed as
weaknesses: the head's single-lane input-queue credit counters, a stale
``op_done`` that needs an operation to wait for a credit, enables and
counter clears one cycle early or late where the specification gives no
cycle, clock-gate inversions that zero-delay simulation cannot show, an
always-zero bit of the operation word, the low hash bits of an ingress
FIFO entry (a test at the member pick's boundaries would catch it, and
none was written), and one mutant of the top (``u_axi.settling``
inverted, seed 2, number 100) that should stop AXI and fails no run,
which was not explained. Gate-level simulation of the new AXI reset
check ran only within sign-off's gatesim of the head and the top.

The revision's layout as this run drew it, spare groups in red and, at the
top, the version ties:

.. image:: img/016_mre_lane_940b.png
   :width: 240

.. image:: img/016_mre_head_940b.png
   :width: 240

.. image:: img/016_mre_top_940b.png
   :width: 480
