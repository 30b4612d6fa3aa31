010 Closure at 975 ps from a clean checkout, and netlist freeze
===============================================================

``make signoff`` ran once on a clean clone of commit 8966bae, with build/
a link to an empty folder, on 4 threads for the partitions and 8 for the
top. It synthesized and laid out every level, signed each off whole in
turn with ``--record``, compared the flow's routed timing with sign-off's,
wrote the boundary table and ran the own checks. It took 72 minutes, most
of it the top's sign-off.

Every level gave SIGNOFF PASS: mre_lane and mre_head with 28 checks
passed, mre_top with 29. The routed DEF of each level came out byte for
byte as in run 007 (the lane's and the head's as in run 005), because no
input of their layouts changed and the flow repeats at a fixed thread
count. ``make signoff`` still ended with exit status 2, on the one own
check that misses: flat setup through the hierarchy, -15.3 ps on
``ing0_valid`` into the head, as in run 007. Its bad inputs
(``make check-own-cases``) were then run on the same results, because
make had stopped at that miss; all passed. The signoff target now runs
both with ``-k`` (commit 5956694).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - mre_lane
     - mre_head
     - mre_top
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS
     - +5.5 ps
     - +4.7 ps
     - +3.9 ps
   * - hold at SS and FF
     - +25.4 ps, +4.0 ps
     - +33.9 ps, +9.1 ps
     - +14.8 ps, +0.9 ps
   * - IR drop, VDD (own split check, worst sum 1.71%)
     - 0.48%
     - 0.38%
     - 1.34%
   * - global-route overflow
     - 0
     - 271 tracks
     - 129 tracks
   * - die area, utilization
     - 14,175 um2, 51.0%
     - 4,928 um2, 57.7%
     - 104,285 um2, 62.2%
   * - power (TT, workload)
     - 42.6 mW
     - 25.1 mW
     - 199.9 mW

Own checks on these results: scan shift through every chain of every level
passed, four-state reset of the RTL and of the netlists passed, the Vt
share and utilization check passed (SLVT 0% everywhere), lane latency 5 to
8 edges (at most 8), and the IR split passed (worst sum 1.71%, VDD at the
head). Flat timing read core_clk insertion 487 ps and skew 58 ps, hold
+14.9 ps at SS and +1.0 ps at FF, and setup -15.3 ps on one endpoint.

.. image:: img/010_mre_top_final.png
   :width: 480

.. image:: img/010_mre_head_final.png
   :width: 240

.. image:: img/010_mre_lane_final.png
   :width: 240

Flow against sign-off
---------------------

The routed report now times as sign-off does: one mode and corner a
session, sign-off's parasitics read before and after the SDC, and output
budgets against the reference register's late arrival. ``make
check-flow-signoff`` compared all 36 figures (func and shift, SS, TT and
FF, setup and hold, three levels) and passed with a tolerance of 3 ps.

=========  ===============  ===============  ===============
Level      Setup SS         Hold FF          Largest gap
=========  ===============  ===============  ===============
mre_lane   5.42 / 5.50      3.77 / 3.96      0.23 ps
mre_head   3.37 / 4.72      9.16 / 9.10      1.35 ps
mre_top    3.77 / 3.94      0.96 / 0.91      0.17 ps
=========  ===============  ===============  ===============

Flow and sign-off in ps. Before the change the top's report read
-20.4 ps for sign-off's +3.9 ps, because the SDC's port budgets took their
reference register on wires with no parasitics, and the layout tool's timer reads
an output budget against the early arrival of that register. The head's
1.35 ps is the two timers picking different registers, 0.05 ps apart in
mean arrival, as the reference.

Partition boundaries
--------------------

.. include:: 010_boundary_table.rst

Flat timing derates each partition's clock tree and logic, which its
timing view gives the top as fixed arcs. Two classes have less flat margin
than that difference. The head's ingress inputs are one: the head spent
286 ps of its 40% on seven gates from ``ing0_valid`` to the FIFO count,
behind a 48 ps hold buffer that the top put on the link. The lanes' scan
outputs are the other, with +11.4 ps flat. Their 33 ps difference is
mostly the timers' treatment of the reference register's clock on output
budgets; the lane's own part of the path is one flop and one buffer
(110 ps of its 195 ps), so a smaller lane budget would change nothing there.

Hold margins
------------

