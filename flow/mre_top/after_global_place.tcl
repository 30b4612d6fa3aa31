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
