# Floorplan and scan target check

set check_name check_floorplan
source [file join [file dirname [info script]] check_common.tcl]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / $::dbu_per_um}]]
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu_per_um)}]
}

# Substitute \1 to \9 in a template with the groups of a match
proc fill_template {template groups} {
  set map {}
  for {set i 1} {$i < [llength $groups]} {incr i} {
    lappend map "\\$i" [lindex $groups $i]
  }
  return [string map $map $template]
}

# Read the targets (FLOORPLAN_TARGETS), the placed design (FLOORPLAN_DESIGN, a DEF with its
# FLOORPLAN_LEFS, or an .odb of this program) and the level's config.mk (FLOORPLAN_CONFIG).
# The exit status is 0 when every target is met, 1 on a miss and 2 when the check can't run.
foreach name {FLOORPLAN_TARGETS FLOORPLAN_DESIGN FLOORPLAN_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "$name: no such file: $::env($name)"
  }
}

set targets [read_targets $::env(FLOORPLAN_TARGETS) \
  {level die utilization routing macros channels pins strips placement scan} \
  {level utilization routing macros pins scan}]
set level [dict get $targets level]

say "design $::env(FLOORPLAN_DESIGN)"
set design $::env(FLOORPLAN_DESIGN)
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    stop "can't read $design: $message"
  }
} else {
  if {![info exists ::env(FLOORPLAN_LEFS)] || [llength $::env(FLOORPLAN_LEFS)] == 0} {
    stop "FLOORPLAN_LEFS is not set, and a DEF needs its LEFs"
  }
  read_def_design $design FLOORPLAN_LEFS
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no design in $design"
}
set tech [ord::get_db_tech]
set dbu_per_um [$tech getDbUnitsPerMicron]

# Resolve the flow settings
say "flow settings from $::env(FLOORPLAN_CONFIG)"
if {![info exists ::env(FLOW_HOME)] || ![file readable $::env(FLOW_HOME)/Makefile]} {
  stop "FLOW_HOME does not point at the flow, so the settings can't be resolved"
}
set names {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER}
set command [list make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=[file normalize $::env(FLOORPLAN_CONFIG)]]
foreach name $names {
  lappend command print-$name
}
if {[catch {exec {*}$command 2>@1} output]} {
  stop "the flow can't read $::env(FLOORPLAN_CONFIG): $output"
}
set settings {}
foreach line [split $output "\n"] {
  if {[regexp {^([A-Z_]+): (.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name]} {
    stop "the flow printed no value of $name"
  }
}

# Geometry that the checks use
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set rows [$block getRows]
if {[llength $rows] == 0} {
  stop "the design has no rows"
}
set core [$block getCoreArea]
set row_origin_x [$core xMin]
set row_origin_y [$core yMin]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc nearest_edge {box} {
  lassign $box x0 y0 x1 y1
  set gaps [list \
    west [expr {$x0 - $::die_x0}] \
    east [expr {$::die_x1 - $x1}] \
    south [expr {$y0 - $::die_y0}] \
    north [expr {$::die_y1 - $y1}]]
  set best ""
  set best_gap ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $edge
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

proc gap_to_edge {box edge} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    west {return [expr {$x0 - $::die_x0}]}
    east {return [expr {$::die_x1 - $x1}]}
    south {return [expr {$y0 - $::die_y0}]}
    north {return [expr {$::die_y1 - $y1}]}
  }
  stop "unknown edge '$edge'"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    return ""
  }
  return $inst
}

