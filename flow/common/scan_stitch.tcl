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

# chain count from the level's scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set outputs 0
while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} { incr outputs }
if {$chains == 0 || $chains != $outputs} {
  error "scan: $chains scan_in and $outputs scan_out ports"
}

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

# Cut each domain into horizontal bands of equal count, one a chain. A chain runs east through
# the lower half of its band and back west through the upper half, so both ends lie at the west.
proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}
set chain_index 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach domain [lsort [dict keys $shares]] {
  set share [dict get $shares $domain]
  set flops [lmap inst [dict get $domains $domain] { list $inst {*}[location $inst] }]
  set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set count [llength $flops]
  for {set band 0} {$band < $share} {incr band} {
    set first [expr {$band * $count / $share}]
    set last [expr {($band + 1) * $count / $share - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [lmap entry [concat $lower $upper] { lindex $entry 0 }]

    # scan_in to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $scan_in connect $previous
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

    # The port's tie-off buffer now drives it from the last flop; a bare tie cell gives way to a buffer.
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set out_net [$scan_out getNet]
    lassign [net_driver $out_net] kind driver
    set driver_master [expr {$kind eq "pin" ? [[[$driver getInst] getMaster] getName] : ""}]
    if {[string match BUF* $driver_master]} {
      set buffer_input [[$driver getInst] findITerm A]
      set old [$buffer_input getNet]
      $buffer_input connect $previous
      if {$old ne "NULL"} { prune_net $old }
    } elseif {[string match TIE* $driver_master]} {
      odb::dbInst_destroy [$driver getInst]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
    } else {
      error "scan: scan_out\[$chain_index\] is driven by '$driver_master', not a tie-off"
    }
    puts "scan: chain $chain_index ($domain) [llength $order] flops"
    incr chain_index
  }
}
close $report

# every scan flop on a chain and on scan_en, and the clock gates' test pins on scan_en
set scan_enable_net [[$block findBTerm scan_en] getNet]
set open 0
set gates_off 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] ne $scan_enable_net} {
      incr open
    }
  } elseif {[string match ICG* $master_name] && [[$inst findITerm SE] getNet] ne $scan_enable_net} {
    incr gates_off
  }
}
if {$open} {
  error "scan: $open scan flops off a chain or off scan_en"
}
if {$gates_off} {
  puts "Warning: scan: $gates_off clock gates take their test enable from elsewhere than scan_en"
}
puts "scan: $total flops on $chain_index chains of at most $max_length"
