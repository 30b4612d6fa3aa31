# Spare cells and scan chains

# Insert the spare groups at their points, held there through global placement, and stitch the
# chains with their flops.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [[ord::get_db_block] getInsts]] / 2} {
  puts "spares: rough placement for the spare flops' clocks and the stitching"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}
set ::env(SPARE_STATUS) FIRM
source $::env(BASE_DIR)/common/spares.tcl
source $::env(COMMON_DIR)/scan_stitch.tcl
source $::env(BASE_DIR)/common/spare_flops.tcl
hold_spare_flops 1