The top's +0.9 ps at FF lies on the AXI inputs (``s_axi_awaddr[5]`` into
``u_axi.write_address_q[3]``), which have no minimum input delay. The flow
repaired hold to a 6 ps margin on its own timing, which at FF read these
paths 2.4 ps better than sign-off before the routed report was mended, so
the margin came out thin. The lane's +4.0 ps lies on its scan inputs
(``scan_in[5]`` into ``in_desc[10]``), whose hold buffers were repaired to
the same margin against a budget that counts from the mean clock arrival.
Both are at or above zero at SS and FF.

Global-route overflow
---------------------

.. image:: img/010_mre_top_congestion.png
   :width: 480

The top's 129 tracks lie in the band above the head at lane 1's east edge
(x 180 to 200 um, y 70 to 95 um) and in a few gcells of the south strip.
The band carries the port-up vector to lanes 0 and 1 (256 wires), the
broadcast bus branching west (127) and the credit returns, about 89% of
its tracks by the floorplan's estimate, above the 85% that the router's
0.15 adjustment leaves. Detailed routing finishes with no violation.

.. image:: img/010_mre_head_congestion.png
   :width: 240

.. image:: img/010_mre_head_trial_congestion.png
   :width: 240

The head's 271 tracks lie in the 2.3 um strip between its SRAMs and its
north edge. With the SRAMs two 2.16 um steps lower (right), one track is
left.

Tried for the flat miss and the overflow
----------------------------------------

Each was run on trial layouts in a separate work tree from commit 1e0c7a8,
with the committed flow otherwise unchanged. None is in this run: every one
changed the top's layout, and none gave a top that passed sign-off.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - head keeps 34% of the ingress inputs, and its SRAMs hang two 2.16 um
       steps lower (6.6 um below the north edge)
     - head: overflow 1 track, routed setup +9.4 ps, hold +13.4 ps at FF,
       floorplan check 36 of 36. Top: overflow 82 tracks, setup -104 ps at
       global route (run 007: -25 ps), and sign-off timing -20.0 ps on two
       endpoints, ``scan_in[67]`` to ``u_lane3/scan_in[9]``. Flat: the head's
       ingress inputs +43.9 ps, but lane 3's scan ports -31.6 and -36.5 ps
   * - as above, and the band widened from 11.88 to 14.04 um by moving the
       head 2.16 um south
     - top: overflow 158 tracks, setup -58 ps at global route
   * - as above, and the north strip cut to 1.89 um for a 16.2 um band
     - placement stopped: the copy strips had no row area left
   * - as the first, and the port-up input register in the upper part of
       the channel between lanes 1 and 2
     - top: overflow 320 tracks, setup -51 ps at global route. The vector
       came down the channel into the band's mouth
   * - as the first, and each partition's clock pin delayed on the routed
       wires until its registers meet the top's mean arrival
     - no buffer added. The flow's own session read the top's registers at
       245 ps where sign-off reads about 500 ps, so the step could not judge
       them, and it was stopped

   * - as the first, and the SDC sourced again on the extracted routes
       ahead of the routed repair, so that the budgets count from the
       routed mean
     - the flow then read -42 ps (sign-off's miss and the layout tool's reading of
       the output budgets), but sourcing the SDC again also changed the
       limits that the repair works to: it found 3,250 pins at or over a
       limit, added 1,381 buffers, and detailed routing began again from
       164,708 violations. Stopped

In the first trial the top's registers took the clock 25 to 35 ps after
the partitions' (flat means 497 ps against 462 to 481 ps; run 007: 453
against 437 to 454), because the top's own tree grew by about 70 ps from
its estimate to the routed wires. Paths from the top into the partitions
paid for it. The flow's repair could not see it, because its budgets
still counted from the register that the SDC took after the tree, on
estimated wires. The next attempt is to set only the port delays again
against the routed mean before the routed repair, leaving every other
constraint as the flow has it.

Netlist freeze
--------------

The netlist of the 975 ps revision is frozen at commit 8966bae. ``make
signoff`` at that commit rebuilds the databases of this run, and the
routed databases (build/LEVEL/results/asap7/LEVEL/base/6_final.odb, with
build/LEVEL/final.def) are the start of every ECO round.

Not run or unmet
----------------

- Flat setup through the hierarchy misses by 15.3 ps (open, see the
  design review).
- Global-route overflow remains at the head and the top (shown above).
- The trial layouts were judged by the flow and by sign-off's timing
  check only, not by whole sign-off runs.
