015 Release 1.2: all three revisions from one clean build
==========================================================

Release 1.2 is commit 55c8f0a. It adds the 940 ps revision with source
LAG pruning (run 014) to the two revisions of release 1.1. Run 014 signed
that revision off on run 013's databases; this run builds and judges all
three revisions from the sources in one command.

``make signoff`` ran once on a clean clone of 55c8f0a, with build/ a link
to an empty folder, on 4 threads for the partitions and 8 for the top. It
started at 01:14 UTC and exited with status 0 at 03:52 UTC, after 158
minutes. Every whole sign-off ran with ``--record``, one at a time.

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
   * - round at 975 ps, against the RTL
     - none
     - 6 of 237, equivalent (1 s)
     - none
   * - round at 940 ps, against the RTL
     - 2 of 763, equivalent (6 s)
     - 24 of 237, equivalent (2 s)
     - 162 of 605, equivalent (3 s)
   * - rounds with pruning, against the changed RTL
     - 398 of 763, equivalent (5 s)
     - none (the 940 ps database)
     - 24 of 605, equivalent (2 s)
   * - rounds with pruning, against the frozen RTL
     - not equivalent (13 s), as required
     -
     - not equivalent (6 s), as required

The checks that sign-off found not applicable, as this run's log gives them:
antenna (the kit has no antenna rules), rebuilt (no such view is
listed), faults (no fault is listed for the run), record (figures written,
not compared, under ``--record``), levels at the partitions (no macro is a
hardened block), and frozen at the 975 ps lane and top, whose
configurations freeze nothing because they keep the flow's databases.

``--record`` left runs/signoff.csv unchanged: every figure that sign-off
writes, at every level of every revision, is the same as in runs 013 and
014. The setup, hold, power, IR, cell and bench figures of the README are
those that this run wrote, equal to those of runs 013 and 014.