# A cell with one signal input and one signal output passes a chain or a clock on
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend result $iterm
    }
  }
  return $result
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Side of a macro that holds most of its signal pins
proc pin_side {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set votes {west 0 east 0 south 0 north 0}
  foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set gaps [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    set best [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    dict incr votes $best
  }
  set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  if {[dict get $votes $side] == 0} {
    return ""
  }
  return $side
}

proc opposite {side} {
  return [dict get {west east east west south north north south} $side]
}

# Room in front of one side of a macro, up to the next macro or the die edge
proc room_in_front {inst side} {
  lassign [box_of $inst] x0 y0 x1 y1
  set room [gap_to_edge [box_of $inst] $side]
  set neighbour ""
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    switch $side {
      west {set span [expr {$oy0 < $y1 && $y0 < $oy1}]; set gap [expr {$x0 - $ox1}]}
      east {set span [expr {$oy0 < $y1 && $y0 < $oy1}]; set gap [expr {$ox0 - $x1}]}
      south {set span [expr {$ox0 < $x1 && $x0 < $ox1}]; set gap [expr {$y0 - $oy1}]}
      north {set span [expr {$ox0 < $x1 && $x0 < $ox1}]; set gap [expr {$oy0 - $y1}]}
    }
    if {$span && $gap >= 0 && $gap < $room} {
      set room $gap
      set neighbour $other
    }
  }
  return [list $room $neighbour]
}

# Die
if {[dict exists $targets die]} {
  say "die"
  set rule [dict get $targets die]
  check_keys die $rule {aspect}
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set aspect [expr {double($width) / $height}]
  lassign [dict get $rule aspect] low high
  number "die aspect" $low
  number "die aspect" $high
  set text "die [um $width] x [um $height] um, width over height [format %.3f $aspect], target $low to $high"
  if {$aspect >= $low && $aspect <= $high} {
    pass $text
  } else {
    fail $text
  }
}

# Utilization
say "utilization"
set rule [dict get $targets utilization]
check_keys utilization $rule {min max}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set percent [expr {100.0 * $used / $core_area}]
set low [number "utilization min" [dict get $rule min]]
set high [number "utilization max" [dict get $rule max]]
set text [format "utilization %.1f%% (cells, taps and macros over a core of %s x %s um), band %s to %s%%" \
  $percent [um [$core dx]] [um [$core dy]] $low $high]
if {$percent >= $low && $percent <= $high} {
  pass $text
} else {
  fail $text
}

# Routing layers
say "routing layers"
set rule [dict get $targets routing]
check_keys routing $rule {min max}
set low [dict get $rule min]
set high [dict get $rule max]
foreach {name want} [list MIN_ROUTING_LAYER $low MAX_ROUTING_LAYER $high] {
  set have [dict get $settings $name]
  if {$have eq $want} {
    pass "$name is $have"
  } else {
    fail "$name is '$have', the floorplan wants $want"
  }
}
foreach name {low high} {
  set layer [$tech findLayer [set $name]]
  if {$layer eq "NULL"} {
    stop "targets: no layer [set $name] in the technology"
  }
  set ${name}_level [$layer getRoutingLevel]
}
set clock_layer [dict get $settings MIN_CLK_ROUTING_LAYER]
if {$clock_layer ne ""} {
  set layer [$tech findLayer $clock_layer]
  if {$layer eq "NULL"} {
    fail "MIN_CLK_ROUTING_LAYER is '$clock_layer', which the technology lacks"
  } elseif {[$layer getRoutingLevel] < $low_level || [$layer getRoutingLevel] > $high_level} {
    fail "MIN_CLK_ROUTING_LAYER is $clock_layer, outside $low to $high"
  } else {
    pass "MIN_CLK_ROUTING_LAYER is $clock_layer, within $low to $high"
  }
}

