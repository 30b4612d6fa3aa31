Kuantan-MRE runs
================

Each row is one run of the flow that decided something. The record named
in the last column gives its paths, its cause and fix, and the layout
pictures. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 3%
setup uncertainty, with ideal clocks before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 538b53c
     - mre_lane
     - detailed placement
     - +77.7
     - 0
     - +14.4
     - not routed
     - not routed
     - 2,820 (48.5%)
     - `001 first placement`_
   * - 001
     - 538b53c
     - mre_head
     - detailed placement
     - +84.6
     - 0
     - +13.9
     - not routed
     - not routed
     - 862 (55.1%)
     - `001 first placement`_
   * - 002
     - 4fc58f7
     - mre_top
     - placement repair
     - -187.1
     - -2,358
     - not read
     - not routed
     - not routed
     - 61.7% with partitions
     - `002 top scan ports`_
   * - 003
     - 08bf0b8
     - mre_lane
     - detailed placement
     - +64.5
     - 0
     - +14.2
     - not routed
     - not routed
     - 2,937 (48.5%)
     - `003 every level placed`_
   * - 003
     - 08bf0b8
     - mre_head
     - detailed placement
     - +45.2
     - 0
     - +15.3
     - not routed
     - not routed
     - 936 (54.7%)
     - `003 every level placed`_
   * - 003
     - 08bf0b8
     - mre_top
     - placement repair
     - +31.1
     - 0
     - +0.9
     - not routed
     - not routed
     - 1,734 (61.8% with partitions)
     - `003 every level placed`_
   * - 004
     - a635647
     - mre_top
     - RTL: testbench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `004 bench and mutants`_
   * - 005
     - 04788d9
     - mre_lane
     - routed, GDS, signed off
     - +8.3 (sign-off +5.5)
     - 0
     - +2.0 FF (sign-off +4.0)
     - 0
     - 0
     - 3,284 (51.0%)
     - `005 routed levels`_
   * - 005
     - 04788d9
     - mre_head
     - routed, GDS
     - +4.8
     - 0
     - +8.9 FF
     - 271
     - 0
     - 1,071 (57.7%)
     - `005 routed levels`_
   * - 005
     - 04788d9
     - mre_top
     - routed, GDS
     - -2.3 (sign-off -7.1)
     - -2.9
     - +2.6 FF
     - 232
     - 0
     - 2,101 (62.2% with partitions)
     - `005 routed levels`_
   * - 006
     - 04788d9
     - mre_top
     - whole sign-off
     - -7.1
     - -7.1
     - +0.007
     - 232
     - 0
     - 2,101 (62.2% with partitions)
     - `006 top sign-off`_

   * - 007
     - 7c46920
     - mre_lane
     - whole sign-off, repeated
     - +5.5
     - 0
     - +4.0
     - 0
     - 0
     - 3,284 (51.0%)
     - `007 top closed`_
   * - 007
     - 51817b7
     - mre_top
     - routed, GDS, whole sign-off
     - +3.9 (flat -15.3)
     - 0
     - +0.9
     - 129
     - 0
     - 2,117 (62.2% with partitions)
     - `007 top closed`_

   * - 008
     - 04788d9, 51817b7
     - every level
     - routed databases of run 007 timed at 940 ps
     - -0.53, -2.58, -24.50 (lane, head, top)
     - -0.53, -12.18, -143.53
     - +3.77, +9.16, +0.96 FF
     - n/a
     - n/a
     - n/a
     - `008 eco measure`_

   * - 009
     - 25d9e70
     - every level
     - hand-off views of the run 007 results at 975 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `009 handoff 975`_

   * - 010
     - 8966bae
     - every level
     - clean ``make signoff``: SIGNOFF PASS at every level
     - +5.5, +4.7, +3.9 (lane, head, top)
     - 0
     - +4.0, +9.1, +0.9 FF
     - 0, 271, 129
     - pass
     - 3,284, 1,071, 2,117
     - `010 closure 975`_

   * - 011
     - 8966bae, 614ed5f
     - every level
     - ECO round 1 at 940 ps: SIGNOFF PASS at every level
     - +1.6, +7.7, +0.7 (lane, head, top)
     - 0
     - +2.6, +8.3, +0.9 FF
     - n/a
     - pass
     - 2, 30, 162 cells changed
     - `011 eco 940`_

   * - 012
     - 843396d
     - every level
     - release 1.0: clean ``make signoff`` of both revisions, SIGNOFF PASS
       at every level; flat setup at 975 ps -15.3
     - 975: +5.5, +4.7, +3.9; 940: +1.6, +7.7, +0.7
     - 0
     - 975: +4.0, +9.1, +0.9 FF; 940: +2.6, +8.3, +0.9 FF
     - 0, 271, 129
     - pass
     - 2, 30, 162 cells changed at 940
     - `012 release 1.0`_

   * - 013
     - c56793f
     - every level
     - release 1.1: the head's round at 975 ps, clean ``make signoff`` of
       both revisions, SIGNOFF PASS at every level and every own check
       passing; flat setup at 975 ps +11.1
     - 975: +5.5, +4.7, +9.4; 940: +1.6, +7.7, +0.7
     - 0
     - 975: +4.0, +9.1, +0.9 FF; 940: +2.6, +8.3, +0.9 FF
     - 0, 271, 129
     - pass
     - 6 cells changed at 975 (head); 2, 24, 162 at 940
     - `013 release 1.1`_
   * - 014
     - cf38ea8
     - every level
     - the 940 ps revision with pruning: functional ECO rounds of the lane
       and the top on run 013's 940 ps databases, SIGNOFF PASS at every
       level and every own check of the revision passing; flat setup +4.0
     - +1.9, +7.7, +5.8
     - 0
     - +2.5, +8.3, +0.9 FF
     - as run 013
     - pass
     - 398 cells changed (lane, two rounds), 0 (head), 24 (top)
     - `014 pruning 940p`_
   * - 015
     - 55c8f0a
     - every level
     - release 1.2: clean ``make signoff`` of all three revisions, SIGNOFF
       PASS at every level and every own check passing; every recorded
       figure as in runs 013 and 014
     - 975: +5.5, +4.7, +9.4; 940: +1.6, +7.7, +0.7; 940p: +1.9, +7.7,
       +5.8
     - 0
     - 975: +4.0, +9.1, +0.9 FF; 940: +2.6, +8.3, +0.9 FF; 940p: +2.5,
       +8.3, +0.9 FF
     - 0, 271, 129
     - pass
     - as runs 013 and 014
     - `015 release 1.2`_

   * - 016
     - 82ec4e4
     - every level
     - the 940 ps base revision built alone: SIGNOFF PASS at every level
       with no post-route stage, own checks passing but flat setup -4.3
       on one scan input path; trial metal-only version change with the
       base layers unchanged
     - +0.8, +31.9, +8.9
     - 0
     - +1.8, +2.3, +6.4 FF
     - 2, 0, 44 (first route 0, 0, 15)
     - pass
     - 98,450 design and 2,318 spare cells
     - `016 base 940b`_

   * - 017
     - 7770d1c
     - every level
     - release 1.3: clean ``make signoff`` of all four revisions, SIGNOFF
       PASS at every level and every own check passing, flat timing
       included; the 940 ps base revision with a post-route stage of 5 Vt
       swaps at its top; released figures and hand-off hashes as in run
       015
     - 940b: +0.8, +31.9, +20.5; flat +1.4
     - 0
     - 940b: +1.8, +2.3, +6.4 FF; flat +6.6
     - 940b: 2, 0, 44 (first route 0, 0, 15)
     - pass
     - 98,450 design and 2,318 spare cells
     - `017 release 1.3`_

   * - 018
     - 445d90d
     - every level
     - the 940 ps base revision's bench with three tests for surviving
       mutants; ``make signoff-940b`` laid out every level again with
       the same DEFs as run 017 and passed, SIGNOFF PASS at every level
     - 940b: +0.8, +31.9, +20.5; flat +1.4
     - 0
     - 940b: +1.8, +2.3, +6.4 FF; flat +6.6
     - 940b: 2, 0, 44 (first route 0, 0, 15)
     - pass
     - 98,450 design and 2,318 spare cells
     - `018 base bench`_
   * - 019
     - 9d8b93a
     - mre_top
     - a simulation probe of when the counters count and clear, on the RTL
       of every revision; the figures agree with the RTL, and the bench's
       counter check fails after a clear with descriptors waiting
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - `019 counter probe`_

.. _001 first placement: 001_first_placement.rst
.. _002 top scan ports: 002_top_scan_ports.rst
.. _003 every level placed: 003_every_level_placed.rst
.. _004 bench and mutants: 004_bench_and_mutants.rst
.. _005 routed levels: 005_routed_levels.rst
.. _006 top sign-off: 006_top_signoff.rst
.. _007 top closed: 007_top_closed.rst
.. _008 eco measure: 008_eco_measure.rst
.. _009 handoff 975: 009_handoff_975.rst
.. _010 closure 975: 010_closure_975.rst
.. _011 eco 940: 011_eco_940.rst
.. _012 release 1.0: 012_release_1_0.rst
.. _013 release 1.1: 013_release_1_1.rst
.. _014 pruning 940p: 014_pruning_940p.rst
.. _015 release 1.2: 015_release_1_2.rst
.. _016 base 940b: 016_base_940b.rst
.. _017 release 1.3: 017_release_1_3.rst
.. _018 base bench: 018_base_bench.rst
.. _019 counter probe: 019_counter_probe.rst
