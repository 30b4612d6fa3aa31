# mre_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5/M6 straps feed the top's own rows as in the partitions. M7 straps cross the whole
# core, partitions included, and an M8/M9 mesh carries the supply down to them. The M9 straps are
# the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
# Set the M8 and M9 pitch to 10.8 um, because at 21.6 the static drop on VDD reached 2.11% at the
# head against the top's 2.0%. The halved pitch quarters the drop along the M7 and M8 straps
# between their crossings.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 80 nm apart in y, because the default array stands them 34 nm apart against a
# rule of 45, and the V8 cuts 114 nm apart, because the default array fails the check of the
# GDS wires at sign-off.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps that cross them
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partitions} {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
puts "pdn: top grid to M9, partitions $partitions on M7"

# Keep the top's M6 straps off the partitions for pdngen alone. The partitions' abstracts leave
# M6 open, so that the top can route signals over them, and without a blockage the straps would
# cross the partitions, where their V6 arrays stand too close to those on the partitions' pins.
# after_pdn.tcl removes the blockages again.
set ::partition_blockages {}
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::partition_blockages [odb::dbObstruction_create [ord::get_db_block] $m6 \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "pdn: [llength $::partition_blockages] M6 blockages over the partitions while the grid is built"
