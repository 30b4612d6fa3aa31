013 Release 1.1: the head's round at 975 ps
===========================================

Release 1.1 is commit c56793f. It signs off the 975 ps revision, which
release 1.0 did not: flat timing through the hierarchy missed setup by
15.3 ps on ``ing0_valid`` into the head's FIFO count, while sign-off at
every level passed. The 975 ps revision now takes one post-route timing
round on the routed head (``make eco-975``), which swaps the six RVT
cells of that path to LVT. The head keeps its pins, outline and abstract,
so the top keeps its layout and takes only the head's new timing views
and GDS. The 940 ps rounds start from this revision.

``make signoff`` ran once on a clean clone of c56793f, with build/ a link
to an empty folder, on 4 threads for the partitions and 8 for the top.
It exited with status 0 after 137 minutes: SIGNOFF PASS at every
level of both revisions with ``--record``, and every own check and bad
input passing, flat timing at both periods included.

The path, stage by stage
------------------------

``make report-flat-paths`` wrote the worst setup path at SS and the worst
hold path at SS and FF from each ingress valid input, on run 010's layouts
(the same DEFs as run 012). Flat setup at SS, 975 ps, with launch at the
port budgets' reference register (``u_table.result[11]``, clock at
453.2 ps) and capture at the head's registers (clock at 387.7 ps after the
edge):

.. list-table::
   :header-rows: 1

   * - Stage of ``ing0_valid``
     - Cell
     - Fanout
     - Delay (ps)
     - Arrival (ps)
   * - input budget (half the period after the reference register)
     -
     -
     - 487.5
     - 940.7
   * - top port buffer ``input95``
     - BUFx16f, LVT
     - 2
     - 26.1
     - 976.1
   * - wire, hold buffer ``hold12303``, wire
     - BUFx12f, LVT
     - 1
     - 21.3 + 31.7 + 16.1
     - 1045.1
   * - head input buffer ``input102``
     - BUFx3, LVT
     - 1
     - 28.0
     - 1073.1
   * - push (``AND2``)
     - AND2x4, LVT
     - 8
     - 27.8
     - 1101.0
   * - ``INV``
     - INVx2, RVT
     - 5
     - 20.7
     - 1124.7
   * - ``OR3``
     - OR3x2, RVT
     - 5
     - 64.0
     - 1188.8
   * - ``INV``
     - INVx1, RVT
     - 2
     - 23.6
     - 1212.6
   * - ``AO32``
     - AO32x1, RVT
     - 2
     - 43.8
     - 1256.5
   * - ``INV``
     - INVx1, RVT
     - 1
     - 13.9
     - 1270.4
   * - ``AO33`` into ``u_fifo0.count[2]``
     - AO33x2, RVT
     - 1
     - 60.5
     - 1331.0

The register's clock arrives at 1362.7 ps. Less the 29.2 ps uncertainty
and its 17.7 ps setup time, the data are required at 1315.7 ps, so the
slack is -15.3 ps. The other three links:

.. list-table::
   :header-rows: 1

   * - Link
     - Port buffer
     - Hold buffer
     - Wire (ps)
     - At the head's pin (ps)
     - Gates in the head
     - Endpoint
     - Slack (ps)
   * - ``ing0_valid``
     - BUFx16f, LVT, 26.1 ps
     - BUFx12f, LVT, 31.7 ps
     - 37.4
     - 1045.1
     - 8, 6 of them RVT
     - ``u_fifo0.count[2]``
     - -15.3
   * - ``ing1_valid``
     - BUFx12f, LVT, 24.0 ps
     - none
     - 3.3
     - 977.4
     - 3, all RVT
     - ``u_fifo1`` entry 3 clock-gate enable
     - +77.7
   * - ``ing2_valid``
     - BUFx6f, LVT, 27.0 ps
     - BUFx2, RVT, 30.4 ps, at the port
     - 0.8
     - 1001.6
     - 8, 5 of them RVT
     - ``u_fifo2.in_ready``
     - +47.5
   * - ``ing3_valid``
     - BUFx3, LVT, 31.4 ps
     - none
     - 0.6
     - 976.1
     - 7, 6 of them RVT
     - ``u_fifo3.count[2]``
     - +65.8

