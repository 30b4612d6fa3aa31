# Spare cell and version tie check

set check_name check_spares
source [file join [file dirname [info script]] check_common.tcl]

proc info_line {text} {
  puts "          $text"
}

# Print a pass line when a list of faults is empty, or the first ten faults as failures
proc verdict {faults text} {
  if {[llength $faults] == 0} {
    pass $text
    return
  }
  foreach fault [lrange $faults 0 9] {
    fail $fault
  }
  if {[llength $faults] > 10} {
    fail "and [expr {[llength $faults] - 10}] more like these"
  }
}

proc microns {dbu} {
  expr {double($dbu) / $::dbu_per_um}
}

# Keys of a section, which must be a list of keys and values
proc check_section {section rule required optional} {
  if {[catch {dict size $rule}]} {
    stop "targets: section '$section' is not a list of keys and values"
  }
  check_keys $section $rule [concat $required $optional] $required
}

# A DEF keeps the backslashes that escape brackets in instance names, so names are compared
# without them.
proc plain {name} {
  string map {\\ {}} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc in_box {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]] [[$iterm getMTerm] getName]"
}

proc signal_pins {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend result $iterm
    }
  }
  return $result
}

# the driver of a net: {pin ITERM}, {port BTERM} or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc net_drivers {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] in {OUTPUT INOUT}} {
      lappend result [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend result "port [$bterm getName]"
    }
  }
  return $result
}

proc net_loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
      lappend result [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend result "port [$bterm getName]"
    }
  }
  return $result
}

proc net_name {net} {
  expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}
}

# Trace a clock pin back to its port through buffers, inverters and clock gates. The result is
# {ok PORT EDGE GATED} or {bad REASON}.
proc clock_source {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return {bad "no clock net"}
  }
  set net [$clock getNet]
  set inverted [regexp {^(SDF|DFF)L} [[$inst getMaster] getName]]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return [list bad "net [net_name $net] has no driver"]
    }
    if {$kind eq "port"} {
      return [list ok [$driver getName] [expr {$inverted ? "fall" : "rise"}] $gated]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [signal_pins $cell INPUT] 0] getNet]
    } else {
      return [list bad "driven by [plain [$cell getName]] ($master)"]
    }
    if {$net eq "NULL"} {
      return [list bad "the tree breaks at [plain [$cell getName]]"]
    }
  }
  return {bad "a clock path deeper than 64 cells"}
}

# the clock port of a flop, kept for each clock net
proc clock_port {inst} {
  set clock [$inst findITerm CLK]
  set key [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [[$clock getNet] getName]}]
  if {![dict exists $::clock_ports $key]} {
    lassign [clock_source $inst] status port
    dict set ::clock_ports $key [expr {$status eq "ok" ? $port : "none"}]
  }
  dict get $::clock_ports $key
}
set clock_ports {}

# Whether a net carries the scan enable port's value, through buffers and pairs of inverters
proc on_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [expr {[$driver getName] eq $::enable_port && !$inverted}]
    }
    if {$kind ne "pin" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
  }
  return 0
}

# Scan inputs of flops and partitions, and scan outputs, that a net reaches through buffers and
# inverters. The repair after placement splits long scan nets with pairs of inverters.
proc chain_hits {net {visited {}}} {
  set hits {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend hits [list block $inst $pin]
      }
    } elseif {$pin eq "SI"} {
      lappend hits [list flop $inst $pin]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $inst ni $visited} {
      set output [lindex [signal_pins $inst OUTPUT] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend visited $inst
        lappend hits {*}[chain_hits [$output getNet] $visited]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend hits [list port $bterm ""]
    }
  }
  return $hits
}

