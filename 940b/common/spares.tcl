# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
# Aim SPARE_MARGIN inside the reach, since legalization spreads a group over a few rows.
set reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Sample the area that the groups must reach: points along every row of a partition, or the top's
# own logic cells.
set points {}
if {$::env(SPARE_REACH_OF) eq "rows"} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    for {set x $left} {$x < $right} {set x [expr {$x + 1.0}]} {
      lappend points [list $x $y]
    }
    lappend points [list $right $y]
  }
} else {
  # Leave out cells that global placement left over a partition, where no group can stand.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach partition $partitions {
      if {$x > [$partition xMin] && $x < [$partition xMax] && $y > [$partition yMin] && $y < [$partition yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} { lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
  }
}
if {![llength $points]} {
  error "spares: no points to reach"
}

# Groups stand only at points SPARE_CLEARANCE um or more from every macro, away from the SRAMs'
# pin edges, where the pin wires fan out.
set clearance [expr {[info exists ::env(SPARE_CLEARANCE)] ? $::env(SPARE_CLEARANCE) : 0.0}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# Keep groups out of the channels between facing macros less than 8 um apart, and out of the
# channels' mouths for twice SPARE_CLEARANCE beyond their ends.
set channels {}
foreach a $macros {
  foreach b $macros {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set gap [expr {$bx0 - $ax1}]
    if {$gap <= 0 || $gap >= 8.0 || $by0 >= $ay1 || $ay0 >= $by1} continue
    lappend channels [list [expr {$ax1 - 2.0}] [expr {min($ay0, $by0) - 2 * $clearance}] \
      [expr {$bx0 + 2.0}] [expr {max($ay1, $by1) + 2 * $clearance}]]
  }
}
set sites {}
foreach point $points {
  lassign $point x y
  set clear 1
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} {
      set clear 0
      break
    }
  }
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    set dx [expr {max($mx0 - $x, 0.0, $x - $mx1)}]
    set dy [expr {max($my0 - $y, 0.0, $y - $my1)}]
    if {hypot($dx, $dy) < $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} { lappend sites $point }
}

proc nearest_site {sites x y} {
  set best ""
  set best_distance 0
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}

# Start from a hexagonal grid of points that the reach covers, with one group at the free point
# nearest each grid point whose cell holds points, and add a group at the free point nearest the
# farthest point until every point lies within reach. Try 16 offsets of the grid and keep the one
# with fewest groups.
proc farthest {points groups} {
  set worst ""
  set worst_distance -1
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach group $groups {
      lassign $group gx gy
      set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst_distance} {
      set worst $point
      set worst_distance $nearest
    }
  }
  list $worst $worst_distance
}

proc hex_groups {points sites reach x0 y0 shift_x shift_y} {
  set pitch_x [expr {sqrt(3.0) * $reach * 0.97}]
  set pitch_y [expr {1.5 * $reach * 0.97}]
  set cells {}
  foreach point $points {
    lassign $point x y
    set row [expr {int(floor(($y - $y0) / $pitch_y + $shift_y + 0.5))}]
    set offset [expr {($row % 2) * 0.5 + $shift_x}]
    set column [expr {int(floor(($x - $x0) / $pitch_x - $offset + 0.5))}]
    dict set cells [list $column $row] 1
  }
  set groups {}
  foreach key [dict keys $cells] {
    lassign $key column row
    set centre_x [expr {$x0 + ($column + ($row % 2) * 0.5 + $shift_x) * $pitch_x}]
    set centre_y [expr {$y0 + ($row - $shift_y) * $pitch_y}]
    set site [nearest_site $sites $centre_x $centre_y]
    if {$site ni $groups} { lappend groups $site }
  }
  while 1 {
    lassign [farthest $points $groups] worst worst_distance
    if {$worst_distance <= $reach} break
    set site [nearest_site $sites {*}$worst]
    if {$site in $groups} {
      error "spares: no free point within reach of [format {%.1f %.1f} {*}$worst]"
    }
    lappend groups $site
  }
  list $groups $worst_distance
}

set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set groups {}
foreach {shift_x shift_y} {0.0 0.0 0.25 0.0 0.5 0.0 0.75 0.0 0.0 0.25 0.25 0.25 0.5 0.25 0.75 0.25
    0.0 0.5 0.25 0.5 0.5 0.5 0.75 0.5 0.0 0.75 0.25 0.75 0.5 0.75 0.75 0.75} {
  lassign [hex_groups $points $sites $reach $x0 $y0 $shift_x $shift_y] found distance
  if {![llength $groups] || [llength $found] < [llength $groups]} {
    set groups $found
    set worst_distance $distance
  }
}

