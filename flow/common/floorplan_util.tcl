# Floorplan procedures

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# instances of one macro master, sorted by name
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# place a macro with its lower-left corner at x y (um), fixed
proc fix_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# the bits of a port, in index order, or the port itself if it has one bit
proc port_bits {base} {
  set prefix "$base\["
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[string first $prefix $name] == 0} {
      lappend bits [list [string range $name [string length $prefix] end-1] $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $base"
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc ports_of {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

# Spread ports evenly over a stretch of one die edge (um along it), in order, on the layers given
# in turn. Where a macro within 5 um of the edge lies behind the stretch, only the last layer is
# used, since the macro blocks the lower ones.
proc spread_pins {ports edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      south { set near [expr {[$box yMin] - [$die yMin]}] }
      north { set near [expr {[$die yMax] - [$box yMax]}] }
      west { set near [expr {[$box xMin] - [$die xMin]}] }
      east { set near [expr {[$die xMax] - [$box xMax]}] }
    }
    if {[microns $near] > 5.0} continue
    if {$edge in {south north}} {
      lappend blocked [list [microns [$box xMin]] [microns [$box xMax]]]
    } else {
      lappend blocked [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach port $ports {
    set position [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    foreach span $blocked {
      if {$position >= [lindex $span 0] - 1.0 && $position <= [lindex $span 1] + 1.0} {
        set layer [lindex $layers end]
      }
    }
    switch $edge {
      south { set location [list $position [microns [$die yMin]]] }
      north { set location [list $position [microns [$die yMax]]] }
      west { set location [list [microns [$die xMin]] $position] }
      east { set location [list [microns [$die xMax]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins on the %s edge from %.2f to %.2f um" $count $edge $from $to]
}

# every port must have a place
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "floorplan: ports without a place: [lrange $missing 0 9]"
  }
}
