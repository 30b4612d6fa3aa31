# Placed timing and cell report

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]
set output [expr {[info exists ::env(REPORT_OUTPUT)] ? $::env(REPORT_OUTPUT) : "$root/build/$level/place_report.txt"}]

# SS libraries of every flavour, the SRAMs, and at the top the partitions' slow views
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach file $::env(VIEW_LIBS) {
    read_liberty $file
  }
}
read_db $::env(PLACED_DB)
read_sdc $root/constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# cells by kind and flavour
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set flops 0
set gates 0
set buffers 0
set taps 0
set area 0.0
set tap_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  if {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $cell_area}]
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr counts $flavour }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}

# Follow each scan input through buffers, inverters and flops to a scan output or a partition's
# scan pin. Repair may hang a flop's next SI behind the inverters and buffers of its functional
# fan-out, so every repeater tree is searched whole.
proc chain_step {net {visited {}}} {
  set hits {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} { lappend hits [list block "[$inst getName]/$pin"] }
    } elseif {$pin eq "SI"} {
      lappend hits [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [lsearch -exact $visited $inst] < 0} {
      lappend visited $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { set hits [concat $hits [chain_step $output $visited]] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend hits [list port [$bterm getName]]
    }
  }
  return $hits
}
# distance from a port's pin to a cell, in microns
proc pin_distance {bterm inst} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {(abs(([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2.0) +
    abs(([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2.0)) / $dbu}
}

set chain_lines {}
set own_lengths {}
set end_distances {}
set partition_chains 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  set length 0
  set end "nothing"
  set first ""
  set last ""
  for {set step 0} {$net ne "NULL" && $step < 10000} {incr step} {
    set hits [chain_step $net]
    if {[llength $hits] != 1} {
      set end [expr {[llength $hits] ? "a fork" : "nothing"}]
      break
    }
    lassign [lindex $hits 0] kind object
    if {$kind in {port block}} {
      set end $object
      break
    }
    if {$kind eq "flop"} {
      incr length
      if {$first eq ""} { set first $object }
      set last $object
      set net [[$object findITerm QN] getNet]
    }
  }
  if {[string match scan_out* $end]} {
    lappend own_lengths $length
    set in_distance [pin_distance $port $first]
    set out_distance [pin_distance [$block findBTerm $end] $last]
    lappend end_distances $in_distance $out_distance
    lappend chain_lines [format "chain scan_in\[%d\] to %s: %d flops, ends %.1f and %.1f um from the pins" \
      $index $end $length $in_distance $out_distance]
  } elseif {$length == 0 && $end ne "nothing" && $end ne "a fork"} {
    incr partition_chains
  } else {
    lappend chain_lines "chain scan_in\[$index\] ends at $end after $length flops"
  }
}

set report [open $output w]
puts $report "level $level, placed database $::env(PLACED_DB)"
puts $report "made by flow/common/report_place.tcl (make report-$level)"
puts $report ""
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]
puts $report [format "cells %d (flops %d, clock gates %d, buffers %d), taps %d, macros %d" \
  $cells $flops $gates $buffers $taps $macros]
puts $report [format "cell area %.1f um2, macro area %.1f um2" $area $macro_area]
dict for {flavour count} $counts {
  puts $report [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
puts $report ""
if {[llength $own_lengths]} {
  puts $report [format "scan chains of this level %d, %d to %d flops, ends at most %.1f um from their pins" \
    [llength $own_lengths] [tcl::mathfunc::min {*}$own_lengths] [tcl::mathfunc::max {*}$own_lengths] \
    [tcl::mathfunc::max {*}$end_distances]]
} else {
  puts $report "scan chains of this level 0"
}
puts $report "scan inputs that lead straight into a partition $partition_chains"
foreach line $chain_lines {
  puts $report $line
}
puts $report ""

# worst setup paths and hold at SS, with derates and uncertainty, ideal clocks
set setup_paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1]] 0 4]
set hold_paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {![llength $setup_paths] || ![llength $hold_paths]} {
  error "report: no setup or hold path found"
}
puts $report [format "setup WNS %.2f ps" [get_property [lindex $setup_paths 0] slack]]
puts $report [format "hold WNS %.2f ps" [get_property [lindex $hold_paths 0] slack]]
puts $report ""
puts $report "five worst setup paths over every path group (ps)"
puts $report [format "%-60s %-60s %9s" start end slack]
foreach path $setup_paths {
  puts $report [format "%-60s %-60s %9.2f" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts $report ""
close $report

report_tns -digits 2 >> $output
report_checks -path_delay max -group_path_count 30 -format end >> $output
report_checks -path_delay min -group_path_count 5 -format end >> $output
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $output
puts "report: $output"