Link 3 has the same count logic as link 0 and passes by 65.8 ps. Link 0
reaches the head 69 ps later, because its wire is long (37.4 ps against
at most 3.3 ps on the other links) and it carries the largest hold
buffer, and it then spends 24 ps more in the head, where its first two
gates are LVT and the rest RVT.

The hold buffer is not needed on the routed design. Flat hold from
``ing0_valid`` reads +66.4 ps at FF with it (into
``u_fifo0.write_select[1]``) and +99.3 ps at SS, so about +37 ps at FF
would remain without its 15.6 ps and part of its wire. The top's
clock-tree stage put it there: its hold repair, to the flow's 15 ps
margin on estimated wires, inserted 1,307 hold buffers, and its last
passes worked on the head's ingress pins (``u_head/ing0_desc[13]``,
``[17]``, ``[72]`` and ``[18]`` in its log). The inputs' minimum budget
counts from the top's own registers, whose clock grew by about 70 ps from
that estimate to the routed wires (run 010), so the hold that the repair
saw on these pins was no longer short after routing. This is read from
the stage's log and run 010's figures: the flow keeps no database from
before that repair, so its hold reading was not measured again. Setup
repair later sized the inserted BUFx2 up to BUFx12f, and neither repair
takes a hold buffer out. The head's fast view asks for about 31 ps of
hold after its clock pin on ``ing0_valid``, which agrees with the flat
reading.

``ing0_valid`` takes seven gates to the three-bit count, because push
(``ing0_valid`` and ready) feeds the four entries' clock-gate enables, the
write pointer and the count. The RTL computes the count for both values of
push and selects at the end, but synthesis merged push into the decode of
the count's next value. The AND that forms push drives eight loads, and
behind it six gates of that decode, all RVT, reach ``count[2]``.

The fix
-------

The path misses by 15.3 ps and its six RVT gates cost 226 ps, so the
least change is a Vt swap on the routed head, as the 940 ps round of
run 011 made on the same cells. It moves no cell and changes no pin, so
the top's layout stays as routed. The other candidates changed more:

- Keeping the valid out of the count logic in the RTL would be a change
  after freeze that rebuilds the head, and every rebuild of the head has
  moved the top's clock tree (run 010).
- The hold buffer lies in the top. Taking it out would change the top's
  layout, and a minimum input delay for the ingress links cannot be
  stated from the ingress pipes' interface, which gives none.

``make eco-975`` runs the ECO round script at 975 ps on the head's
routed database, with the flow's own extraction at both corners, because
the round runs ahead of sign-off. The round's focus asks every path from
``ing0_valid`` to gain the flat miss and a margin in the head's own
timing (``ECO_FOCUS_975_mre_head = ing0_valid 20``). One path was short
of that target, and its six RVT cells were swapped::

  eco_round: focus: paths from ing0_valid to reach 50.08 ps
  eco_round: swap: 6 cells R to L on the path to u_fifo0.count[2]$_DFF_P_/D, slack was 30.08 ps
  eco_round: changes: 0 added, 0 removed, 0 resized, 6 flavour swaps, 6 of 237
  eco_round: placement: 0 cells moved, 0 nets to route again of 0 touched

The path's own slack rose from +30.1 to +66.9 ps. The round's other
figures did not move (setup +4.49 ps, hold +9.81 ps at FF in its own
timing). The round then wrote the head's three timing views at 975 ps,
and the top's GDS was merged again from its routed DEF with the head's
new GDS. The equivalence checker proved the round's netlist equivalent
to the RTL in 2 s (``make equiv-eco-mre_head EQUIV_ECO_VARIANT=eco975_1``).
Sign-off's frozen check of the head counts 6 cells resized, none added,
removed or moved, and 14 nets rerouted against the flow's database.

