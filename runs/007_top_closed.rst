007 Top rebuilt with test trees, a finer supply mesh and routed slew repair
===========================================================================

The top was rebuilt from its floorplan at commit 51817b7 on the partitions'
routed views of run 005, with three changes against run 005:

- the buffer trees of ``scan_en`` and ``test_mode`` built on the global
  routes (committed before, not yet run through sign-off),
- the M8 and M9 straps at a 10.8 um pitch in place of 21.6 um, for the IR
  drop of 2.11% on VDD at the head,
- more rounds for the routed repair at the top, and a pass of its own after
  it that repairs the nets still over 90% of the 320 ps slew limit.

The lane was signed off whole again first, on the committed testbench and
the layout of run 005: SIGNOFF PASS at commit 7c46920, with --record (its
figures equal those already in runs/signoff.csv).

Cause and fix
-------------

Run 006 left 37 slew misses on the untreed test nets. With the trees, a
routed top still had 6 to 25 functional pins over the limit, all on the
nets into the lane 1 port-up pins and the taps in the band under lane 1,
which crosses the head's broadcast routes. The routed repair mended them in
some rounds but took those rounds back for their setup cost. A first try
repaired every net into a partition pin at global route (2,065 nets): it
added 2,731 buffers and took global-route setup from -60 to -145 ps, so it
was dropped. A second try repaired only the 60 nets over 224 ps at global
route (286 buffers); the routed top then missed setup by 15 ps and had 16
slew misses, and it was dropped as well. The committed fix leaves global
route as it was and repairs the routed nets after the routed repair:
repair_design on the 26 nets over 288 ps, then wider drivers for the nets
of its own new buffers that come out over after routing. A version that ran
repair_design in every pass strung twelve small buffers on one port-up tap
net, which then missed setup by 142 ps.

The worst IR drop on VDD lay at the head, whose 25 mW is the densest load
of the top (5.1 mW per 1,000 um2 against 3.0 for a lane). By an estimate
of the strap resistance, most of it lay along the M7 and M8 straps between
their crossings, so the M8 and M9 pitch was halved, which quarters the drop
along those straps and costs no signal track, since the top routes signals
on M2 to M7. Sign-off's ir check then read 1.34% on VDD and 1.19% on VSS.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - Run 005/006
     - Run 007
   * - setup slack
     - -7.1 ps
     - +3.9 ps (``ing0_valid`` to ``u_head/ing0_valid``)
   * - hold slack at FF
     - +0.007 ps
     - +0.9 ps (``s_axi_awaddr[5]`` to ``u_axi.write_address_q[3]``)
   * - pins over the slew limit
     - 37
     - 0 (worst 283 ps against 320)
   * - static IR drop on VDD (VSS)
     - 2.11% (1.72%)
     - 1.34% (1.19%); with each partition's own drop at most 1.71%
       (``make check-ir-split``)
   * - flat setup and hold through the hierarchy (``make check-flat``)
     - not run
     - setup -15.3 ps on one endpoint, ``ing0_valid`` into the head's
       input FIFO; hold +14.9 ps at SS and +1.0 ps at FF
   * - core_clk insertion and skew, flat at SS
     - about 481 and 72 ps, summed by level
     - 487 and 58 ps
   * - global-route overflow
     - 232 tracks
     - 129 tracks, detailed-route violations 0
   * - cells routed
     - 15,044
     - 15,145

Lines from the layout logs::

  test trees: 342 buffers added
  grt: setup slow wns -25.44 tns -184.90 ps
  routed repair: setup 3.521270751953125, hold 6.547210693359375
  routed slew: pass 1, 26 nets over 288.0 ps
  routed slew: 107 cells added or resized
  routed slew: pass 2, 4 nets over 288.0 ps
  routed slew: 2 cells added or resized
  routed slew: pass 3, 1 nets over 288.0 ps

Flat timing through the hierarchy, the project's own check on
sign-off's netlists and extraction, misses setup by 15.3 ps on one
endpoint, from ``ing0_valid`` into the head's input FIFO count. Sign-off at
the top reads +3.9 ps on the same port into the head's timing view. The
view carries the head's internal input path as one setup value, which the
5% late derate does not scale, while the flat run derates every cell and
wire of it. This miss is open.

The project's own routed report reads setup -20.4 ps on one endpoint at
SS, where sign-off reads +3.9 ps. The report times the top with the flow's
constraints and its own extraction, so it is not the sign-off figure.

The top's whole sign-off then ran on this layout, after the lane's and the
head's, with the pending list empty::

  PASS  slack        48 of 48 items passed, 619 s
  PASS  electrical   13 of 13 items passed, 619 s
  PASS  ir           2 of 2 items passed, 1408 s
  PASS  drc          3 of 3 items passed, 2418 s
  SIGNOFF PASS mre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It was run with --record, and runs/signoff.csv holds its figures.
``make check-ir-split`` passes on the three runs, and ``make check-flat``
fails on the setup miss above.

.. image:: img/007_mre_top_final.png
   :width: 640