# Read the targets (SPARES_TARGETS) and the design (SPARES_DEF with its SPARES_LEFS).
proc read_inputs {} {
  foreach name {SPARES_TARGETS SPARES_DEF SPARES_LEFS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      stop "$name is not set"
    }
  }
  foreach name {SPARES_TARGETS SPARES_DEF} {
    if {![file readable $::env($name)]} {
      stop "$name: no such file: $::env($name)"
    }
  }

  set text [read_targets $::env(SPARES_TARGETS) {level groups reach clocks chains flopless version} \
    {level groups reach clocks chains}]
  check_section groups [dict get $text groups] {min max} {}
  check_section reach [dict get $text reach] {of max} {except}
  check_section clocks [dict get $text clocks] {ports nearest_flop} {tolerance}
  check_section chains [dict get $text chains] {max_flops enable} {}
  foreach {section key} {groups min groups max reach max chains max_flops} {
    number "$section $key" [dict get $text $section $key]
  }
  if {[dict get $text reach of] ni {rows cells}} {
    stop "targets: reach of '[dict get $text reach of]' is neither rows nor cells"
  }
  if {[dict exists $text flopless]} {
    check_section flopless [dict get $text flopless] {} {over under}
  }
  if {[dict exists $text version]} {
    check_section version [dict get $text version] {bits value distance} {}
    set bits [dict get $text version bits]
    if {[llength $bits] != 2} {
      stop "targets: version bits '$bits' is not a first and a last bit"
    }
    foreach value [concat $bits [dict get $text version value]] {
      if {![string is integer -strict $value]} {
        stop "targets: version '$value' is not an integer"
      }
    }
    number "version distance" [dict get $text version distance]
  }
  set ::targets $text
  set ::level [dict get $text level]
  set ::enable_port [dict get $text chains enable]

  say "design $::env(SPARES_DEF)"
  read_def_design $::env(SPARES_DEF) SPARES_LEFS
  set ::block [ord::get_db_block]
  if {$::block eq "NULL" || [llength [$::block getInsts]] == 0} {
    stop "no placed cells in $::env(SPARES_DEF)"
  }
  if {[$::block getName] ne $::level} {
    stop "the targets are for $::level, the DEF holds [$::block getName]"
  }
  set ::dbu_per_um [$::block getDbUnitsPerMicron]
}

# Sort the cells into spare groups, design cells, physical cells and blocks.
proc sort_cells {} {
  global groups strays design_cells physical blocks design_flops spare_flops
  set groups {}
  set strays {}
  set design_cells {}
  set physical 0
  set blocks 0
  set design_flops {}
  set spare_flops {}
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    if {[regexp {^spare_g(\d+)_(.*)$} $name -> group kind]} {
      if {![dict exists $::kinds $kind] || [dict exists $groups $group $kind]} {
        lappend strays $name
      } else {
        dict set groups $group $kind $inst
      }
      if {$kind eq "flop"} {
        lappend spare_flops $inst
      }
    } elseif {[$master isBlock]} {
      incr blocks
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
    } else {
      lappend design_cells $inst
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend design_flops $inst
      }
    }
  }
}

# Boxes at the top where a group holds no flop: the strip over a row of partitions up to the die's
# top edge, and the strip under one down to its bottom edge
proc flopless_boxes {} {
  set boxes {}
  if {![dict exists $::targets flopless]} {
    return $boxes
  }
  set die [$::block getDieArea]
  foreach side {over under} {
    if {![dict exists $::targets flopless $side]} continue
    set names [dict get $::targets flopless $side]
    set x0 ""
    foreach name $names {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        fail "flopless strip $side $names: no partition $name"
        continue
      }
      set box [$inst getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x0 eq ""} continue
    if {$side eq "over"} {
      lappend boxes [list [microns $x0] [microns $y1] [microns $x1] [microns [$die yMax]]]
    } else {
      lappend boxes [list [microns $x0] [microns [$die yMin]] [microns $x1] [microns $y0]]
    }
  }
  return $boxes
}

