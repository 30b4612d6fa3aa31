# Routed timing of a level at one corner and mode

set level $::env(ECO_LEVEL)
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]

proc say {text} {
  puts "eco_measure: $text"
  flush stdout
}

# One corner and mode read as sign-off reads them. The SLVT cells, which an ECO round may bring
# in, are read from the kit, since the flow's run-time copies hold RVT and LVT alone.
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]] {
  if {[string match *SIMPLE*250407* $file]} continue
  read_liberty $file
}
set ::env(LEVEL) $level
set ::env(SIGNOFF_MODE) $mode
set ::env(TIMING_CORNER) $corner
set ::env(ROUTED_DB) $::env(ECO_DB)
set ::env(SPEF) $::env(ECO_SPEF)
if {[info exists ::env(ECO_VIEW_LIBS)]} {
  set ::env(VIEW_LIBS) $::env(ECO_VIEW_LIBS)
}
source $root/flow/common/signoff_timing.tcl
set period [get_property [get_clocks core_clk] period]
say "level $level corner $corner mode $mode core_clk $period ps, database $::env(ECO_DB), parasitics $::env(ECO_SPEF)"

# unannotated drivers that drive a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}

# cells by flavour, fill and taps aside
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "" || [[$inst getMaster] isBlock]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
}

# every endpoint that misses, its worst path, and the cells along it
proc misses {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends
}

set summary [open $output.txt w]
puts $summary "level $level corner $corner mode $mode core_clk_ps $period database $::env(ECO_DB)"
puts $summary "unannotated $unannotated"
puts $summary [format "cells %d R %d L %d SL %d slvt_pct %.2f" $cells [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

set table [open $output.cells.tsv w]
puts $table "side\tinstance\tmaster\tpaths\tworst_slack_ps\tdelay_ps"
foreach {check side} {setup max hold min} {
  if {$check eq "setup" && $corner eq "FF"} continue
  set ends [misses $side]
  set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : [worst_slack -$side]}]
  set tns 0.0
  foreach end $ends { set tns [expr {$tns + [get_property $end slack]}] }
  puts $summary [format "%s failing %d wns_ps %.2f tns_ps %.2f" $check [llength $ends] $wns $tns]
  say [format "%s: %d failing endpoints, wns %.2f ps, tns %.2f ps" $check [llength $ends] $wns $tns]

  # endpoints, worst first
  set listing [open $output.$check.ends.tsv w]
  puts $listing "slack_ps\tendpoint\tstartpoint"
  foreach end $ends {
    puts $listing [format "%.2f\t%s\t%s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  close $listing

  # distinct instances on the data paths, with the count of failing paths through each
  foreach name {through worst delay_of} {
    unset -nocomplain $name
    array set $name {}
  }
  foreach end $ends {
    set slack [get_property $end slack]
    set seen {}
    set last ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port]} {
        set last $arrival
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $seen $inst] < 0} {
        lappend seen $inst
        incr through($inst)
        if {![info exists worst($inst)] || $slack < $worst($inst)} { set worst($inst) $slack }
      }
      if {$last ne "" && [get_property $pin direction] eq "output"} {
        set delay_of($inst) [expr {max([info exists delay_of($inst)] ? $delay_of($inst) : 0, $arrival - $last)}]
      }
      set last $arrival
    }
  }
  set macros 0
  foreach inst [array names through] {
    set master [get_property [get_cells $inst] ref_name]
    if {![regexp {_ASAP7_75t_} $master]} { incr macros }
    puts $table [format "%s\t%s\t%s\t%d\t%.2f\t%.2f" $check $inst $master $through($inst) $worst($inst) \
      [expr {[info exists delay_of($inst)] ? $delay_of($inst) : 0}]]
  }
  puts $summary "$check distinct_cells [array size through] macros $macros"
  say "$check: [array size through] distinct cells on the failing paths, $macros of them macros"
}
close $table

# worst paths in full: those that miss, worst first, else the closest
set report $output.paths.rpt
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
file delete $report
foreach side $sides {
  set count [expr {$side eq "max" ? 10 : 3}]
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 2 -slack_max 0
  }
  if {![regexp {slack \(VIOLATED\)} $text]} {
    with_output_to_variable text {
      report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2
    }
  }
  set file [open $report a]
  puts $file $text
  close $file
}
puts $summary "end"
close $summary
say "written $output.txt"
