# mre_lane floorplan of the 940 ps base revision

source $::env(LEVEL_DIR)/floorplan.tcl

# Raise both SRAM columns by one 2.16 um step, the highest first. The south pins that stand
# under the lowest two then have a strip of 4.32 um to run east in, where 2.16 um overflowed at
# the bitmap SRAM's corner. The layout settings keep rows out of that strip.
set raised [lsort -command {apply {{a b} {
  expr {[lindex [[[ord::get_db_block] findInst $b] getLocation] 1] - [lindex [[[ord::get_db_block] findInst $a] getLocation] 1]}
}}} [concat $bitmap $members]]
foreach name $raised {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  fix_macro $name [microns $x] [expr {[microns $y] + $step}] [$inst getOrient]
}
