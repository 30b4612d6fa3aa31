# Constraints of one mode, as written for hand-off

set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
set root [file normalize [file dirname [info script]]/../..]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the corner's libraries, with the RVT and LVT sequential cells from the run-time copies in
# LIBERTY_COPIES. The kit's clock gates stop the clock when the enable is held, and the budgets'
# reference register would then be picked from fewer registers than sign-off picks it from. The
# ECO rounds hold the clock gates, which are LVT, so SLVT is read as the kit gives it.
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $kit/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
    if {[string match *SIMPLE*250407* $file]} continue
    if {[string match *_SEQ_* $file] && $flavour ne "SLVT"} {
      set file $::env(LIBERTY_COPIES)/[file tail $file]
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $kit/$macro.lib
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach file $::env(VIEW_LIBS) {
    read_liberty $file
  }
}
read_db $::env(ROUTED_DB)
if {[info exists ::env(TIMER_TCL)] && $::env(TIMER_TCL) ne ""} {
  source $::env(TIMER_TCL)
}

# Read the parasitics first, because the port budgets count from the registers' clock arrival.
read_spef $::env(SPEF)

# Source the constraints from the project's root with the tree built and the mode set.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
uplevel #0 [list source $root/constraints/$level.sdc]
cd $here

write_sdc -no_timestamp -digits 6 $::env(OUTPUT)
puts "mode_sdc: $level $mode at $corner written to $::env(OUTPUT)"
