# mre_top placement groups and port buffers

source $::env(LEVEL_DIR)/geometry.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [top_microns [$core xMin]]
set core_bottom [top_microns [$core yMin]]
set core_right [top_microns [$core xMax]]
set core_top [top_microns [$core yMax]]
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)

# Put a group's cells inside a box. The region is inclusive, so other cells may share it.
proc place_group {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "placement: %-16s %5d cells in %.2f %.2f %.2f %.2f" $name [llength $cells] $x0 $y0 $x1 $y1]
}

# the cell behind a net, through buffers and inverters
proc driver_cell {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Buffer every port that switches, here rather than in the flow, so that the buffers can be
# grouped before global placement. They stay dont_touch until it ends, because the placer's
# buffer removal would take them out again.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set port_buffer {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set port_buffer [$bterm getName] $inst
  }
}
set ::port_buffer_names [lmap inst [dict values $port_buffer] { $inst getName }]
set_dont_touch [get_cells $::port_buffer_names]
puts "placement: [dict size $port_buffer] port buffers"

# copy port buffers in the strip above each lane
foreach lane {0 1 2 3} {
  lassign [top_box u_lane$lane] left bottom right top
  set cells {}
  dict for {port inst} $port_buffer {
    if {[string match cpy${lane}_* $port]} {
      lappend cells $inst
    }
  }
  place_group copy_strip_$lane [list $left [expr {$top + $halo_y}] $right $core_top] $cells
}

# ingress port buffers in the strip under the head
lassign [top_box u_head] head_left head_bottom head_right head_top
set cells {}
dict for {port inst} $port_buffer {
  if {[string match ing* $port]} {
    lappend cells $inst
  }
}
place_group ingress_strip [list $head_left $core_bottom $head_right [expr {$head_bottom - $halo_y}]] $cells

# Find each lane's port-up tap register by the nets into the lane's port_up pins, and keep it in
# the band right under that lane.
foreach lane {0 1 2 3} {
  set inst [top_partition u_lane$lane]
  lassign [top_box u_lane$lane] left bottom right top
  set cells {}
  foreach iterm [$inst getITerms] {
    if {![string match port_up* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_cell [$iterm getNet]]
    if {$driver ne "" && $driver ni $cells} {
      lappend cells $driver
    }
  }
  if {[llength $cells] != 256} {
    error "placement: found [llength $cells] tap registers for u_lane$lane, not 256"
  }
  place_group port_up_taps_$lane [list $left [expr {$head_top + $halo_y}] $right [expr {$bottom - $halo_y}]] $cells
}

# The port-up input register and its port buffers stand in the column east of lane 3.
lassign [top_box u_lane3] left bottom right top
set cells {}
dict for {port inst} $port_buffer {
  if {![string match port_up* $port]} continue
  lappend cells $inst
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend cells [$iterm getInst]
    }
  }
}
place_group port_up_input [list [expr {$right + $halo_x}] $core_bottom $core_right $core_top] $cells

# The AXI4-Lite slave, the reset synchronizers and the counters stand at the southwest corner,
# west of the head and below the band, since overlapping regions stop the legalizer.
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(axi|resets|counters)\.} [$inst getName]]} {
    lappend cells $inst
  }
}
place_group control_corner [list $core_left $core_bottom [expr {$head_left - $halo_x}] $head_top] $cells