# Groups: count, contents, tie nets and gate pins
proc check_groups {} {
  global groups group_centres spread
  say "spare groups"
  set count [dict size $groups]
  lassign [list [dict get $::targets groups min] [dict get $::targets groups max]] low high
  set text "$count spare groups, target $low to $high"
  if {$count >= $low && $count <= $high} {
    pass $text
  } else {
    fail $text
  }
  verdict [lmap name $::strays { expr {"$name is not a cell of a spare group"} }] \
    "every cell named spare_g* belongs to a group"

  set boxes [flopless_boxes]
  set ::flopless_boxes $boxes
  foreach box $boxes {
    info_line [format "flopless strip from (%.3f, %.3f) to (%.3f, %.3f) um" {*}$box]
  }
  set group_centres {}
  set spread {0 none}
  set contents {}
  set ties {}
  set inputs {}
  set outputs {}
  foreach group [lsort [dict keys $groups]] {
    set prefix spare_g$group
    set cells [dict get $groups $group]

    # Take the mean of the cells' centres as the group's centre, because legalization spreads a
    # group over a few rows and the box round it would follow a single outlying cell.
    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} $cells {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend contents "${prefix}_$kind is not placed"
      }
    }
    set centre [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
    dict set group_centres $group $centre
    dict for {kind inst} $cells {
      set gap [distance $centre [centre $inst]]
      if {$gap > [lindex $spread 0]} {
        set spread [list $gap ${prefix}_$kind]
      }
    }

    # exactly the listed cells, with a flop outside the flopless strips
    set in_strip 0
    foreach box $boxes {
      if {[in_box $centre $box]} { set in_strip 1 }
    }
    dict for {kind base} $::kinds {
      set want [expr {$kind ne "flop" || !$in_strip}]
      if {!$want} {
        if {[dict exists $cells $kind]} {
          lappend contents "${prefix} lies in a flopless strip but holds a flop"
        }
        continue
      }
      if {![dict exists $cells $kind]} {
        lappend contents "${prefix} lacks its $kind ($base)"
        continue
      }
      set master [[[dict get $cells $kind] getMaster] getName]
      if {$master ne $base} {
        lappend contents "${prefix}_$kind is $master, not $base"
      }
    }

    # tie nets driven by the group's own tie cells
    foreach {side tie pin} {low tielo L high tiehi H} {
      set net [$::block findNet ${prefix}_$side]
      set nets($side) $net
      if {$net eq "NULL"} {
        lappend ties "${prefix} has no net ${prefix}_$side"
        continue
      }
      set drivers [net_drivers $net]
      if {$drivers ne [list "${prefix}_$tie $pin"]} {
        lappend ties "${prefix}_$side is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not ${prefix}_$tie $pin"
      }
    }

    # gate inputs on the tie nets, gate outputs open
    set expected_loads {low {} high {}}
    dict for {kind inst} $cells {
      if {$kind in {tielo tiehi}} continue
      set side [expr {$kind in {nand0 nand1 aoi} ? "high" : "low"}]
      foreach iterm [signal_pins $inst INPUT] {
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "flop"} {
          if {$pin ne "D"} continue
          set side low
        }
        dict lappend expected_loads $side [pin_name $iterm]
        if {[$iterm getNet] ne $nets($side)} {
          lappend inputs "${prefix}_$kind $pin is on [net_name [$iterm getNet]], not ${prefix}_$side"
        }
      }
      if {$kind eq "flop"} continue
      foreach iterm [signal_pins $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL"} {
          lappend outputs "${prefix}_$kind [[$iterm getMTerm] getName] is on net [net_name [$iterm getNet]]"
        }
      }
    }
    foreach side {low high} {
      if {$nets($side) eq "NULL"} continue
      foreach load [net_loads $nets($side)] {
        if {$load ni [dict get $expected_loads $side]} {
          lappend inputs "${prefix}_$side also reaches $load"
        }
      }
    }
  }
  verdict $contents "all $count groups hold exactly their tie cells, gates and, outside the flopless strips, flop, all RVT"
  verdict $ties "the low and high nets of all $count groups are driven by the group's own TIELO and TIEHI alone"
  verdict $inputs "every gate input of the $count groups is tied, nand0, nand1 and aoi high and the others low, and the ties reach nothing else"
  verdict $outputs "every gate output of the $count groups is open"
  info_line [format "largest distance of a spare cell from its group's centre %.3f um (%s)" {*}$spread]
}

