# mre_head floorplan of the 940 ps base revision

source $::env(LEVEL_DIR)/floorplan.tcl

# Lower the SRAMs by two steps of the 2.16 um grid, so that the strip over them has room for
# the wires to the north pins.
set lowered [expr {$y - 2 * $step}]
foreach name $banks {
  set inst [[ord::get_db_block] findInst $name]
  set x [microns [lindex [$inst getLocation] 0]]
  $inst setPlacementStatus PLACED
  fix_macro $name $x $lowered [$inst getOrient]
}

# Put the west pins below the lowered SRAMs again.
set west_ports [ports_of {rst_n enable scan_en scan_in scan_out}]
foreach port $west_ports {
  foreach bpin [[[ord::get_db_block] findBTerm $port] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
spread_pins $west_ports west [expr {$die_bottom + 0.25 * ($lowered - $die_bottom)}] [expr {$lowered - 2.0}] {M4}
check_pins_placed
