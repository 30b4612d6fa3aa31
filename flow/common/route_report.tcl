# Routed timing and cell report

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]
set output $::env(OUTPUT)

# SS and FF libraries of every flavour, the SRAMs' single view in both, and at the top the
# partitions' views of each corner
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*]] {
      if {[string match *SIMPLE*250407* $file]} continue
      read_liberty -corner $corner $file
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  set variable [string toupper $corner]_VIEW_LIBS
  if {[info exists ::env($variable)]} {
    foreach file $::env($variable) {
      read_liberty -corner $corner $file
    }
  }
}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc

# Extract once and read the result for each corner, since ASAP7 has one set of rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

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
puts $report "level $level, routed database $::env(FINAL_DB), parasitics extracted"
puts $report [format "cells %d (flops %d, buffers %d), taps %d, decap and filler cells %d, cell area %.1f um2" \
  $cells $flops $buffers $taps $fill $area]
puts $report [format "utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($area + $fixed_area) / $core_area}]]
foreach flavour {R L SL} {
  puts $report [format "flavour %s %d %.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

# slack at each corner
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    puts $report [format "%s %s wns %.2f tns %.2f ps" $check $corner \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}

# pins over their slew or capacitance limit at each corner
foreach corner {slow fast} {
  set limits [file rootname $output].$corner.limits
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $limits
  set source [open $limits]
  set over [regexp -all -line {\(VIOLATED\)$} [read $source]]
  close $source
  puts $report "limits $corner: $over pins over their slew or capacitance limit ($limits)"
}
close $report

# clock latency and skew at each corner, and the worst paths at SS and FF
foreach corner {slow fast} {
  puts "route_report: clock latency at $corner"
  report_clock_latency -corner $corner -digits 1
  puts "route_report: clock skew at $corner"
  report_clock_skew -corner $corner -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1

# Last, take the derates off to read the tree's own spread, which the derates widen by a tenth of
# the latency.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  puts "route_report: clock latency at $corner without derates"
  report_clock_latency -corner $corner -digits 1
}
puts "route_report: $output written"
