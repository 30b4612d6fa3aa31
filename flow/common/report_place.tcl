# Placed timing and cell report

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]
set output $root/build/$level/place_report.txt

# SS libraries of every flavour, then the SRAMs
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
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
set taps 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name]} { incr taps; continue }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr counts $flavour }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}

set report [open $output w]
puts $report "level $level, placed database $::env(PLACED_DB)"
puts $report [format "core %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells %d (flops %d, clock gates %d), taps %d, cell area %.1f um2, SRAM area %.1f um2" \
  $cells $flops $gates $taps $area $macro_area]
puts $report [format "utilization %.1f%% (cells, taps and SRAMs over the core)" \
  [expr {100.0 * ($area + $macro_area + $taps * 0.108 * 0.27) / $core_area}]]
dict for {flavour count} $counts {
  puts $report [format "flavour %s %d %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

# timing at SS with derates and uncertainty, ideal clocks
report_tns >> $output
report_wns >> $output
report_worst_slack -max >> $output
report_worst_slack -min >> $output
report_checks -path_delay max -group_path_count 30 -format end >> $output
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $output
puts "report: $output"
