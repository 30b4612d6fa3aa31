# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_length 360

# Place the cells roughly first where the flow skipped this step, because every port is fixed.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { incr placed }
}
if {$placed < [llength [$block getInsts]] / 2} {
  puts "scan: rough placement for stitching"
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# the driver of a net: {pin ITERM}, {port BTERM} or {}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {}
}

# Trace a clock pin back through clock gates, buffers and inverters to its port, and give the
# port and the edge that clocks the flop.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted [string match SDFL* [[$inst getMaster] getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return unclocked }
    lassign [net_driver $net] kind driver
    if {$kind eq ""} { return undriven }
    if {$kind eq "port"} {
      return [list [$driver getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set cell [$driver getInst]
    set cell_master [[$cell getMaster] getName]
    if {[string match ICG* $cell_master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell_master]} {
      if {[string match *INV* $cell_master]} { set inverted [expr {!$inverted}] }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
    } else {
      return [list logic [$cell getName]]
    }
  }
  return deep
}

# remove a net that nothing reads, with the buffers and tie cells that only fed it
proc prune_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  if {[llength [$net getBTerms]]} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^(BUF|TIE)} [[$cell getMaster] getName]]} { lappend drivers $cell }
  }
  odb::dbNet_destroy $net
  foreach cell $drivers {
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs { prune_net $input }
  }
}

# the net on a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_domain $inst] $inst
}
dict for {domain flops} $domains {
  puts "scan: domain $domain, [llength $flops] flops"
  if {[lindex $domain 0] in {unclocked undriven logic deep}} {
    error "scan: [llength $flops] flops with no clock from a port ($domain)"
  }
}

# Chain count: every scan port of a partition, or the first SCAN_CHAINS bits at a level whose
# remaining bits belong to the partitions' chains, which stay connected as the netlist has them.
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} { incr ports }
set outputs 0
while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} { incr outputs }
if {$ports == 0 || $ports != $outputs} {
  error "scan: $ports scan_in and $outputs scan_out ports"
}
set chains $ports
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chains $::env(SCAN_CHAINS)
  if {![string is integer -strict $chains] || $chains < 1 || $chains > $ports} {
    error "scan: SCAN_CHAINS '$chains' is not a count from 1 to $ports"
  }
}
puts "scan: $chains of $ports chains stitched at this level"

# Share the chains among the domains by flop count, at least one each.
set total 0
dict for {domain flops} $domains { incr total [llength $flops] }
if {[dict size $domains] > $chains} {
  error "scan: [dict size $domains] clock domains for $chains chains"
}
set shares {}
set given 0
foreach domain [lsort [dict keys $domains]] {
  set share [expr {max(1, int(double([llength [dict get $domains $domain]]) * $chains / $total))}]
  dict set shares $domain $share
  incr given $share
}
while {$given < $chains} {
  set largest [lindex [lsort -real -decreasing -index 1 [lmap {domain share} $shares {
    list $domain [expr {double([llength [dict get $domains $domain]]) / $share}]
  }]] 0 0]
  dict incr shares $largest
  incr given
}
set needed [expr {int(ceil(double($total) / $max_length))}]
dict for {domain share} $shares {
  set count [llength [dict get $domains $domain]]
  if {[expr {int(ceil(double($count) / $share))}] > $max_length} {
    error "scan: $count flops of $domain need more than $share chains of $max_length; the level needs about $needed chains"
  }
}

# the centre of a port's first pin shape
proc pin_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan: port [$bterm getName] has no place"
}

