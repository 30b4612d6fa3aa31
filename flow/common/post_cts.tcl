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

# Give each SRAM a clock buffer of its own beside its clock pin, fed from the input net of the
# nearest leaf buffer that its old clock net feeds, never behind another clock gate. Hung on the
# leaf net itself, the SRAM took its clock 60 to 90 ps after the flops, from the long wire to its
# pin edge and its pin load.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # nearest leaf buffer on the SRAM's own clock
  set best ""
  set best_distance ""
  set seen {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} continue
    dict set seen [$leaf getName] 1
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL" || ![fed_by $parent $net_name]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf buffer on $net_name near $name"
  }

  # Set the buffer 3 um off the pin edge, on the logic side; detailed placement legalizes it.
  set sram_box [$sram getBBox]
  set offset [expr {3 * $dbu}]
  if {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x} {
    set buffer_x [expr {[$sram_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_net_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $sram_net
  $clock_pin connect $sram_net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked by [$buffer getName] from [$best getName], was $net_name"
  incr index
}
global_connect
detailed_placement

# Time against the built tree: the budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