# Spare flops: D low, an ungated clock from a clock port, the region's clock and scan enable
proc check_flops {} {
  global spare_clocks
  say "spare flops"
  set ports [dict get $::targets clocks ports]
  set nearest [dict get $::targets clocks nearest_flop]
  set tolerance [expr {[dict exists $::targets clocks tolerance] ? [dict get $::targets clocks tolerance] : 0.0}]
  set data {}
  set clocks {}
  set regions {}
  set enables {}
  set spare_clocks {}
  foreach flop $::spare_flops {
    set name [plain [$flop getName]]
    regexp {^spare_g(\d+)_} $name -> group
    set low [$::block findNet spare_g${group}_low]
    set data_net [[$flop findITerm D] getNet]
    if {$low eq "NULL" || $data_net ne $low} {
      lappend data "$name D is on [net_name $data_net], not spare_g${group}_low"
    }

    lassign [clock_source $flop] status port edge gated
    if {$status ne "ok"} {
      lappend clocks "$name clock: $port"
      dict lappend spare_clocks none $name
    } elseif {$port ni $ports} {
      lappend clocks "$name is clocked from port $port, not from $ports"
      dict lappend spare_clocks $port $name
    } elseif {$gated} {
      lappend clocks "$name is clocked from $port through a clock gate"
      dict lappend spare_clocks $port $name
    } else {
      dict lappend spare_clocks $port $name
    }

    # the clock of the nearest flop of the design
    if {$nearest && $status eq "ok"} {
      set here [centre $flop]
      set best ""
      set best_distance 0
      set same_distance ""
      foreach other $::design_flops {
        set gap [distance $here [centre $other]]
        if {$best eq "" || $gap < $best_distance} {
          set best $other
          set best_distance $gap
        }
        if {($same_distance eq "" || $gap < $same_distance) && [clock_port $other] eq $port} {
          set same_distance $gap
        }
      }
      if {$best eq ""} {
        lappend regions "$name has no flop of the design to take its clock from"
      } else {
        set other_port [clock_port $best]
        if {$other_port ne $port && ($same_distance eq "" || $same_distance > $best_distance + $tolerance)} {
          lappend regions [format "%s is on %s, its nearest flop %s (%.1f um) on %s, the nearest on %s %s" \
            $name $port [plain [$best getName]] $best_distance $other_port $port \
            [expr {$same_distance eq "" ? "none" : [format "%.1f um away" $same_distance]}]]
        }
      }
    }

    set enable [[$flop findITerm SE] getNet]
    if {$enable eq "NULL" || ![on_enable $enable]} {
      lappend enables "$name SE is on [net_name $enable], not on $::enable_port"
    }
  }
  set count [llength $::spare_flops]
  verdict $data "D of all $count spare flops on the group's low net"
  verdict $clocks "all $count spare flops clocked from [join $ports { or }] through buffers and inverters alone"
  if {$nearest} {
    verdict $regions "all $count spare flops share the clock of the nearest flop of the design"
  }
  verdict $enables "SE of all $count spare flops on $::enable_port"

  if {[llength $::flopless_boxes]} {
    set inside {}
    foreach flop [concat $::spare_flops $::design_flops] {
      foreach box $::flopless_boxes {
        if {[in_box [centre $flop] $box]} {
          lappend inside [format "%s lies in the flopless strip from (%.3f, %.3f) to (%.3f, %.3f) um" \
            [plain [$flop getName]] {*}$box]
        }
      }
    }
    verdict $inside "no flop in the [llength $::flopless_boxes] flopless strips"
  }
}

# Scan chains from each scan_in port: length, clock domain and the spare flops on them
proc check_chains {} {
  global longest chained
  say "scan chains"
  set limit [dict get $::targets chains max_flops]
  set starts {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] && [$bterm getIoType] eq "INPUT"} {
      lappend starts [list $index $bterm]
    }
  }
  if {![llength $starts]} {
    fail "no scan_in port"
  }

  set on_chain {}
  set longest {0 none}
  set chains 0
  set chained {0 0}
  set domain_faults {}
  set faults {}
  set domain_of_net {}
  set partition_chains 0
  foreach start [lsort -integer -index 0 $starts] {
    set port [[lindex $start 1] getName]
    set net [[lindex $start 1] getNet]
    set flops {}
    set domains {}
    set end ""
    set into ""
    set fault ""
    set seen {}
    while {$net ne "NULL" && $net ne ""} {
      set hits [chain_hits $net]
      if {[llength $hits] == 0} break
      if {[llength $hits] > 1} {
        set fault "forks at net [net_name $net]"
        break
      }
      lassign [lindex $hits 0] kind object pin
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {$kind eq "block"} {
        set into "[plain [$object getName]]/$pin"
        break
      }
      if {[dict exists $seen $object]} {
        set fault "loops at [plain [$object getName]]"
        break
      }
      dict set seen $object 1
      lappend flops $object
      dict set on_chain $object $port

      # clock domain, once for each clock net
      set clock_net [[$object findITerm CLK] getNet]
      set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
      if {![dict exists $domain_of_net $key]} {
        lassign [clock_source $object] status source edge
        dict set domain_of_net $key [expr {$status eq "ok" ? "$source $edge" : "none ($source)"}]
      }
      set domain [dict get $domain_of_net $key]
      if {$domain ni $domains} {
        lappend domains $domain
      }

      set net ""
      foreach output [signal_pins $object OUTPUT] {
        if {[$output getNet] ne "NULL" && [llength [chain_hits [$output getNet]]]} {
          set net [$output getNet]
        }
      }
    }

    set length [llength $flops]
    if {$fault ne ""} {
      lappend faults "$port $fault after $length flops"
      continue
    }
    if {$into ne "" && $length == 0} {
      incr partition_chains
      continue
    }
    if {$into ne ""} {
      lappend faults "$port holds $length flops of this level and then enters $into"
      continue
    }
    if {$end eq ""} {
      lappend faults "$port: a chain of $length flops reaches no scan output"
      continue
    }
    incr chains
    set chained [list $chains [expr {[lindex $chained 1] + $length}]]
    if {$length > [lindex $longest 0]} {
      set longest [list $length "$port to $end"]
    }
    if {$length > $limit} {
      lappend faults "$port to $end holds $length flops, more than $limit"
    }
    if {[llength $domains] > 1} {
      lappend domain_faults "$port to $end crosses clock domains: [join $domains {, }]"
    }
  }
  if {$partition_chains} {
    info_line "$partition_chains scan inputs lead straight into partitions, whose chains are checked at their own level"
  }
  verdict $faults "$chains chains from scan_in to scan_out, each of at most $limit flops"
  verdict $domain_faults "every chain within one clock domain"

  set loose {}
  foreach flop $::spare_flops {
    if {![dict exists $on_chain $flop]} {
      lappend loose "[plain [$flop getName]] is on no scan chain"
    }
  }
  verdict $loose "all [llength $::spare_flops] spare flops on scan chains"
}