# the entry of a flop list nearest to a point
proc nearest {flops x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $flops {
    lassign $entry inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Pick each chain's ends first, so that every chain starts at the flop nearest its scan_in pin and
# ends at the flop nearest its scan_out pin, then cut the rest of the domain into horizontal bands
# of equal count. The middle of a chain runs from its first flop's side of the band along the lower
# half and back along the upper half.
set chain_index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach domain [lsort [dict keys $shares]] {
  set share [dict get $shares $domain]
  set flops [lmap inst [dict get $domains $domain] { list $inst {*}[location $inst] }]
  set ends {}
  for {set band 0} {$band < $share} {incr band} {
    set index [expr {$chain_index + $band}]
    set pair {}
    foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      set found [nearest $flops {*}[pin_location [$block findBTerm $port]]]
      if {$found < 0} {
        lappend pair {}
        continue
      }
      lappend pair [lindex $flops $found]
      set flops [lreplace $flops $found $found]
    }
    lappend ends $pair
  }
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    lassign [lindex $ends $band] first last
    set first_members [expr {$band * $count / $share}]
    set last_members [expr {($band + 1) * $count / $share - 1}]
    set members [lrange $flops $first_members $last_members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set middle_x [expr {[llength $members] ? [lindex [lsort -integer -index 1 $members] [expr {$half}] 1] : 0}]
    if {[lindex $first 1] > $middle_x} {
      set lower [lreverse $lower]
      set upper [lreverse $upper]
    }
    set order {}
    foreach entry [concat [list $first] $lower $upper [list $last]] {
      if {[llength $entry]} { lappend order [lindex $entry 0] }
    }

    # Refuse to end a chain on a synchronizer's stage, whose flops must stay out of the chains.
    if {[regexp {_sync\.stage} [[lindex $order end] getName]]} {
      error "scan: chain $chain_index would end on synchronizer flop [[lindex $order end] getName]"
    }

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous
    }

    # After placement a port buffer may stand on the scan input already: chain from its output.
    set readers [lmap iterm [$previous getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $readers] == 1 && [string match BUF* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
      set previous [pin_net [[[lindex $readers 0] getInst] findITerm Y] "scan_in_net_$chain_index"]
    }

    # each flop's QN to the next one's SI
    foreach inst $order {
      set scan_data [$inst findITerm SI]
      if {[$scan_data getNet] ne "NULL"} {
        error "scan: [$inst getName] SI is already connected"
      }
      $scan_data connect $previous
      set previous [pin_net [$inst findITerm QN] "scan_chain_${chain_index}_[$inst getName]"]
      puts $report "$chain_index [$inst getName]"
    }

    # The port's own tie-off buffer now drives it from the last flop. A tie cell, or a net that
    # other ports share, gives way to a new buffer on a net of the port's own.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set out_net [$scan_out getNet]
    set driver_master ""
    set readers 0
    if {$out_net ne "NULL"} {
      lassign [net_driver $out_net] kind driver
      if {$kind eq "pin"} { set driver_master [[[$driver getInst] getMaster] getName] }
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} { incr readers }
      }
      incr readers [llength [$out_net getBTerms]]
    }
    if {[string match BUF* $driver_master] && $readers == 1} {
      set buffer_input [[$driver getInst] findITerm A]
      set old [$buffer_input getNet]
      $buffer_input connect $previous
      if {$old ne "NULL"} { prune_net $old }
    } elseif {$out_net eq "NULL" || [regexp {^(TIE|BUF)} $driver_master]} {
      if {$out_net ne "NULL"} {
        $scan_out disconnect
        prune_net $out_net
      }
      set port_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
      $scan_out connect $port_net
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net

      # Where the cells are placed already, set the new buffer on the last flop for legalization.
      set last_flop [lindex $order end]
      if {[$last_flop isPlaced]} {
        $buffer setLocation {*}[$last_flop getLocation]
        $buffer setPlacementStatus PLACED
      }
    } else {
      error "scan: scan_out\[$chain_index\] is driven by '$driver_master', not a tie-off"
    }
    puts "scan: chain $chain_index ($domain) [llength $order] flops"
    incr chain_index
  }
}
close $report

# Every scan flop must be on a chain and on scan_en, and the clock gates' test pins on scan_en,
# through the port buffer and the buffer tree where placement has built them.
proc on_scan_enable {net} {
  set name [$net getName]
  if {[dict exists $::enable_nets $name]} { return [dict get $::enable_nets $name] }
  set result 0
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set result [expr {[$driver getName] eq "scan_en"}]
  } elseif {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    set result [expr {$input ne "NULL" && [on_scan_enable $input]}]
  }
  dict set ::enable_nets $name $result
  return $result
}
set ::enable_nets {}
set open 0
set gates_off 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    set enable [[$inst findITerm SE] getNet]
    if {[[$inst findITerm SI] getNet] eq "NULL" || $enable eq "NULL" || ![on_scan_enable $enable]} {
      incr open
    }
  } elseif {[string match ICG* $master_name]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![on_scan_enable $enable]} {
      incr gates_off
    }
  }
}
if {$open} {
  error "scan: $open scan flops off a chain or off scan_en"
}
if {$gates_off} {
  puts "Warning: scan: $gates_off clock gates take their test enable from elsewhere than scan_en"
}
puts "scan: $total flops on $chain_index chains of at most $max_length"