The 940 ps round of the head now starts from this database. It has no
focus of its own, because the flat gap closed at 975 ps, and swapped the
24 other cells that run 011 swapped, so its netlist is the same as
release 1.0's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - mre_lane
     - mre_head
     - mre_top
   * - round at 975 ps (``make eco-975``)
     - none
     - 6 swapped of 237 allowed, equivalent (2 s)
     - GDS merged again
   * - sign-off at 975 ps
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - ECO round 1 at 940 ps (``make check-eco-budget``)
     - 2 resized of 763 allowed
     - 24 swapped of 237
     - 162 swapped of 605
   * - round netlist against the RTL (equivalence checker)
     - equivalent, 8 s
     - equivalent, 1 s
     - equivalent, 4 s
   * - sign-off at 940 ps
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, 975 / 940 ps
     - +5.5 / +1.6 ps
     - +4.7 / +7.7 ps
     - +9.4 / +0.7 ps
   * - hold at FF, 975 / 940 ps
     - +4.0 / +2.6 ps
     - +9.1 / +8.3 ps
     - +0.9 / +0.9 ps

From the flow's database to the 975 ps revision, 6 cells changed, all in
the head. From the 975 ps revision to the 940 ps one, 188 cells changed
(lane 2, head 24, top 162). Every routed DEF of the flow came out byte for
byte as in runs 010 and 012, and the netlists of the head's and the top's
940 ps rounds as in runs 011 and 012. Sign-off's frozen check counts 14
nets of the head rerouted at 975 ps: the round marked none for routing,
but its detailed routing pass still changed their wires. ``--record`` changed four figures in runs/signoff.csv:
the top's setup slack at 975 ps (+3.9 to +9.4 ps), and in their last
digits the head's setup slack at both periods (4.720 to 4.721 ps and
7.671 to 7.669 ps) and its wire length at 975 ps (60,729.5 to
60,728.7 um).

At 975 ps the top's worst setup path is now lane 0's table answer into
``u_table.u_result_gate`` (+9.4 ps). Its path into the head reads +31.1 ps
on the head's new view (``make report-boundary``).

Own checks, as make printed them::

  check-flow-signoff: pass
  check-flat: SS: setup slack 11.134 ps (at least 0) from u_counters.event_q[6]$_SDFF_PP0_/QN to u_counters.g_counter[6].value[31]$_SDFF_PP0_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.907 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 58.381 ps (at most 100), ok
  check-flat: FF: hold slack 0.962 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass
  check-eco-budget: mre_head_975: round 1 (build/signoff/mre_head/report.json, frozen pass): added 0, removed 0, resized 6, moved 0, 6 of 237, ok
  check-eco-budget: pass
  check-flat: SS: setup slack 0.713 ps (at least 0) from u_table.op_table[2]$_DFF_P_/QN to u_table.result[55]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: SS: core_clk insertion 486.955 ps (at most 595) at u_port_up.lane1_port_up[172]$_DFF_P_/CLK, ok
  check-flat: SS: core_clk skew 58.440 ps (at most 100), ok
  check-flat: FF: hold slack 0.948 ps (at least 0) from s_axi_awaddr[5] to u_axi.write_address_q[3]$_DFF_P_/D, 0 endpoints failing, ok
  check-flat: pass
  check-ir-split: pass

The first ``check-flat`` lines are the 975 ps revision's, the last ones
the 940 ps revision's. Scan shift through every chain, four-state reset of
RTL and netlists, Vt share, lane latency and both throughput cases passed,
and every bad input of the own checks was rejected. The flow's routed
timing stayed within 1.35 ps of sign-off's at every level, mode and
corner, the head read on its round's database.

Flat timing at 975 ps by level, worst setup endpoint at SS:

=========  ==========  ===============================================
Level      Slack (ps)  Endpoint
=========  ==========  ===============================================
top        +11.1       ``u_counters.g_counter[6].value[31]``
u_lane3    +20.9       ``u_lane3/in_kind[0]`` (scan input)
u_head     +23.2       ``u_head/u_fifo0.g_entry[0].u_gate.u_icg/ENA``
u_lane1    +35.1       ``u_lane1/in_desc[10]`` (scan input)
u_lane2    +38.3       ``u_lane2/in_desc[29]`` (scan input)
u_lane0    +64.2       ``u_lane0/u_work_queue`` entry 0 clock-gate enable
=========  ==========  ===============================================

.. include:: 013_boundary_table.rst