# Reach: every point of the rows' centre lines, or every own logic cell, within the given distance
# of a group's centre. Cells whose master matches a pattern of the targets' except list are left
# out of the judged set and measured apart.
proc check_reach {} {
  global reach_result
  say "reach"
  set limit [dict get $::targets reach max]
  set centres [dict values $::group_centres]
  set names [dict keys $::group_centres]
  set patterns [expr {[dict exists $::targets reach except] ? [dict get $::targets reach except] : {}}]
  set excepted {}
  if {[dict get $::targets reach of] eq "rows"} {
    set spans {}
    foreach row [$::block getRows] {
      set box [$row getBBox]
      lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    set what "[llength $spans] rows"
  } else {
    set spans {}
    foreach inst $::design_cells {
      lassign [centre $inst] x y
      set master [[$inst getMaster] getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $master]} {
          set matched 1
          break
        }
      }
      if {$matched} {
        lappend excepted [list $x $x $y]
      } else {
        lappend spans [list $x $x $y]
      }
    }
    set what "[llength $spans] cells of the level's own logic"
    if {[llength $patterns]} {
      append what " ([llength $excepted] cells of $patterns left out)"
    }
  }
  if {![llength $spans]} {
    stop "no [expr {[dict get $::targets reach of] eq {rows} ? {rows} : {own logic cells}}] to reach"
  }
  if {![llength $centres]} {
    fail "no spare group reaches any of $what"
    set reach_result "none"
    return
  }

  lassign [farthest_span_point $spans $centres $names] worst worst_point worst_group
  set reach_result [format "%.3f um" $worst]
  set text [format "largest reach %.3f um, from spare_g%s to (%.3f, %.3f), over %s, target %s um" \
    $worst $worst_group {*}$worst_point $what $limit]
  if {$worst <= $limit} {
    pass $text
  } else {
    fail $text
  }
  if {[llength $excepted]} {
    lassign [farthest_span_point $excepted $centres $names] other other_point other_group
    info_line [format "largest reach of the cells left out %.3f um, from spare_g%s to (%.3f, %.3f), not judged" \
      $other $other_group {*}$other_point]
  }
}

# The point of a set of row spans farthest from its nearest group centre. Along a row the distance
# to the nearest group peaks at a row end or where two groups are equally near, so those points are
# measured rather than a sample.
proc farthest_span_point {spans centres names} {
  set worst -1
  foreach span $spans {
    lassign $span left right y
    set candidates [list $left $right]
    set count [llength $centres]
    for {set i 0} {$i < $count && $left < $right} {incr i} {
      lassign [lindex $centres $i] xi yi
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $centres $j] xj yj
        if {$xi == $xj} continue
        set x [expr {($xj * $xj + ($y - $yj) ** 2 - $xi * $xi - ($y - $yi) ** 2) / (2.0 * ($xj - $xi))}]
        if {$x > $left && $x < $right} {
          lappend candidates $x
        }
      }
    }
    foreach x $candidates {
      set nearest ""
      set index 0
      foreach group_centre $centres {
        lassign $group_centre gx gy
        set gap [expr {hypot($x - $gx, $y - $gy)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set nearest_index $index
        }
        incr index
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
        set worst_group [lindex $names $nearest_index]
      }
    }
  }
  list $worst $worst_point $worst_group
}

