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

# Put a group's cells inside a box. The region is inclusive, but detailed placement still keeps
# other cells out of it.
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

# Buffer every scan pin of the partitions as well. Without these, the first repair buffer on a
# scan route stood far from the lane's pin, whose chain-end driver, sized for 4 fF, then drove
# 28 fF of the top's wire.
set ::scan_buffers {}
dict for {port inst} $port_buffer {
  if {[regexp {^scan_(in|out)\[} $port]} {
    lappend ::scan_buffers [list [$inst getName] port $port]
  }
}
set pin_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[} $pin] || [$iterm getNet] eq "NULL"} continue
    set outer [$iterm getNet]
    set name "scan_pin_buffer_[$inst getName]_[string map {[ _ ] {}} $pin]"
    set inner [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $inner
    set buffer [odb::dbInst_create $block $pin_buffer_master $name]
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $outer
    } else {
      [$buffer findITerm A] connect $outer
      [$buffer findITerm Y] connect $inner
    }
    lappend ::scan_buffers [list $name pin "[$inst getName]/$pin"]
  }
}
lappend ::port_buffer_names {*}[lmap entry $::scan_buffers { lindex $entry 0 }]

# Fix each scan buffer just inside the core at its port, or just outside its partition's halo at
# the partition's pin, before global placement. Placed anywhere else, the placer's timing repair
# strands its buffers between the pin and the scan buffer, and the route doubles back.
set dbu [$block getDbUnitsPerMicron]
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach entry $::scan_buffers {
  lassign $entry buffer_name kind name
  set buffer [$block findInst $buffer_name]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  if {$kind eq "port"} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - $width, [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, [$box yMin]))}]
  } else {
    lassign [split $name /] partition pin
    set inst [$block findInst $partition]
    set box [[$inst findITerm $pin] getBBox]
    set outline [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$box yMin] - [$outline yMin] < 2 * $halo_y_dbu} {
      set y [expr {[$outline yMin] - $halo_y_dbu - $height}]
    } elseif {[$outline yMax] - [$box yMax] < 2 * $halo_y_dbu} {
      set y [expr {[$outline yMax] + $halo_y_dbu}]
    } elseif {[$box xMin] - [$outline xMin] < 2 * $halo_x_dbu} {
      set x [expr {[$outline xMin] - $halo_x_dbu - $width}]
    } else {
      set x [expr {[$outline xMax] + $halo_x_dbu}]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}
set ::port_buffer_names [lsort -unique $::port_buffer_names]
set_dont_touch [get_cells $::port_buffer_names]
puts "placement: [dict size $port_buffer] port buffers, [llength $::scan_buffers] of them and the partitions' scan pin buffers held at their pins"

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

# Add each scan buffer to the group whose region it stands in, because detailed placement keeps
# every other cell out of a group's region and would move it away from its pin.
set joined 0
foreach entry $::scan_buffers {
  set buffer [$block findInst [lindex $entry 0]]
  set box [$buffer getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        [$block findGroup [$region getName]] addInst $buffer
        incr joined
        break
      }
    }
  }
}
puts "placement: $joined scan buffers joined the group of their region"