Coverage and mutants are not among the recorded figures. Read from this
run's reports, they are as in runs 013 and 014: through the top, 100% of
lines and 99.6% of branches (the one branch missed is the reset
synchronizer's, ``mre_reset_sync.sv`` line 26), mutants 30 of 30 and 19 of
20 in control logic, in every revision; with pruning, 30 of 30 and 20 of
20 at the lane, and 29 of 30 and 20 of 20 at the head.

The layouts of the revision with pruning, drawn again with ``make
image-940p`` from this build, came out byte for byte as run 014's
pictures (runs/img/014_mre_lane_940p.png and the head's and the top's), so
no new picture is committed; the 975 ps pictures of run 013 and the 940 ps
pictures of run 012 stand for the other revisions. The DEFs and netlists of
runs 013 and 014 were not kept, so they could not be compared byte for
byte; the hand-off manifests below now give their SHA-256 prefixes for
the next run to compare.

The revision with pruning as this run drew it, the cells that the change
added marked in red, the head having none (the same files as run 014's):

.. image:: img/014_mre_lane_940p.png
   :width: 240

.. image:: img/014_mre_head_940p.png
   :width: 240

.. image:: img/014_mre_top_940p.png
   :width: 480

Own checks, as make printed them::

  check-flow-signoff: pass
  check-flat: SS: setup slack 11.134 ps (at least 0) from u_counters.event_q[6]$_SDFF_PP0_/QN to u_counters.g_counter[6].value[31]$_SDFF_PP0_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.907 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 58.381 ps (at most 100), ok
  check-flat: FF: hold slack 0.962 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass
  check-eco-budget: pass
  check-flat: SS: setup slack 0.713 ps (at least 0) from u_table.op_table[2]$_DFF_P_/QN to u_table.result[55]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.955 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 58.440 ps (at most 100), ok
  check-flat: FF: hold slack 0.948 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass
  check-eco-budget: mre_lane_940p: round 1 (build/eco_signoff/mre_lane_940p_2/report.json, frozen pass): added 287, removed 18, resized 92, moved 1, 398 of 763, ok
  check-eco-budget: mre_top_940p: round 1 (build/eco_signoff/mre_top_940p_1/report.json, frozen pass): added 4, removed 0, resized 20, moved 0, 24 of 605, ok
  check-eco-budget: pass
  check-flat: SS: setup slack 4.012 ps (at least 0) from scan_in[58] to u_lane3/in_kind[0]$_DFF_P_/SI, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.530 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 57.517 ps (at most 100), ok
  check-flat: FF: hold slack 0.963 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass

The first group is the 975 ps revision's, the second the 940 ps
revision's and the third the revision with pruning. The flow's routed
timing stayed within 1.35 ps of sign-off's at every level, mode and
corner (largest gap at the head's setup at SS). Scan shift through every
chain, four-state reset, Vt share and lane latency passed on the first
two revisions and, on the rounds' netlists, on the revision with pruning
(lane 15 chains of 335 or 336 flops, top 7 chains of 182 to 355). Every
bad input of the own checks was rejected, both throughput cases
included, and the released and the changed testbench each failed on the
other revision's RTL, as they must. The changed bench's sustained
workload carried 256 pruned slots, with copy and intake rates of 100.

Hand-off
--------

``make handoff``, ``make handoff HANDOFF_REVISION=940`` and ``make
handoff HANDOFF_REVISION=940p`` then wrote the three hand-offs from this
build, in 17, 18 and 20 s. Each manifest names commit 55c8f0a with no
uncommitted changes and reads "Signed off: every level". ``--record`` had
changed nothing, so the tree was clean without setting anything aside.
SHA-256 prefixes from the manifests (the GDS files carry their write date,
so only DEFs and netlists are given):

=========  ========  ================  ================
Revision   Level     DEF               Netlist
=========  ========  ================  ================
975        mre_lane  20e2e7815552148c  022e18f0bc73499e
975        mre_head  806ce7cfc27b319b  397ee50df09bf18f
975        mre_top   f020f428d1f99409  46883e30346502e6
940        mre_lane  35d681eca57241b9  c7443d96617a8a60
940        mre_head  aff6f474368129bd  6807b0e819da1ae3
940        mre_top   874b2988223e5f3a  2e8523d900850755
940p       mre_lane  024d03e9b44a4c5d  39ebdcc7cbd286cf
940p       mre_head  aff6f474368129bd  6807b0e819da1ae3
940p       mre_top   a10434363ee13c0c  0e578208df730810
=========  ========  ================  ================

The head's files are the same in the 940 ps revision and the revision with
pruning, as they must be: the head keeps its 940 ps database.

Release bars
------------

After the hand-offs, sign-off ran once more for every level of every
revision with its release bars (``signoff run signoff/LEVEL.toml
--release``, and the same for ``LEVEL_940.toml`` and ``LEVEL_940p.toml``),
each whole, one at a time, in this run's build, each with its own
``--out``. These add the record check, which compares every figure with
runs/signoff.csv, and leave nothing open. Every run gave SIGNOFF PASS:

=================  =========  =========  =========
Revision           mre_lane   mre_head   mre_top
=================  =========  =========  =========
975 ps             29 checks  30 checks  30 checks
940 ps             30 checks  30 checks  31 checks
940 ps, pruning    30 checks  30 checks  31 checks
=================  =========  =========  =========

They took 6, 2 and 19 minutes at 975 ps, 5, 2 and 22 at 940 ps, and 6, 3
and 25 with pruning. The clean-clone CI of commit b997e08 ran beside the
first of them.

Not run or unmet
----------------

- Global-route overflow of the head (271 tracks) and the top (129), which
  detailed routing clears (DR13).
- ``make signoff`` runs no release bars; the runs above were started by
  hand, in this run's build.
- Mutant 1 of the head's draw and mutant 110 at the top survive, as in
  runs 013 and 014. A trial of the equivalence checker in its reset mode
  on mutant 1 (both resets held 8 cycles, both clocks, the lanes boxed)
  reported a difference at ``s_axi_rdata[0]`` in frame 49 with an
  incomplete witness, whose trace is not consistent with the RTL (the
  head's read data change with no read valid). It neither proves nor
  refutes the mutant, and it is not part of the project's targets.