# Macros
say "macros"
set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}
set matched {}
foreach rule [dict get $targets macros] {
  check_keys macros $rule {inst master count edge gap against orient halo order center_x region pins_face grid track}
  if {![dict exists $rule inst] && ![dict exists $rule master]} {
    stop "targets: a macro rule needs inst or master"
  }
  set group {}
  foreach inst $macros {
    if {[dict exists $rule inst] && ![regexp [dict get $rule inst] [$inst getName]]} {
      continue
    }
    if {[dict exists $rule master] && ![regexp [dict get $rule master] [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $matched $inst] >= 0} {
      continue
    }
    lappend group $inst
    lappend matched $inst
  }
  set label [expr {[dict exists $rule inst] ? [dict get $rule inst] : [dict get $rule master]}]
  if {[llength $group] == 0} {
    fail "macro rule $label matches no macro"
    continue
  }
  if {[dict exists $rule count] && [llength $group] != [dict get $rule count]} {
    fail "macro rule $label matches [llength $group] macros, the floorplan has [dict get $rule count]"
  }

  foreach inst $group {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    lassign [nearest_edge $box] edge gap

    if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      fail "$name is not placed"
      continue
    }

    # Edge and distance to it
    if {[dict exists $rule edge]} {
      set edges [dict get $rule edge]
      if {[lsearch -exact $edges $edge] < 0} {
        fail "$name is nearest the $edge edge ([um $gap] um), the floorplan puts it at $edges"
      } else {
        set text "$name stands [um $gap] um from the $edge edge"
        if {[dict exists $rule gap]} {
          lassign [dict get $rule gap] low high
          number "macro gap" $low
          number "macro gap" $high
          append text ", target $low to $high um"
          if {$gap < [dbu $low] || $gap > [dbu $high]} {
            fail $text
          } else {
            pass $text
          }
        } else {
          pass $text
        }
      }
    }

    # Held against one die edge, whichever edge is nearest
    if {[dict exists $rule against]} {
      lassign [dict get $rule against] side most
      number "macro against" $most
      set distance [gap_to_edge $box $side]
      set text "$name stands [um $distance] um from the $side edge, at most $most"
      if {$distance <= [dbu $most]} {
        pass $text
      } else {
        fail $text
      }
    }

    # Orientation, plain or by edge
    if {[dict exists $rule orient]} {
      set allowed [dict get $rule orient]
      if {[lsearch -exact $orients [lindex $allowed 0]] < 0} {
        if {![dict exists $allowed $edge]} {
          fail "$name: no orientation is given for the $edge edge"
          set allowed {}
        } else {
          set allowed [dict get $allowed $edge]
        }
      }
      set orient [$inst getOrient]
      if {[lsearch -exact $allowed $orient] >= 0} {
        pass "$name is $orient"
      } else {
        fail "$name is $orient, the floorplan allows $allowed"
      }
    }

    # Keep-out: no row and no cell within the halo
    if {[dict exists $rule halo]} {
      lassign [dict get $rule halo] halo_x halo_y
      number "macro halo" $halo_x
      number "macro halo" $halo_y
      set keepout [list [expr {$x0 - [dbu $halo_x]}] [expr {$y0 - [dbu $halo_y]}] \
        [expr {$x1 + [dbu $halo_x]}] [expr {$y1 + [dbu $halo_y]}]]
      set intruders {}
      foreach row $rows {
        set row_box [$row getBBox]
        if {[overlaps $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
          lappend intruders "row [$row getName]"
        }
      }
      foreach cell $cells {
        if {[overlaps $keepout [box_of $cell]]} {
          lappend intruders "cell [$cell getName]"
        }
      }
      if {[llength $intruders] == 0} {
        pass "$name keeps a clear halo of $halo_x x $halo_y um"
      } else {
        fail "$name: [llength $intruders] rows or cells inside its $halo_x x $halo_y um halo, first [lrange $intruders 0 2]"
      }
    }

    # Centred across the die
    if {[dict exists $rule center_x]} {
      number "macro center_x" [dict get $rule center_x]
      set offset [expr {abs(($x0 + $x1) - ($die_x0 + $die_x1)) / 2}]
      set text "$name centre is [um $offset] um off the die's middle, at most [dict get $rule center_x]"
      if {$offset <= [dbu [dict get $rule center_x]]} {
        pass $text
      } else {
        fail $text
      }
    }

    # Inside a region given in fractions of the die
    if {[dict exists $rule region]} {
      lassign [dict get $rule region] fx0 fy0 fx1 fy1
      foreach fraction [list $fx0 $fy0 $fx1 $fy1] {
        number "macro region" $fraction
      }
      set width [expr {$die_x1 - $die_x0}]
      set height [expr {$die_y1 - $die_y0}]
      set rx0 [expr {$die_x0 + $fx0 * $width}]
      set ry0 [expr {$die_y0 + $fy0 * $height}]
      set rx1 [expr {$die_x0 + $fx1 * $width}]
      set ry1 [expr {$die_y0 + $fy1 * $height}]
      if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
        pass "$name lies inside its region"
      } else {
        fail "$name leaves its region ([dict get $rule region] of the die)"
      }
    }

    # Placement grid
    if {[dict exists $rule grid] && [dict get $rule grid]} {
      set off_x [expr {($x0 - $row_origin_x) % $site_width}]
      set off_y [expr {($y0 - $row_origin_y) % $row_height}]
      if {$off_x == 0 && $off_y == 0} {
        pass "$name is on the placement grid"
      } else {
        fail "$name is off the placement grid by [um $off_x] um in x and [um $off_y] um in y"
      }
    }

    # Signal pins on the level's tracks
    if {[dict exists $rule track] && [dict get $rule track]} {
      set off_track {}
      set pins 0
      foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
        set mterm [$iterm getMTerm]
        set layer ""
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            break
          }
          break
        }
        if {$layer eq "" || $layer eq "NULL"} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          lappend off_track "[$mterm getName] ([$layer getName] has no tracks)"
          continue
        }
        incr pins
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set position [expr {$vertical ? $pin_x : $pin_y}]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        if {[lsearch -exact -integer -sorted $tracks $position] < 0} {
          lappend off_track "[$mterm getName] on [$layer getName] at [um $position]"
        }
      }
      if {[llength $off_track] == 0} {
        pass "$name has its $pins signal pins on track"
      } else {
        fail "$name: [llength $off_track] signal pins off track, first [lrange $off_track 0 2]"
      }
    }

    # Pin side facing room or a facing macro
    if {[dict exists $rule pins_face]} {
      set face [dict get $rule pins_face]
      check_keys pins_face $face {clear facing}
      set side [pin_side $inst]
      if {$side eq ""} {
        fail "$name has no signal pins to face anything"
      } else {
        lassign [room_in_front $inst $side] room neighbour
        if {[dict exists $face clear]} {
          set text "$name faces its pins $side with [um $room] um of room, at least [dict get $face clear]"
          if {$room >= [dbu [dict get $face clear]]} {
            pass $text
          } else {
            fail $text
          }
        }
        if {[dict exists $face facing]} {
          lassign [dict get $face facing] low high
          if {$neighbour eq ""} {
            fail "$name faces its pins $side at no macro, the floorplan pairs it across a channel of $low to $high um"
          } elseif {[pin_side $neighbour] ne [opposite $side]} {
            fail "$name faces its pins $side at the back of [$neighbour getName]"
          } elseif {$room < [dbu $low] || $room > [dbu $high]} {
            fail "$name and [$neighbour getName] face across [um $room] um, target $low to $high"
          } else {
            pass "$name and [$neighbour getName] face each other across [um $room] um"
          }
        }
      }
    }
  }

  # Order along the edge by the number in the name
  if {[dict exists $rule order]} {
    set axis [dict get $rule order]
    set keyed {}
    foreach inst $group {
      if {![regexp {(\d+)$} [$inst getName] -> index]} {
        fail "[$inst getName] has no number to order by"
        continue
      }
      lassign [box_of $inst] x0 y0
      lappend keyed [list $index [expr {$axis eq "x" ? $x0 : $y0}] [$inst getName]]
    }
    set previous ""
    set in_order 1
    foreach item [lsort -integer -index 0 $keyed] {
      if {$previous ne "" && [lindex $item 1] <= [lindex $previous 1]} {
        fail "[lindex $item 2] does not follow [lindex $previous 2] along $axis"
        set in_order 0
      }
      set previous $item
    }
    if {$in_order} {
      pass "$label stand in order along $axis"
    }
  }
}
foreach inst $macros {
  if {[lsearch -exact $matched $inst] < 0} {
    fail "macro [$inst getName] ([[$inst getMaster] getName]) has no rule in the targets"
  }
}

