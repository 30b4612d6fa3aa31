009 Hand-off views of the 975 ps revision
=========================================

The 975 ps revision was collected for chip integration by ``make handoff``
at commit 25d9e70, with a clean working tree, on the results in build/:
the lane's and the head's layouts as routed in run 005 and signed off
again in runs 006 and 007, and the top as routed and signed off in run
007. The target ran in 26 s on 4 threads and wrote 1.5 GB to
build/handoff/975. It copies what the flow and sign-off made, and writes
only the top's abstract and timing views and the mode SDCs of every
level. It was repeated at commit d58e4d0, after the SDC script was made to
stop on a missing run-time copy of the sequential cells, and every file
kept its checksum.

Each sign-off run had judged exactly the DEF that the hand-off carries,
and the top's run had read the eight partition views that it carries.
From the manifest::

  Working tree: commit 25d9e70, no uncommitted changes
  Signed off: every level
  Sign-off: build/signoff/mre_lane, SIGNOFF PASS, on this DEF (build/mre_lane/final.def)
  Sign-off: build/signoff/mre_head, SIGNOFF PASS, on this DEF (build/mre_head/final.def)
  Sign-off: build/signoff/mre_top, SIGNOFF PASS, on this DEF (build/mre_top/final.def)
    the run read the 8 partition views of this hand-off

Outlines and pins
-----------------

Read from the abstracts that the hand-off carries. Positions are in um
from the level's southwest corner, along its edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Edge
     - Pins
     - Position
     - Layers
   * - mre_top
     - 396.144 x 263.250
     - west
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
     - y 3.4 to 5.6
     - M4
   * -
     -
     - west
     - ``s_axi_*`` (114)
     - y 8.2 to 59.8
     - M4, M6
   * -
     -
     - west
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (73 each)
     - y 63.9 to 105.6
     - M4, M6
   * -
     -
     - south
     - ``ing0_*`` to ``ing3_*`` (90 each)
     - x 164.0 to 232.0
     - M3, M5
   * -
     -
     - north
     - ``cpyN_*`` (42 each), above lane N
     - x 33.6 to 74.7, 129.5 to 170.6, 225.4 to 266.5, 321.3 to 362.4
     - M5
   * -
     -
     - east
     - ``port_up`` (256)
     - y 21.0 to 148.6
     - M4, M6
   * - mre_head
     - 70.200 x 70.200
     - south
     - ``ing0_*`` to ``ing3_*``, ``core_clk`` at x 35.1
     - x 1.1 to 69.1
     - M3, M5
   * -
     -
     - north
     - ``op_*``, ``tbl_*``, ``evt_group_invalid``, ``dsc_*``
     - x 1.1 to 69.1
     - M3, M5
   * -
     -
     - west
     - ``rst_n``, ``enable``, ``scan_en``, ``scan_in`` and ``scan_out``
       (6 each)
     - y 7.1 to 23.3
     - M4
   * - mre_lane
     - 84.132 x 168.480
     - south
     - ``rst_n``, ``lane_id``, scan (15 chains), ``tbl_*``,
       ``evt_no_member``, ``dsc_*``, ``core_clk`` at x 42.1, ``port_up``
       (256) from x 42.6
     - x 1.1 to 83.1
     - M3, M5
   * -
     -
     - north
     - ``cpy_*`` (42)
     - x 21.5 to 62.6
     - M3, M5

The supply pins are VDD and VSS, on M9 at the top (37 shapes each, over the
full height) and on M6 in each partition. The partitions' abstracts have
their M6 obstruction removed, so that the top routes over them on M6,
and serve inside mre_top only.

Manifest of the revision
------------------------

.. list-table::
   :header-rows: 1

   * - File (each level)
     - Made by
   * - LEVEL.odb, LEVEL.def, LEVEL.gds, LEVEL.v
     - copied from the flow (``6_final.odb``, ``build/LEVEL/final.def``,
       ``final.gds`` and ``final.v``)
   * - LEVEL.lef, LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - partitions: copied from ``build/LEVEL/views``; the top: written by
       ``flow/common/views.tcl``, one corner a session, on the partitions'
       views of that corner
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - copied from the sign-off run's ``parasitics``
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - written by ``flow/handoff/mode_sdc.tcl`` at SS on sign-off's SS
       parasitics

Sign-off's three SPEF files of each level are equal byte for byte
(mre_top 74,237,563 bytes each), because ASAP7 has one set of
extraction rules, so the corners differ in their libraries alone. The
mode SDCs give each port budget against one reference register, the one
nearest the mean clock arrival at SS (for the top ``u_table.result[11]``
on core_clk and ``u_axi.s_axi_rdata[30]`` on axi_clk).

The power and IR-drop figures that the integration notes give are those
of the sign-off runs that the hand-off read. From the top's report::

  total pass 199.9 mW on the run test=workload, mode func, corner TT
  note: each mre_lane counts with the 42.6 mW of its own run
  note: each mre_head counts with the 25.12 mW of its own run
  drop/VDD pass 1.3366 % (at most 2), 9.36 mV at u_head (197.964, 42.504)

The top's timing views at the three corners give ``cpy0_valid`` a
clock-to-output of 588, 434 and 347 ps (SS, TT, FF, at the smallest
slew and load), clock insertion included.

Not checked
-----------

No ECO round has been run in build/, so ``make handoff
HANDOFF_REVISION=940`` stops at its first step and names the 18 missing
round results. A trial of the 940 ps path on the trial rounds of run 008
(``ECO_HOME=build/eco_trial HANDOFF_HOME=build/handoff/940_trial``) ran
through, with the 940 ps clocks in its SDCs, and its manifest named all
three levels as not signed off in that revision and carried no SPEF,
since sign-off's runs in build/signoff judged the 975 ps DEFs. The
hand-off's views were not read back by a chip-level flow, the top's
timing views were not compared with sign-off's timing, and its abstract
was not checked against its GDS.
