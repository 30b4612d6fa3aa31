# Timing view of a partition's ECO round

set level $::env(ECO_LEVEL)
set corner $::env(ECO_VIEW_CORNER)
set views $::env(ECO_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
file mkdir $views

# libraries of the corner, and the SRAMs' single view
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
read_db $::env(ECO_DB)

# Leave out set_driving_cell and the derates, as the flow's views do: the model would count the
# clock port's driver into every arc, and the top derates the model once.
set source [open $root/constraints/$level.sdc]
set text [read $source]
close $source
set stripped [open $views/$level.view.sdc w]
foreach line [split $text "\n"] {
  if {[lindex [split [string trim $line]] 0] in {set_driving_cell set_timing_derate}} continue
  puts $stripped $line
}
close $stripped
set ::clock_tree_built 1
read_sdc $views/$level.view.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# The pins and outline are frozen, so the abstract of the start database still serves.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "eco_views: $level $corner written to $views"
