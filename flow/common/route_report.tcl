# Routed timing and cell report

set level $::env(LEVEL)
set root [file normalize [file dirname [info script]]/../..]
set output $::env(OUTPUT)

# one mode and corner, read as sign-off reads them
source $root/flow/common/signoff_timing.tcl

# cells by kind and flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set flops 0
set buffers 0
set taps 0
set fill 0
set area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set fixed_area [expr {$fixed_area + $cell_area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set fixed_area [expr {$fixed_area + $cell_area}]
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr counts $flavour }
  if {[regexp {^(SDF|DFF)} $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $output w]
puts $report "level $level, routed database $::env(ROUTED_DB), mode $timing_mode, corner $timing_corner, parasitics $::env(SPEF)"
puts $report [format "cells %d (flops %d, buffers %d), taps %d, decap and filler cells %d, cell area %.1f um2" \
  $cells $flops $buffers $taps $fill $area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($area + $fixed_area) / $core_area}]]
foreach flavour {R L SL} {
  puts $report [format "flavour %s %d %.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

# worst and total slack over every check of the session, in ps
foreach {check side} {setup max hold min} {
  puts $report [format "%s %s %s wns %.2f tns %.2f ps" $check $timing_mode $timing_corner \
    [worst_slack -$side] [total_negative_slack -$side]]
}

# pins over their slew or capacitance limit
set limits [file rootname $output].limits
report_check_types -max_slew -max_capacitance -violators > $limits
set source [open $limits]
set over [regexp -all -line {\(VIOLATED\)$} [read $source]]
close $source
puts $report "limits $timing_mode $timing_corner: $over pins over their slew or capacitance limit ($limits)"
close $report

# clock latency and skew, and the worst paths
puts "route_report: clock latency at $timing_corner"
report_clock_latency -digits 1
puts "route_report: clock skew at $timing_corner"
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Last, take the derates off to read the tree's own spread, which the derates widen by a tenth of
# the latency.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "route_report: clock latency at $timing_corner without derates"
report_clock_latency -digits 1
puts "route_report: $output written"
