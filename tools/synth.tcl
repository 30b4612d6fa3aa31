# Synthesis of one level

lassign $argv level file_list sdc out_dir dont_use_list flavours
set black_boxes [lrange $argv 6 end]
puts "synth: $level from $file_list, constraints $sdc, flavours $flavours"

proc read_list {path} {
  set words {}
  foreach line [split [string trim [read [set channel [open $path]]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend words $line
  }
  close $channel
  return $words
}

set_thread_count 4

# standard cells at SS first, since the first library sets the units, then the SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $lib_dir/$macro.lib
}

# Bar the scan flops too, which layout adds, so that no functional path takes their multiplexer.
set_dont_use [concat [read_list $dont_use_list] {SDF*}]

# sources
set files {}
foreach pattern [read_list $file_list] {
  set matched [lsort [glob -nocomplain $pattern]]
  if {![llength $matched]} { error "synth: $pattern in $file_list matches no file" }
  foreach file $matched {
    if {$file ni $files} { lappend files $file }
  }
}
foreach module $black_boxes {
  read_rtl -blackbox $module
}
read_rtl -top $level {*}$files

# Keep every register under its own name and polarity, so that equivalence and the RTL checks
# pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Count no insertion delay against the ports: their budgets run from the mean clock arrival at
# the registers, as sign-off times them.
set_clock_latency 0 [all_clocks]

# Keep the clock gates that the wrappers instantiate, also those held open.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

synthesize -effort high -stages $out_dir/$level.stages

# netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/$level.results.txt
report_cell_usage > $out_dir/$level.cells.txt
report_estimate -path_count 4 > $out_dir/$level.estimate.txt
report_checks -path_count 20 > $out_dir/$level.paths.txt
report_wns > $out_dir/$level.wns.txt
report_tns >> $out_dir/$level.wns.txt

# cell count, registers and flavour shares
set cells [get_cells *]
set counts [dict create R 0 L 0 SL 0 other 0]
set registers 0
set area 0.0
foreach cell $cells {
  set name [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
  if {[regexp {^(DFF|SDF)} $name]} { incr registers }
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
set total [llength $cells]
set summary [open $out_dir/$level.summary.txt w]
puts $summary "level $level"
puts $summary "cells $total"
puts $summary "registers $registers"
puts $summary [format "area_um2 %.1f" $area]
dict for {flavour count} $counts {
  puts $summary [format "cells_%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $summary
puts "synth: $total cells, $registers registers, area [format %.1f $area] um2, flavours $counts"
