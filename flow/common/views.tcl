# Abstract and timing view of a placed partition

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]
set views $root/build/$level/views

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
read_db $::env(PLACED_DB)

# Read the constraints without set_driving_cell, because the model would count the clock port's
# driver into every arc, and without derates, which the top applies to the model once.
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
read_sdc $views/$level.view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The model carries no source latency; the top adds its own trunk.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "views: $level $corner written to $views"