# Version ties: both cells of each bit by the bit's read-data register, one of them connected
proc check_version_ties {} {
  global tie_result
  say "version ties"
  lassign [dict get $::targets version bits] first last
  set value [dict get $::targets version value]
  set limit [dict get $::targets version distance]
  set by_name {}
  foreach inst $::design_cells {
    set name [plain [$inst getName]]
    if {[regexp {^u_axi\.(u_version\d+/u_tie(hi|lo)|s_axi_rdata\[\d+\]\$_DFF_P_)$} $name]} {
      dict set by_name $name $inst
    }
  }

  set missing {}
  set far {}
  set connections {}
  set worst 0
  set measured 0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set register_name "u_axi.s_axi_rdata\[$bit\]\$_DFF_P_"
    if {![dict exists $by_name $register_name]} {
      lappend missing "no read-data register $register_name"
    }
    set wanted [expr {($value >> ($bit - $first)) & 1 ? "hi" : "lo"}]
    set connected {}
    foreach kind {hi lo} {
      set name "u_axi.u_version$bit/u_tie$kind"
      if {![dict exists $by_name $name]} {
        lappend missing "$name is missing"
        continue
      }
      set inst [dict get $by_name $name]
      if {[dict exists $by_name $register_name]} {
        set gap [distance [centre $inst] [centre [dict get $by_name $register_name]]]
        set worst [expr {max($worst, $gap)}]
        incr measured
        if {$gap > $limit} {
          lappend far [format "%s is %.2f um from its register, more than %s" $name $gap $limit]
        }
      }
      set output [lindex [signal_pins $inst OUTPUT] 0]
      if {$output ne "" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]]} {
        lappend connected $kind
      }
    }
    if {$connected ne [list $wanted]} {
      set found [join [lmap kind $connected { string cat TIE [string toupper $kind] }] " and "]
      if {$found eq ""} {
        set found neither
      }
      lappend connections "ID bit $bit: $found connected, the version wants the TIE[string toupper $wanted] alone"
    }
  }
  set width [expr {$last - $first + 1}]
  verdict $missing "all [expr {2 * $width}] version tie cells and their $width registers present"
  verdict $far [format "%d version ties within %s um of their registers, largest %.2f um" $measured $limit $worst]
  verdict $connections [format "exactly one tie of each pair connected, ID bits %d:%d = 0x%02x" $last $first $value]
  set tie_result [format "%.2f um" $worst]
}

# Print the figures that a run record quotes.
proc print_figures {} {
  say "$::level figures"
  set spare_cells 0
  set by_kind {}
  dict for {kind base} $::kinds {
    set count 0
    dict for {group cells} $::groups {
      if {[dict exists $cells $kind]} { incr count }
    }
    incr spare_cells $count
    lappend by_kind "$kind $count"
  }
  set by_clock [lmap port [lsort [dict keys $::spare_clocks]] { expr {"$port [llength [dict get $::spare_clocks $port]]"} }]
  puts "  figure  groups: [dict size $::groups]"
  puts "  figure  spare cells: $spare_cells ([join $by_kind {, }])"
  puts "  figure  spare flops by clock: [expr {[llength $by_clock] ? [join $by_clock {, }] : {none}}]"
  puts "  figure  design cells without spares: [llength $::design_cells] standard cells (besides $::physical taps, fillers and decaps, and $::blocks blocks)"
  puts "  figure  largest reach distance: $::reach_result"
  puts [format "  figure  largest spare cell distance from its group's centre: %.3f um (%s)" {*}$::spread]
  puts "  figure  longest chain: [lindex $::longest 0] flops ([lindex $::longest 1]), [lindex $::chained 1] flops on [lindex $::chained 0] chains"
  if {[info exists ::tie_result]} {
    puts "  figure  largest version tie distance: $::tie_result"
  }
}

set kinds {
  tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R inv0 INVx2_ASAP7_75t_R inv1 INVx2_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R
}

# Run the checks. An error inside one means the check did not finish, so it fails as one that
# can't run rather than as a miss.
if {[catch {
  read_inputs
  sort_cells
  check_groups
  check_flops
  check_chains
  check_reach
  if {[dict exists $targets version]} {
    check_version_ties
  }
  say "dont_touch"
  skip "dont_touch of the spare cells and tie nets: a DEF does not carry it"
  print_figures
} message]} {
  stop "the check broke off: $message"
}

say "$level: $passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
  exit 1
}
exit 0
