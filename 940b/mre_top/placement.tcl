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
# its south edge, so that each tap's wire to its pin runs straight up. Spread over the whole lane,
# the taps sent up to 160 of these wires along the band at the head.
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
  place_group port_up_taps_$lane [list [expr {[tcl::mathfunc::min {*}$pins] - 1.0}] [expr {$head_top + $halo_y}] \
    [expr {[tcl::mathfunc::max {*}$pins] + 1.0}] [expr {$bottom - $halo_y}]] $taps
}