The thinnest margin of both revisions is hold at FF on the top's AXI
inputs, +0.9 ps from ``s_axi_awaddr[5]`` into
``u_axi.write_address_q[3]`` in sign-off and flat timing alike. These
inputs have no minimum input delay. At 940 ps the thinnest setup margin is the
top's, +0.7 ps from ``u_table.op_table[2]`` into ``u_table.result[55]``
in flat timing, and the head's path from ``ing0_valid`` reads +6.8 ps
there.

The 975 ps revision. The head's round moved no cell, so the pictures
match run 010's.

.. image:: img/013_mre_top_975.png
   :width: 480

.. image:: img/013_mre_head_975.png
   :width: 240

.. image:: img/013_mre_lane_975.png
   :width: 240

Hand-off
--------

``make handoff`` and ``make handoff HANDOFF_REVISION=940`` then wrote
both hand-offs from this build, in 35 and 37 s. Both manifests name commit
c56793f with no uncommitted changes and read "Signed off: every level",
each level's sign-off run having judged the DEF that the hand-off carries.
The 975 ps hand-off takes the head's database, DEF, netlist, GDS and views
from its round, and the top's GDS as merged with them. ``--record`` had
changed runs/signoff.csv in the clone, so that change was set aside while
the hand-offs were written and committed after them.

Release bars
------------

After the hand-offs, sign-off ran once more for every level of the
975 ps revision with its release bars (``signoff run signoff/LEVEL.toml
--release``, each whole, one level at a time, in the same build, with the
figures that ``--record`` had written). These add the record check, which
compares every figure with runs/signoff.csv, and leave nothing open. Every
run gave SIGNOFF PASS: mre_lane 29 checks in 14 minutes, mre_head 30 in
4, mre_top 30 in 43. A dry run of ``make signoff``, started by mistake in
another build, ran whole sign-offs there for about fifteen minutes beside
these runs until it was stopped, so their times are long. It wrote
nothing that these runs read. The 940 ps revision's release bars
(``signoff/LEVEL_940.toml --release``) followed, alone, and gave SIGNOFF
PASS at every level too: mre_lane 30 checks in 9 minutes, mre_head 30 in
5, mre_top 31 in 37.

Testbench
---------

The dr2 run's lane-alone part now also sends, in each lane alone, k = 4
descriptors whose four slots all pick in that lane (four copies, then four
or six), and a mix of every group through a copy credit stall: credits
are withheld until the lane's counter has stayed at zero for 30 edges,
and returned while 18 to 19 descriptors still owe copies. In every lane
the copy port sent a copy on every edge with work queued and credits held
(150 of 150 edges in each k = 4 part, 48 of 48 while the counter drained,
286 to 291 after the return). The run stays within nine runs, 13.0 s for
all of them (``make sim-verilator-all`` at c56793f). A credit return one
edge late (tests/cases/throughput/credit_late.sed) fails the dr2 run with
one idle edge per lane after the stall, and ``make check-throughput-case``
rejects it beside the walker that rests after each entry. The credits
were returned between descriptors in lanes 1 and 3, not inside one.

Mutants
-------

The top's sign-off drew the same mutants as before and caught 30 of 30
and 19 of 20 in control logic. Mutant 110 survives: the term ``~reset_n``
of counter 2's clock-gate enable held at 1, so that the counter's clock
runs on every edge. The counter then loads its own value on the edges it
did not load before. ``make equiv-mutant`` (commit 9eb6d69, after the
release commit, and not part of ``make signoff``) synthesizes the top again with
that edit (tests/cases/mutants/counter_gate_110.sed) and the equivalence
checker proves the result equivalent to the unchanged RTL at the top's
209 outputs and its partition pins, in 33 s, with registers free,
``scan_en`` free and ``control_rule: off`` for the two clocks. The same
proof finds an enable that loses its reset term not equivalent in 6 s
(``make equiv-mutant-case``). No test at the ports can therefore catch
mutant 110. Sign-off's bench may not reach inside the design, and the
specification states nothing of a gate's activity that a check could
rest on, so the mutant stays, listed, and the design and the draw are as
they were.

Not run or unmet
----------------

- Global-route overflow of the head (271 tracks) and the top (129), which
  detailed routing clears (DR13).
- ``make signoff`` runs no release bars; the runs above were started by
  hand.
- The testbench gives the lane-alone figures of the throughput check in
  its log; the README keeps the port-level figures.
