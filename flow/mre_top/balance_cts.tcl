# mre_top clock balance after the tree

set block [ord::get_db_block]

# mean clock arrival (SS, late) at the top's own registers of a clock
proc mean_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne $clock_name} continue
    if {[string match ICG* [get_property [get_property $pin liberty_port] full_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    error "cts: no registers on $clock_name"
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_arrival core_clk]
set axi_mean [mean_arrival axi_clk]
puts [format "cts: mean arrival at SS: core_clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]

# The tree builder balances the core tree to the partitions' insertion, but leaves the AXI tree
# 150 to 210 ps earlier, which every crossing would pay in setup or hold. Delay the AXI tree at
# its root, one buffer at a time beside the clock pin, until its registers come within half a
# buffer of the core registers' mean.
set port [$block findBTerm axi_clk]
set port_net [$port getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set x [expr {[$port_box xMax] + 2 * [$block getDbUnitsPerMicron]}]
set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set driver_net $port_net
set count 0
while {$axi_mean < $core_mean - 10.0 && $count < 24} {
  set buffer [odb::dbInst_create $block $master "axi_clock_delay_$count"]
  set net [odb::dbNet_create $block "axi_clock_delay_net_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm $root_loads {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driver_net $net
  incr count
  estimate_parasitics -placement
  set axi_mean [mean_arrival axi_clk]
}
puts [format "cts: %d delay buffers at the axi_clk root, mean arrival %.1f ps against %.1f ps" \
  $count $axi_mean $core_mean]
detailed_placement

source $::env(COMMON_DIR)/post_cts.tcl
