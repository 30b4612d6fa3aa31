018 Base revision: three tests for surviving mutants
=====================================================

Other draws of sign-off's mutant check (``--seed 1`` to ``3``) on the
940 ps base revision left survivors that run 016 listed as weaknesses.
Three of them are caught by the tests below, which the revision's bench
patch (940b/bench.patch) adds. The released benches and every design,
constraint and layout file are unchanged.

``make signoff-940b`` then ran in the working checkout at commit 445d90d,
on 4 threads for the partitions and 8 for the top, from 07:43 to 08:25
UTC, and exited with status 0. Make found the lane's layout older than
some of its inputs by date, which input was not traced, and laid out
every level again, with the top's post-route stage. The inputs were the same as release 1.3's, and so were
the results: the final DEFs of all three levels, the lane's abstract and
the top's netlist are byte for byte those of run 017's clean build. The
layout pictures drawn from them (``make image-940b``) are run 017's, byte
for byte, so none is added here.

Tests
-----

AXI reset with a table read held in the core (seed 2, top, number 100).
The mutant toggles ``settling`` in the AXI port while the core's table
engine is busy, instead of holding it, so the port may take a new table
read while the old one is still outstanding in the core, and the old
read's acknowledge then answers the new read with the old entry. Run 016
described this mutant as one that should stop AXI, which was wrong. The
old bench phase let the old read finish before the next table read was
asked for. The reset run now holds a table read behind k = 4 work, cuts
it with the shortest AXI reset (4 AXI cycles), and starts a read of the
entry that TBL_ADDR names after the reset inside the reset, so that it
goes out as soon as the port allows. That read must return its own entry,
and a bench error is raised if it was taken at the earliest AXI edge,
where no old read would have been held. On the RTL it is taken on AXI
edge 13 and 14 after the reset pin rises, at two phases. A copy of the
RTL with the mutation made by hand fails the phase:

.. code-block:: text

   BENCH FAIL edge 13769: the table read of group 0's LAG list taken on AXI edge 7 after the AXI reset returned 70077a9f, the data of the lane 2 bitmap read that the reset cut

The old read outlasts the earliest edge at which the port could take the
new one by about 10 core cycles. A change that shortens the core's table
read would close that window, and the bench error above would then fire.

Hash sweep at the member pick's boundaries (seed 2, head, number 12).
The mutant holds bit 3 of entry 0 of ingress FIFO 3 at 0, which is
hash bit 3. The lane picks member ``(hash[15:0] x live count) >> 16``, so
a hash bit only matters next to a pick boundary, and never with a power
of two of live members. The port-up run now sends, through each link,
four descriptors in a row for every bit of hash[15:0] and both of its
values, each hash drawn next to a boundary k x 65536 / 3 of a LAG with
three live members in three lanes, so that flipping the bit moves the
pick. The scoreboard checks the port and lane of every copy. The hand
mutant fails with ``lane 3: copy 533e99e7ef of handle 14cfa679 link 3
group 760, which has no copy left in this lane``.

Latency behind a descriptor without copies (seed 1, head, number 24).
The mutant holds bit 3 of lane 0's input-queue credit counter at 1, so
the counter wraps to 0 when its last credit returns and the grant waits
one edge. The latency run now sends a timed descriptor 1 to 12 edges
after one of a valid group with no LAG and no bitmap port, on every link,
and checks its first copy's latency exactly. The hand mutant fails with
``lane 0: first copy of handle 1142f60a link 2 group 41 (k = 1) came 10
edges after the transfer, specified 9``.

``make sim-940b`` passed all 11 runs with the three tests. They lengthen
three runs of the top's bench, as sign-off ran them:

=========  ===========  ===========
Run        Run 017      Run 018
=========  ===========  ===========
reset      14,569       15,421
port_up    33,329       34,115
latency    9,463        12,273
=========  ===========  ===========

Mutant draws
------------

