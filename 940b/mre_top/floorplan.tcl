# mre_top floorplan of the 940 ps base revision

source $::env(LEVEL_DIR)/floorplan.tcl

# Lower the head by two 2.16 um steps, once the pins stand where the released floorplan puts them.
# The band between the head and the lanes then grows from 11.88 to 16.20 um, for the head's north
# pins, the broadcast bus and the port-up vector, which overflowed it at 11.88 and 14.04 um. The
# ingress strip under the head keeps 2.70 um of rows (10) for its port buffers.
set head [$block findInst u_head]
lassign [$head getLocation] x y
$head setPlacementStatus PLACED
fix_macro u_head [microns $x] [expr {[microns $y] - 2 * 2.16}] [$head getOrient]

source $::env(BASE_DIR)/common/version_ties.tcl
