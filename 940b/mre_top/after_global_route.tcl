# mre_top clock arrivals on the global routes

set block [ord::get_db_block]
estimate_parasitics -global_routing

# the slow view's clock insertion of a partition, at the middle of its table
proc view_insertion {master} {
  foreach file $::env(ADDITIONAL_LIBS) {
    if {[file tail $file] ne "${master}_slow.lib"} continue
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> values]} {
      set values [split $values ,]
      return [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  error "grt: no clock insertion in the slow view of $master"
}

# mean core_clk arrival at SS of the top's own registers, and of the partitions' registers by
# their clock pins and their views' insertion
proc top_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "core_clk"} continue
    if {[string match ICG* [get_property [get_property $pin liberty_port] full_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  expr {$total / $count}
}

proc partition_arrival {name} {
  set inst [[ord::get_db_block] findInst $name]
  expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + [view_insertion [[$inst getMaster] getName]]}
}

set_propagated_clock [all_clocks]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_head}
set top_mean [top_mean_arrival]
foreach name $partitions {
  puts [format "grt: %s registers at %.1f ps, the top's own at %.1f ps" $name [partition_arrival $name] $top_mean]
}

# Delay each partition whose registers take core_clk more than half a buffer (12 ps) before the top's own, one
# buffer at a time at its clock pin, since the flat paths into the head's ingress registers start
# at the top's registers. The tree builder balanced them on placement estimates.
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach name $partitions {
  set pin [[$block findInst $name] findITerm core_clk]
  set count 0
  while {[partition_arrival $name] < $top_mean - 12.0 && $count < 6} {
    set buffer [odb::dbInst_create $block $master "${name}_clock_delay_$count"]
    set net [odb::dbNet_create $block "${name}_clock_delay_net_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    incr count
    incr added
    estimate_parasitics -global_routing
  }
  puts [format "grt: %s clock delayed by %d buffers, registers at %.1f ps" $name $count [partition_arrival $name]]
}
if {$added} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts [format "grt: mean core_clk arrival at SS on the global routes: top registers %.1f ps, partitions %.1f ps" \
  [top_mean_arrival] [expr {[tcl::mathop::+ {*}[lmap name $partitions { partition_arrival $name }]] / 5}]]

source $::env(LEVEL_DIR)/test_trees.tcl