Each draw was run with ``signoff run signoff/LEVEL_940b.toml --only
mutants --seed N``, before the tests (on commit 78d581f's bench) and
after them (commit 445d90d), in the working checkout. All mutants, then
control mutants, caught:

=====  ====  =======================  =======================
Level  Seed  Before                   After
=====  ====  =======================  =======================
lane   1     30 of 30, 19 of 20       30 of 30, 19 of 20
lane   2     29 of 30, 20 of 20       29 of 30, 20 of 20
lane   3     30 of 30, 20 of 20       30 of 30, 20 of 20
head   1     26 of 30, 19 of 20       27 of 30, 19 of 20
head   2     29 of 30, 20 of 20       30 of 30, 20 of 20
head   3     29 of 30, 20 of 20       29 of 30, 20 of 20
top    1     30 of 30, 20 of 20       30 of 30, 20 of 20
top    2     28 of 30, 19 of 20       28 of 30, 20 of 20
top    3     29 of 30, 20 of 20       29 of 30, 20 of 20
=====  ====  =======================  =======================

The default draw is as in run 017: lane 30 of 30 and 20 of 20, head 29
of 30 and 20 of 20, top 30 of 30 and 19 of 20, with the survivors that
the README lists.

The ten survivors left in these draws fail no test. The reasons below
rest on reading the RTL. The first two were also simulated: a copy with
the mutation made by hand, and a probe, passed all 11 runs.

- Head, seed 1, 20 (``iq_nonzero[3]`` held at 1): every lane frees its
  input-queue item on the same cycle, since each sees the same broadcast
  and nothing stalls its resolver, so the four counters always hold the
  same value. The probe never saw the lanes' frees differ.
- Head, seed 1, 100 (``op_done`` held after an operation): an operation
  answered early is still granted before any later descriptor, so a
  descriptor sent after the response sees the new entry. In the probe an
  operation waited at most 4 cycles for a credit, and the next one came
  at least 8 cycles after it.
- Head, seed 1, 14 (``enable_q`` held at 1): ``ingN_ready`` rises one edge
  earlier after CTRL.ENABLE is set. The specification gives no edge for
  it.
- Head, seed 3, 12: bit 85 of a table operation's word, which no lane
  reads.
- Top, seed 2, 13 (``ctrl_write_q`` never reset): CTRL.ENABLE is written
  on both cycles of the AXI strobe with the same value.
- Top, seed 3, 17 (``clear_write_q`` inverted): a counter clear acts on
  the second cycle of its strobe instead of the first. The specification
  gives no cycle for it.
- Lane, seed 1, 101 (``read_r2`` without its reset): it follows a table
  read one cycle later and is cleared by the next cycle. The top's table
  engine, reset with it, takes no lane answer while idle.
- Head, seed 1, 3; top, seed 2, 16; lane, seed 2, 27: a clock gate's
  clock inverted, which a zero-delay simulation cannot show.

Sign-off
--------

SIGNOFF PASS at every level, with the checks of run 017:

========  ======  =====================================================
Level     Checks  Bench, coverage and mutants
========  ======  =====================================================
mre_lane  29      249 of 249 lines, 82 of 82 branches, 30 of 30 and
                  20 of 20
mre_head  29      153 of 153 lines, 56 of 56 branches, 29 of 30 and
                  20 of 20
mre_top   30      657 of 657 lines, 251 of 252 branches, 30 of 30 and
                  19 of 20
========  ======  =====================================================

Gate-level simulation passed every run of the bench on the synthesized
and the final netlists of each level, from three random starts and from
all ones. Equivalence of each level to the revision's RTL, the own checks
with their bad inputs, flat timing and the IR split passed, with run
017's figures. ``--record`` changed no figure in runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS mre_lane_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_head_940b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mre_top_940b: 30 passed; not applicable: antenna, rebuilt, faults, record
   check-flat: SS: setup slack 1.448 ps (at least 0) from u_lane3/in_desc[10]$_DFF_P_/QN to scan_out[58], 0 endpoints failing, ok
   check-flat: SS: core_clk insertion 441.579 ps (at most 595) at u_lane3/u_port_select.member[17]$_DFF_P_/CLK, ok
   check-flat: SS: core_clk skew 50.277 ps (at most 100), ok
   check-flat: FF: hold slack 6.621 ps (at least 0) from s_axi_awaddr[8] to u_axi.write_address_q[6]$_DFF_P_/D, 0 endpoints failing, ok

Sign-off with its release bars (``signoff run signoff/LEVEL_940b.toml
--release``, one level at a time, each with its own ``--out``) then gave
SIGNOFF PASS at the lane, head and top with 30, 30 and 31 checks, as in
run 017.

The layout, as in run 017, spare groups in red and, at the top, the
version ties:

.. image:: img/017_mre_lane_940b.png
   :width: 240

.. image:: img/017_mre_head_940b.png
   :width: 240

.. image:: img/017_mre_top_940b.png
   :width: 480

A build that follows content
----------------------------

The stages follow the dates of their inputs, so a fresh checkout of the
same sources, whose files all carry new dates, lays every level out
again. This is how the run above came to lay out the base revision again.
A trial made the base revision's synthesis, layout stages, views and
post-route stage depend on sums of their inputs' content instead (commits
60965d0 and 0a9f27d), in a clean clone. From an empty build it gave run
017's final DEFs in 7 minutes, and with every source given a new date it
laid nothing out again. A comment added to the head's backend settings
then laid out the head again, as it should, but the top came out
different: its finish stage starts the flow's own make, which follows the
dates of project scripts such as the top's floorplan script, and that
make ran the top again from floorplan on its backend settings (14,943
cells in the post-route stage, against 13,386). Commit de7cb11 undoes the
trial, and the build follows dates as in release 1.3. A build by content
must also hold the flow's own stages to their recorded inputs, which was
not done.

Not run
-------

``make signoff`` of all four revisions, the released revisions' release
bars and ``make handoff`` were not run again. The released revisions build from
nothing that changed, and the base revision's results are those of run
017 but for its bench.
