012 Release 1.0: both revisions from a clean checkout
=====================================================

Release 1.0 is commit 843396d. ``make signoff`` ran once on a clean clone
of it, with build/ a link to an empty folder, on 4 threads for the
partitions and 8 for the top. It synthesized and laid out every level at
975 ps, signed each off whole with ``--record``, ran the flow against
sign-off, the boundary table, the own checks and their bad inputs, and then
``make signoff-940``: one ECO round of each level from those databases, the
equivalence checker on each round's netlist, the 4% budget, whole sign-off
of each level at 940 ps with ``--record``, flat timing and the IR split at
940 ps. It took 127 minutes. ``make handoff`` and ``make handoff
HANDOFF_REVISION=940`` then wrote both hand-offs from these results in one
minute.

Every whole sign-off run gave SIGNOFF PASS, and the rounds' own runs of
sign-off's frozen and timing checks passed. ``make signoff`` ended with exit
status 2 on one own check alone, flat setup through the hierarchy at
975 ps, -15.3 ps on ``ing0_valid`` into the head, as in run 010. The
975 ps revision is therefore not signed off. The 940 ps revision is, with
every own check passing.

Each level's routed DEF at 975 ps came out byte for byte as in run 010,
and ``--record`` left runs/signoff.csv unchanged at every level of both
revisions, so every sign-off figure equals those of runs 010 and 011.
The top's round netlist came out byte for byte as run 011's.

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
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ECO round 1 (``make check-eco-budget``)
     - 2 resized of 763 allowed
     - 30 resized of 237
     - 162 resized of 605
   * - round netlist against the RTL (equivalence checker)
     - equivalent, 8 s
     - equivalent, 2 s
     - equivalent, 3 s
   * - sign-off at 940 ps
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, 975 / 940 ps
     - +5.5 / +1.6 ps
     - +4.7 / +7.7 ps
     - +3.9 / +0.7 ps
   * - hold at FF, 975 / 940 ps
     - +4.0 / +2.6 ps
     - +9.1 / +8.3 ps
     - +0.9 / +0.9 ps

The top's round is the first to be proved by the equivalence checker
inside ``make signoff``. The checker's reference boxes the partitions, so
it compares the top's 209 outputs and the 2,075 pins that drive the
partitions (commit 47a5bae). Sign-off's own equivalence check passed at
every level as well.

Own checks, as make printed them::

  check-flow-signoff: pass
  check-scan: mre_lane: all 15 chains ok
  check-vt: mre_top: utilization 61.8% (band 58% to 66%), SLVT 0 of 11957 cells 0.0% (at most 28%), ok
  check-latency: pass
  check-ir-split: pass
  check-flat: MISS SS: setup slack -15.336 ps (at least 0)
  check-flat: FAIL
  check-eco-budget: pass
  check-flat: SS: setup slack 0.713 ps (at least 0) from u_table.op_table[2]$_DFF_P_/QN to u_table.result[55]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.955 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 58.440 ps (at most 100), ok
  check-flat: FF: hold slack 0.948 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass

The first ``check-flat`` lines are the 975 ps revision's, the last ones
the 940 ps revision's. Scan shift, four-state reset of RTL and netlists,
Vt share, lane latency and the throughput case passed, and every bad input
of the own checks was rejected.

The 940 ps revision after its rounds. No cell moved, so the pictures match
run 010's.

.. image:: img/012_mre_top_940.png
   :width: 480

.. image:: img/012_mre_head_940.png
   :width: 240

.. image:: img/012_mre_lane_940.png
   :width: 240

Hand-off
--------

Both manifests name commit 843396d with no uncommitted changes and read
"Signed off: every level", each level's sign-off run having judged the DEF
that the hand-off carries. That line speaks of sign-off runs alone. The
975 ps revision's flat miss stands in the README and in signoff/pending.

Release bars
------------

After ``make signoff``, sign-off ran once more for every level of both
revisions with its release bars (``signoff run signoff/LEVEL.toml
--release`` and ``signoff/LEVEL_940.toml --release``, each whole, one at a
time, in the same build). These add the record check, which compares
every figure with runs/signoff.csv, and leave nothing open. Every run gave
SIGNOFF PASS:

=========  ===============================  ===============================
Level      975 ps                           940 ps
=========  ===============================  ===============================
mre_lane   29 checks, 8 min                 30 checks, 10 min
mre_head   29 checks, 2 min                 30 checks, 3 min
mre_top    30 checks, 37 min                31 checks, 35 min
=========  ===============================  ===============================

Sign-off does not read the project's flat timing check, so the 975 ps
revision passes the release bars and still misses that check.

Mutants
-------

The top's sign-off drew the same mutants as before and caught 30 of 30
and 19 of 20 in control logic. The survivor is number 110: the term
``~reset_n`` of a counter's clock-gate enable held at 1, so that the
counter's clock runs every cycle. The counter then loads its own value
whenever the real enable is low, because neither an event nor a clear is
pending and reset is not asserted, so no port of the block can tell the
two apart. Only a check of the gate's activity could catch it, and the
testbench has none. This is reasoning, not a proof; the mutation step did
not prove it equivalent.

Not run or unmet
----------------

- Flat setup at 975 ps misses by 15.3 ps (DR12). Three attempts, recorded
  in run 010, did not close it.
- Global-route overflow of the head (271 tracks) and the top (129), which
  detailed routing clears (DR13).
- ``make signoff`` does not run sign-off with its release bars; the
  release runs above were started by hand with the commands given.