# Channels between neighbouring macros
if {[dict exists $targets channels]} {
  say "channels"
  set rule [dict get $targets channels]
  check_keys channels $rule {inst max}
  number "channels max" [dict get $rule max]
  set members {}
  foreach inst $macros {
    if {![dict exists $rule inst] || [regexp [dict get $rule inst] [$inst getName]]} {
      lappend members $inst
    }
  }
  set pairs 0
  foreach a $members {
    foreach b $members {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      lassign [box_of $a] ax0 ay0 ax1 ay1
      lassign [box_of $b] bx0 by0 bx1 by1
      set gap ""
      if {$ay0 < $by1 && $by0 < $ay1} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set strip [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set strip [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      }
      if {$gap eq "" || $gap < 0} {
        continue
      }
      set blocked 0
      foreach other $members {
        if {$other ne $a && $other ne $b && [overlaps [box_of $other] $strip]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr pairs
      set text "channel between [$a getName] and [$b getName] is [um $gap] um, at most [dict get $rule max]"
      if {$gap <= [dbu [dict get $rule max]]} {
        pass $text
      } else {
        fail $text
      }
    }
  }
  if {$pairs == 0} {
    fail "no channel between the macros was found"
  }
}

# Pins
say "pins"
set pin_rules [dict get $targets pins]
foreach rule $pin_rules {
  check_keys pins $rule {match edge corner over layers}
}
set misplaced {}
set checked_pins 0
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_rules {
    set groups [regexp -inline [dict get $candidate match] $name]
    if {[llength $groups] > 0} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    lappend misplaced "$name has no rule"
    continue
  }
  set shape ""
  foreach bpin [$bterm getBPins] {
    if {[lsearch -exact {PLACED FIRM LOCKED COVER} [$bpin getPlacementStatus]] < 0} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set shape $box
      break
    }
  }
  if {$shape eq ""} {
    lappend misplaced "$name is not placed"
    continue
  }
  incr checked_pins
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  lassign [nearest_edge $box] edge gap
  set layer [$shape getTechLayer]
  if {$gap > 0} {
    lappend misplaced "$name lies [um $gap] um inside the die"
    continue
  }
  if {[lsearch -exact [dict get $rule edge] $edge] < 0} {
    lappend misplaced "$name is on the $edge edge, not [dict get $rule edge]"
    continue
  }
  set level_here [$layer getRoutingLevel]
  if {$level_here < $low_level || $level_here > $high_level} {
    lappend misplaced "$name is on [$layer getName], outside $low to $high"
    continue
  }
  if {[dict exists $rule layers] && [lsearch -exact [dict get $rule layers] [$layer getName]] < 0} {
    lappend misplaced "$name is on [$layer getName], not [dict get $rule layers]"
    continue
  }
  set center_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set center_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {[dict exists $rule corner]} {
    lassign [dict get $rule corner] corner reach
    number "pin corner reach" $reach
    set corner_x [expr {[string match *west $corner] ? $die_x0 : $die_x1}]
    set corner_y [expr {[string match south* $corner] ? $die_y0 : $die_y1}]
    set distance [expr {abs($center_x - $corner_x) + abs($center_y - $corner_y)}]
    if {$distance > [dbu $reach]} {
      lappend misplaced "$name is [um $distance] um from the $corner corner, more than $reach"
      continue
    }
  }
  if {[dict exists $rule over]} {
    set owner [fill_template [dict get $rule over] $groups]
    set inst [find_inst $owner]
    if {$inst eq ""} {
      lappend misplaced "$name: no instance $owner to stand over"
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$edge eq "north" || $edge eq "south"} {
      set inside [expr {$center_x >= $x0 && $center_x <= $x1}]
    } else {
      set inside [expr {$center_y >= $y0 && $center_y <= $y1}]
    }
    if {!$inside} {
      lappend misplaced "$name on the $edge edge is not in line with $owner"
      continue
    }
  }
}
if {$checked_pins == 0 && [llength $misplaced] == 0} {
  fail "the design has no signal pins"
} elseif {[llength $misplaced] == 0} {
  pass "$checked_pins pins on their edges and layers"
} else {
  fail "[llength $misplaced] pins break their rule:"
  foreach line [lrange $misplaced 0 19] {
    puts "          $line"
  }
  if {[llength $misplaced] > 20} {
    puts "          and [expr {[llength $misplaced] - 20}] more"
  }
}

# Port buffers in their strips
if {[dict exists $targets strips]} {
  say "port buffer strips"
  foreach rule [dict get $targets strips] {
    check_keys strips $rule {ports side over depth}
    set side [dict get $rule side]
    set strays {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set groups [regexp -inline [dict get $rule ports] $name]
      if {[llength $groups] == 0} {
        continue
      }
      incr count
      set net [$bterm getNet]
      set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
      if {[llength $iterms] != 1 || ![is_repeater [[lindex $iterms 0] getInst]]} {
        lappend strays "$name has no buffer of its own"
        continue
      }
      set buffer [[lindex $iterms 0] getInst]
      lassign [box_of $buffer] bx0 by0 bx1 by1
      if {[dict exists $rule over]} {
        set owner [fill_template [dict get $rule over] $groups]
        set inst [find_inst $owner]
        if {$inst eq ""} {
          lappend strays "$name: no instance $owner"
          continue
        }
        lassign [box_of $inst] x0 y0 x1 y1
        switch $side {
          north {set inside [expr {$by0 >= $y1 && $bx0 >= $x0 && $bx1 <= $x1}]}
          south {set inside [expr {$by1 <= $y0 && $bx0 >= $x0 && $bx1 <= $x1}]}
          east {set inside [expr {$bx0 >= $x1 && $by0 >= $y0 && $by1 <= $y1}]}
          west {set inside [expr {$bx1 <= $x0 && $by0 >= $y0 && $by1 <= $y1}]}
          default {stop "targets: unknown side '$side'"}
        }
        set where "between $owner and the $side edge"
      } else {
        set depth [dbu [dict get $rule depth]]
        set inside [expr {[gap_to_edge [box_of $buffer] $side] <= $depth}]
        set where "within [dict get $rule depth] um of the $side edge"
      }
      if {!$inside} {
        lappend strays "[$buffer getName] of $name is not $where"
      }
    }
    if {$count == 0} {
      fail "strip rule [dict get $rule ports] matches no port"
    } elseif {[llength $strays] == 0} {
      pass "$count port buffers of [dict get $rule ports] in the $side strip"
    } else {
      fail "[llength $strays] of $count ports of [dict get $rule ports] break the $side strip, first [lrange $strays 0 2]"
    }
  }
}

# Cells that the floorplan places
proc trace_back_to_cell {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver [net_driver $net]
    if {[llength $driver] == 0 || [lindex $driver 0] eq "port"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set input [lindex [signal_iterms $inst INPUT] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

if {[dict exists $targets placement]} {
  say "placed cells"
  foreach rule [dict get $targets placement] {
    check_keys placement $rule {drivers_of insts below near within}
    set found {}
    if {[dict exists $rule drivers_of]} {
      set pattern [dict get $rule drivers_of]
      foreach inst $macros {
        foreach iterm [signal_iterms $inst INPUT] {
          set pin "[$inst getName]/[[$iterm getMTerm] getName]"
          set groups [regexp -inline $pattern $pin]
          if {[llength $groups] == 0 || [$iterm getNet] eq "NULL"} {
            continue
          }
          set driver [trace_back_to_cell [$iterm getNet]]
          if {$driver ne ""} {
            lappend found [list $driver $groups]
          }
        }
      }
      set label "drivers of $pattern"
    } else {
      set pattern [dict get $rule insts]
      foreach cell $cells {
        set groups [regexp -inline $pattern [$cell getName]]
        if {[llength $groups] > 0} {
          lappend found [list $cell $groups]
        }
      }
      set label "cells $pattern"
    }
    if {[llength $found] == 0} {
      fail "placement rule: $label matches nothing"
      continue
    }
    set within [dbu [number "placement within" [dict get $rule within]]]
    set strays {}
    foreach item $found {
      lassign $item cell groups
      lassign [box_of $cell] cx0 cy0 cx1 cy1
      if {[dict exists $rule below]} {
        set owner [fill_template [dict get $rule below] $groups]
        set inst [find_inst $owner]
        if {$inst eq ""} {
          lappend strays "no instance $owner"
          continue
        }
        lassign [box_of $inst] x0 y0 x1 y1
        set inside [expr {$cy1 <= $y0 && $y0 - $cy0 <= $within && $cx0 >= $x0 && $cx1 <= $x1}]
        set where "under $owner"
      } else {
        set corner [dict get $rule near]
        set edge_gaps {}
        foreach side {west east south north} {
          if {[string match *$side* $corner]} {
            lappend edge_gaps [gap_to_edge [box_of $cell] $side]
          }
        }
        if {[llength $edge_gaps] == 0} {
          stop "targets: unknown place '$corner'"
        }
        set inside [expr {[tcl::mathfunc::max {*}$edge_gaps] <= $within}]
        set where "within [dict get $rule within] um of the $corner"
      }
      if {!$inside} {
        lappend strays "[$cell getName] is not $where"
      }
    }
    if {[llength $strays] == 0} {
      pass "[llength $found] $label placed as planned"
    } else {
      fail "[llength $strays] of [llength $found] $label misplaced, first [lrange $strays 0 2]"
    }
  }
}

# Scan chains
say "scan chains"
set rule [dict get $targets scan]
check_keys scan $rule {max_flops single_clock stitched reason in_ports out_ports si_pin}
set si_pin [expr {[dict exists $rule si_pin] ? [dict get $rule si_pin] : "SI"}]
set in_ports [expr {[dict exists $rule in_ports] ? [dict get $rule in_ports] : {^scan_in}}]
set out_ports [expr {[dict exists $rule out_ports] ? [dict get $rule out_ports] : {^scan_out}}]

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {[$master findMTerm $::si_pin] ne "NULL"}]
}

proc clock_root {inst} {
  set clock ""
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getSigType] eq "CLOCK"} {
      set clock $iterm
    }
  }
  if {$clock eq "" || [$clock getNet] eq "NULL"} {
    return "unclocked"
  }
  set net [$clock getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {[llength $driver] == 0} {
      return "undriven net [$net getName]"
    }
    lassign $driver kind term
    if {$kind eq "port"} {
      return [$term getName]
    }
    set cell [$term getInst]
    set next ""
    foreach iterm [signal_iterms $cell INPUT] {
      if {[$iterm getSigType] eq "CLOCK" || [is_repeater $cell]} {
        set next $iterm
      }
    }
    if {$next eq "" || [$next getNet] eq "NULL"} {
      return "[$cell getName]/[[$term getMTerm] getName]"
    }
    set net [$next getNet]
  }
  return "a clock path deeper than 64 cells"
}

