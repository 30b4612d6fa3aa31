# mre_top floorplan geometry

proc top_microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc top_lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

proc top_snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc top_snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc top_partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no partition $name in the netlist, or its view is not a block"
  }
  return $inst
}

# Find the partitions, their outlines and the grid that keeps them on the placement grid and
# every pin on the top's tracks, then lay out the die around them. Sizes are in microns.
proc top_geometry {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set site ""
  foreach lib [$db getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
      set site $found
    }
  }
  if {$site eq ""} {
    error "floorplan: no site $::env(PLACE_SITE) in the libraries"
  }
  set grid_x [$site getWidth]
  set grid_y [$site getHeight]

  set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
  set masters {}
  foreach name [concat $lanes u_head] {
    set master [[top_partition $name] getMaster]
    if {$master ni $masters} {
      lappend masters $master
    }
  }
  set lane_master [[top_partition u_lane0] getMaster]
  foreach name $lanes {
    if {[[top_partition $name] getMaster] ne $lane_master} {
      error "floorplan: $name is not an mre_lane like u_lane0"
    }
  }
  set head_master [[top_partition u_head] getMaster]

  # pitches of the layers that carry the partitions' signal pins
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          if {[$layer getDirection] eq "VERTICAL"} {
            set grid_x [top_lcm $grid_x [$layer getPitchX]]
          } else {
            set grid_y [top_lcm $grid_y [$layer getPitchY]]
          }
        }
      }
    }
  }
  set grid_x [top_microns $grid_x]
  set grid_y [top_microns $grid_y]
  set row [top_microns [$site getHeight]]

  set lane_width [top_microns [$lane_master getWidth]]
  set lane_height [top_microns [$lane_master getHeight]]
  set head_width [top_microns [$head_master getWidth]]
  set head_height [top_microns [$head_master getHeight]]

  # Stack from the south: ingress strip, head, band, lanes, copy strip. The band is at most
  # TOP_BAND wide, and the strips at least as tall as their settings.
  set head_y [top_snap_up $::env(TOP_SOUTH_STRIP) $grid_y]
  set head_top [expr {$head_y + $head_height}]
  set lane_y [top_snap_down [expr {$head_top + $::env(TOP_BAND)}] $grid_y]
  set lane_top [expr {$lane_y + $lane_height}]
  set die_height [top_snap_up [expr {$lane_top + $::env(TOP_NORTH_STRIP)}] $row]

  # Lanes side by side with channels of at most TOP_CHANNEL, and a 1.5:1 die unless the lanes
  # and the side columns need more.
  set lane_pitch [top_snap_down [expr {$lane_width + $::env(TOP_CHANNEL)}] $grid_x]
  set lanes_width [expr {3 * $lane_pitch + $lane_width}]
  set die_width [expr {max($::env(TOP_ASPECT) * $die_height, $lanes_width + 2 * $::env(TOP_SIDE_MIN))}]
  set die_width [top_snap_up $die_width $grid_x]

  set lane0_x [top_snap_down [expr {($die_width - $lanes_width) / 2}] $grid_x]
  set head_x [top_snap_down [expr {($die_width - $head_width) / 2}] $grid_x]

  # Keep a core margin of whole grid steps, so that the rows and the partitions share one grid.
  set margin_x $grid_x
  while {$margin_x < 1.5} {
    set margin_x [expr {$margin_x + $grid_x}]
  }
  set margin_y [expr {2 * $row}]

  set places {}
  set index 0
  foreach name $lanes {
    dict set places $name [list [expr {$lane0_x + $index * $lane_pitch}] $lane_y]
    incr index
  }
  dict set places u_head [list $head_x $head_y]

  return [dict create \
    die [list 0.0 0.0 $die_width $die_height] \
    core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    grid [list $grid_x $grid_y] \
    lane [list $lane_width $lane_height] \
    head [list $head_width $head_height] \
    places $places \
    channel [expr {$lane_pitch - $lane_width}] \
    band [expr {$lane_y - $head_top}]]
}

# box of a placed partition, in microns
proc top_box {name} {
  set box [[top_partition $name] getBBox]
  return [list [top_microns [$box xMin]] [top_microns [$box yMin]] [top_microns [$box xMax]] [top_microns [$box yMax]]]
}
