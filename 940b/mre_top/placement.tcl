# mre_top placement groups of the 940 ps base revision

source $::env(LEVEL_DIR)/placement.tcl

# Split the east column at 10 um under the band, and move the port-up input register into the
# lower part, beside the head. Its 256 wires to the lanes' tap registers then come up into the
# band from below, and global routing can run them west over the head and the corners instead of
# along the band, whose horizontal tracks the released top overflowed. Each port buffer stays in
# the part where its pin is.
lassign [top_box u_lane3] - - lane3_right
lassign [top_box u_head] - - - head_top
set split [expr {$head_top - 10.0}]
set group [$block findGroup port_up_input]
set lower {}
set upper {}
foreach inst [$group getInsts] {
  set y [top_microns [lindex [$inst getLocation] 1]]
  if {[regexp {^SDF|^DFF} [[$inst getMaster] getName]] || $y < $split} {
    lappend lower $inst
  } else {
    lappend upper $inst
  }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion port_up_input]
place_group port_up_lower [list [expr {$lane3_right + $halo_x}] $core_bottom $core_right $split] $lower
place_group port_up_upper [list [expr {$lane3_right + $halo_x}] $split $core_right $core_top] $upper

# Keep each lane's tap registers under the lane's own port-up pins, which take the east half of
# its south edge, so that each tap's wire to its pin runs straight up, and in the 17 rows under the
# lane, so that the rest of the band stays open to the repeaters of the wires along it. Spread
# over the whole lane, the taps sent up to 160 of these wires along the band at the head, and a
# region over the band's height crowded those repeaters against its east end.
foreach lane {0 1 2 3} {
  set pins {}
  foreach iterm [[top_partition u_lane$lane] getITerms] {
    if {[string match port_up* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [top_microns [$box xMin]] [top_microns [$box xMax]]
    }
  }
  set group [$block findGroup port_up_taps_$lane]
  set taps [$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion port_up_taps_$lane]
  lassign [top_box u_lane$lane] - bottom
  set row_height [top_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  place_group port_up_taps_$lane [list [expr {[tcl::mathfunc::min {*}$pins] - 1.0}] \
    [expr {$bottom - $halo_y - 17 * $row_height}] [expr {[tcl::mathfunc::max {*}$pins] + 1.0}] \
    [expr {$bottom - $halo_y}]] $taps
}

# Set each tap register under its own pin, with the inverter or buffers between its QN and the
# pin beside it, sixteen taps across in the sixteen rows under the lane, and hold them there
# through global placement. Global placement otherwise drew the taps towards their input register
# at the east edge, left the inverters in the channels, and ran the wires back along the band.
set dbu [$block getDbUnitsPerMicron]
set row_height [top_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set ::tap_cells {}
foreach lane {0 1 2 3} {
  set inst [top_partition u_lane$lane]
  set bottom [lindex [top_box u_lane$lane] 1]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match port_up* [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getNet]]
  }
  set index 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x net
    set row [expr {$index % 16}]
    set y [expr {round(($bottom - $halo_y - ($row + 1) * $row_height) * $dbu)}]

    # the register, then each inverter or buffer on the way to the pin
    set cells {}
    for {set step 0} {$step < 8} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set cells [linsert $cells 0 $driver]
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    }
    set cell_x [expr {$x - [[[lindex $cells 0] getMaster] getWidth] / 2}]
    foreach cell $cells {
      $cell setLocation $cell_x $y
      $cell setPlacementStatus FIRM
      lappend ::tap_cells [list [$cell getName] port_up_taps_$lane]
      set cell_x [expr {$cell_x + [[$cell getMaster] getWidth]}]
    }
    incr index
  }
}
puts "placement: [llength $::tap_cells] tap registers and their inverters held under their pins"