# Scan inputs, block scan inputs and scan outputs that a net reaches, through repeaters
proc chain_hits {net {visited {}}} {
  set hits {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[regexp $::in_ports $pin]} {
        lappend hits [list block $inst $pin]
      }
    } elseif {[is_scan_flop $inst] && $pin eq $::si_pin} {
      lappend hits [list flop $inst $pin]
    } elseif {[is_repeater $inst] && [lsearch -exact $visited $inst] < 0} {
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend visited $inst
        set hits [concat $hits [chain_hits [$output getNet] $visited]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp $::out_ports [$bterm getName]]} {
      lappend hits [list port $bterm ""]
    }
  }
  return $hits
}

set scan_flops {}
foreach cell $cells {
  if {[is_scan_flop $cell]} {
    lappend scan_flops $cell
  }
}
set named {}
foreach bterm [$block getBTerms] {
  if {[regexp $in_ports [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend named [list [$bterm getName] $bterm]
  }
}
set starts {}
foreach item [lsort -dictionary -index 0 $named] {
  lappend starts [lindex $item 1]
}

set chains {}
set on_chain {}
set chain_faults {}
foreach start $starts {
  set net [$start getNet]
  set flops {}
  set domains {}
  set end ""
  set through ""
  set seen {}
  while {$net ne "" && $net ne "NULL"} {
    set hits [chain_hits $net]
    if {[llength $hits] == 0} {
      break
    }
    if {[llength $hits] > 1} {
      lappend chain_faults "[$start getName] forks at net [$net getName]"
      break
    }
    lassign [lindex $hits 0] kind object pin
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      set through "[$object getName]/$pin"
      break
    }
    if {[lsearch -exact $seen $object] >= 0} {
      lappend chain_faults "[$start getName] loops at [$object getName]"
      break
    }
    lappend seen $object
    lappend flops $object
    lappend on_chain $object
    set domain [clock_root $object]
    if {[lsearch -exact $domains $domain] < 0} {
      lappend domains $domain
    }
    set net ""
    foreach output [signal_iterms $object OUTPUT] {
      set candidate [$output getNet]
      if {$candidate ne "NULL" && [llength [chain_hits $candidate]] > 0} {
        set net $candidate
      }
    }
  }
  lappend chains [list [$start getName] $flops $domains $end $through]
}

set stitched_flops [llength [lsort -unique $on_chain]]
set loose [expr {[llength $scan_flops] - $stitched_flops}]
set declared [expr {[dict exists $rule stitched] ? [dict get $rule stitched] : 1}]
puts "          [llength $starts] scan inputs, [llength $scan_flops] scan flops, $stitched_flops of them on a chain"

if {[llength $starts] == 0} {
  fail "no scan input matches $in_ports"
} elseif {!$declared} {
  if {![dict exists $rule reason]} {
    stop "targets: scan chains declared unstitched without a reason"
  }
  if {$stitched_flops > 0} {
    fail "the targets declare the chains unstitched, but $stitched_flops flops are on chains: update the targets"
  } else {
    skip "scan chains: not stitched yet ([dict get $rule reason])"
  }
} elseif {[llength $scan_flops] == 0} {
  fail "scan chains: not stitched yet, the design has no scan flops"
} elseif {$stitched_flops == 0} {
  fail "scan chains: not stitched yet, no scan flop is on a chain from $in_ports"
} else {
  foreach fault $chain_faults {
    fail "scan chain $fault"
  }
  set limit [number "scan max_flops" [dict get $rule max_flops]]
  foreach chain $chains {
    lassign $chain start flops domains end through
    set length [llength $flops]
    if {$through ne "" && $length == 0} {
      pass "$start leads into $through, a partition's chain judged at its own level"
      continue
    }
    if {$through ne ""} {
      fail "$start holds $length flops of this level and then enters $through"
      continue
    }
    if {$end eq ""} {
      fail "$start: chain of $length flops reaches no scan output"
      continue
    }
    set text "$start to $end: $length flops, at most $limit"
    if {$length > $limit} {
      fail $text
    } else {
      pass $text
    }
    if {[dict exists $rule single_clock] && [dict get $rule single_clock] && [llength $domains] > 1} {
      fail "$start crosses clock domains: $domains"
    }
  }
  if {$loose > 0} {
    fail "$loose scan flops are on no chain"
  }
}

say "$level: $passed passed, $failed failed, $skipped skipped"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
