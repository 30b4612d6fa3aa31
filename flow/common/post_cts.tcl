# Clock tree follow-up

set block [ord::get_db_block]

# whether a net is the named net or hangs from it through tree buffers alone
proc fed_by {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

# Hang each SRAM's clock pin on the leaf net of the nearest flop that its own clock net fed,
# never behind another clock gate.
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set sram [$block findInst $name]
  lassign [$sram getLocation] sram_x sram_y
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    lassign [$inst getLocation] x y
    if {$best ne "" && abs($x - $sram_x) + abs($y - $sram_y) >= $best_distance} continue
    if {![fed_by $leaf $net_name]} continue
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no flop leaf net for $name"
  }
  [$sram findITerm clk] connect $best
  puts "cts: $name clocked from [$best getName], was $net_name"
}

# Time against the built tree: the budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