# Drop each group that the others can spare.
foreach group $groups {
  set others [lsearch -all -inline -not -exact $groups $group]
  lassign [farthest $points $others] - distance
  if {$distance <= $reach} {
    set groups $others
    set worst_distance $distance
  }
}
puts [format "spares: %d groups, farthest point %.1f um from one (reach %.1f um)" [llength $groups] $worst_distance $reach]

# clock net of a spare flop: the port net of the clock that clocks the region's nearest flop
proc port_of_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return "NULL"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
proc nearest_flop {flops x y} {
  set best ""
  set best_distance 0
  foreach entry $flops {
    lassign $entry inst fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# boxes where a group gets no flop
set flopless {}
if {[info exists ::env(SPARE_NO_FLOP_BOXES)]} {
  set flopless $::env(SPARE_NO_FLOP_BOXES)
}
proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { return 1 }
  }
  return 0
}

# the placement group whose region holds a point, or NULL
proc group_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x * $dbu >= [$boundary xMin] && $x * $dbu <= [$boundary xMax] &&
          $y * $dbu >= [$boundary yMin] && $y * $dbu <= [$boundary yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return "NULL"
}

# Build each group in one row at its point: ties, gates, then the flop. Inputs are tied, gate
# outputs stay open, and gates and ties are dont_touch. The flop stays free, so that the tree
# builder takes it as a sink.
set kinds {
  tielo TIELOx1 tiehi TIEHIx1 inv0 INVx2 inv1 INVx2 buf0 BUFx2 buf1 BUFx2 nand0 NAND2x1 nand1 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 flop SDFHx1
}
set high_inputs {nand0 nand1 aoi}
set status [expr {[info exists ::env(SPARE_STATUS)] ? $::env(SPARE_STATUS) : "PLACED"}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set index 0
set counts {}
foreach point [lsort -real -index 1 [lsort -real -index 0 $groups]] {
  lassign $point px py
  set prefix [format "spare_g%02d" $index]
  set with_flop [expr {![in_boxes $flopless $px $py] && [llength $flops]}]
  set names {}
  set width 0.0
  foreach {kind base} $kinds {
    if {$kind eq "flop" && !$with_flop} continue
    set master [$db findMaster ${base}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spares: no master ${base}_ASAP7_75t_R" }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    lappend names $kind $inst
    set width [expr {$width + double([$master getWidth]) / $dbu}]
    dict incr counts $kind
  }

  # ties and their nets
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $names tielo] findITerm L] connect $low
  [[dict get $names tiehi] findITerm H] connect $high
  dict for {kind inst} $names {
    if {$kind in {tielo tiehi flop}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {$kind in $high_inputs ? $high : $low}]
    }
    $inst setDoNotTouch 1
  }
  [dict get $names tielo] setDoNotTouch 1
  [dict get $names tiehi] setDoNotTouch 1

  # the flop: D low, scan enable and clock of the region's nearest flop, SI left to the stitch
  if {$with_flop} {
    set flop [dict get $names flop]
    set near [nearest_flop $flops $px $py]
    set clock [port_of_clock $near]
    if {$clock eq "NULL"} { error "spares: no clock port behind [$near getName]" }
    [$flop findITerm CLK] connect [$clock getNet]
    [$flop findITerm SE] connect [[$near findITerm SE] getNet]
    [$flop findITerm D] connect $low
    dict incr counts "flop_[$clock getName]"
  }

  $low setDoNotTouch 1
  $high setDoNotTouch 1

  # Place the cells side by side on the row at the point, inside the core.
  set y [expr {$core_bottom + round(($py - $core_bottom) / $row_height) * $row_height}]
  set y [expr {min(max($y, $core_bottom), $core_top - $row_height)}]
  set x [expr {$px - $width / 2}]
  set x [expr {min(max($x, $core_left), $core_right - $width)}]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set group [group_at $px $py]
  dict for {kind inst} $names {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus $status
    if {$group ne "NULL"} { $group addInst $inst }
    set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  puts [format "spares: %s at %.1f %.1f, %d cells%s" $prefix $px $py [dict size $names] \
    [expr {$group ne "NULL" ? " in [$group getName]" : ""}]]
  incr index
}
puts "spares: [llength $groups] groups, cells by kind $counts"
