# Abstract and timing view of a routed partition

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]
set views $root/build/$level/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# libraries of one corner (SS, TT or FF), and the SRAMs' single view
set suffix [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*]] {
    if {[string match *SIMPLE*250407* $file]} continue
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# At the top, the partitions' own views of the same corner
if {[info exists ::env(VIEW_LIBS)]} {
  foreach file $::env(VIEW_LIBS) {
    read_liberty $file
  }
}
read_db $::env(FINAL_DB)

# Read the constraints without set_driving_cell, because the model would count the clock port's
# driver into every arc, and without derates, which the top applies to the model once. The tree
# is built, so the clocks are propagated and the budgets count from the registers' mean arrival.
set source [open $root/constraints/$level.sdc]
set text [read $source]
close $source
set stripped [open $views/$level.view.sdc w]
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in {set_driving_cell set_timing_derate}} continue
  puts $stripped $line
}
close $stripped
set ::clock_tree_built 1
read_sdc $views/$level.view.sdc

# Extract the routed wires. ASAP7 has one set of extraction rules, so every corner's SPEF holds
# the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# The model carries no source latency; the top adds its own trunk.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# An ECO round (VIEW_TIMING_ONLY) keeps the frozen pins and outline, so the abstract of its start
# database still serves.
if {$corner eq "slow" && ![info exists ::env(VIEW_TIMING_ONLY)]} {
  write_abstract_lef -bloat_occupied_layers $views/$level.abstract.lef
  write_verilog $views/$level.v

  # Open M6 to the top. The partition routes its signals up to M5, so its M6 holds only the
  # supply straps, which stay in the abstract as pins. The views rule checks that no signal wire
  # of the routed partition lies on M6.
  set source [open $views/$level.abstract.lef]
  set lines [split [read $source] "\n"]
  close $source
  set abstract [open $views/$level.lef w]
  set obstruction 0
  set skip 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} { set obstruction 1 }
    if {$obstruction && [string match "END*" $words]} { set obstruction 0 }
    if {$obstruction && [string match "LAYER *" $words]} {
      set skip [expr {[lindex $words 1] eq "M6"}]
    }
    if {$skip && $obstruction} continue
    puts $abstract $line
  }
  close $abstract
}
puts "views: $level $corner written to $views"
