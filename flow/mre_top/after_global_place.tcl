# mre_top port buffers after global placement

# Free the port buffers for sizing, now that the placer's buffer removal is past. The list comes
# from placement.tcl, in the same session.
set buffers {}
foreach name $::port_buffer_names {
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    lappend buffers $name
  }
}
if {[llength $buffers]} {
  unset_dont_touch [get_cells $buffers]
}
puts "placement: [llength $buffers] of [llength $::port_buffer_names] port buffers free for sizing"

# Release the scan buffers, which stood fixed at their pins through global placement, so that
# detailed placement can legalize them.
set block [ord::get_db_block]
foreach entry $::scan_buffers {
  set buffer [$block findInst [lindex $entry 0]]
  if {$buffer eq "NULL"} {
    error "placement: scan buffer [lindex $entry 0] is gone"
  }
  $buffer setPlacementStatus PLACED
}
puts "placement: [llength $::scan_buffers] scan buffers released for legalization"

# Stitch the top's own chains by the placed locations.
source $::env(COMMON_DIR)/scan_stitch.tcl
