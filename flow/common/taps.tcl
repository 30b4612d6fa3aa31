# Tap and end cells

# Drop row pieces narrower than ROW_MIN_WIDTH (um), such as those in the channels between facing
# SRAMs, which get no tap and must stay free for the SRAMs' pin wiring.
set row_min_width [expr {[info exists ::env(ROW_MIN_WIDTH)] ? $::env(ROW_MIN_WIDTH) : 0}]
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y) \
  -row_min_width $row_min_width

# count them
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} { incr taps }
}
puts "taps: $taps tap and end cells, [llength [[ord::get_db_block] getRows]] row pieces"
