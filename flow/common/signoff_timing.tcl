# Routed timing as sign-off sets it up

# Sign-off times one mode and one corner a session, so this file loads exactly one of each:
# SIGNOFF_MODE (func or shift) and TIMING_CORNER (SS, TT or FF). It reads ROUTED_DB, the
# parasitics SPEF and, at the top, the partitions' views VIEW_LIBS of that corner. CORE_PERIOD
# in the environment reaches the SDC. A script that sources this file times as sign-off does
# from there on.
set timing_level $::env(LEVEL)
set timing_mode $::env(SIGNOFF_MODE)
set timing_corner $::env(TIMING_CORNER)
set timing_role [dict get {SS slow TT typical FF fast} $timing_corner]
set timing_root [file normalize [file dirname [info script]]/../..]
set timing_kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the sequential cells from the run-time copies in LIBERTY_COPIES, whose clock gates have
# no condition on their clock arc. The kit's condition stops the clock at a gate whose enable
# or test input is held at 1, so those registers would go untimed, where sign-off times them.
foreach flavour {RVT LVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set file [glob $timing_kit/asap7sc7p5t_${group}_${flavour}_${timing_corner}_nldm_2*.lib*]
    if {[llength $file] > 1} {
      set file [lsearch -inline -not -glob $file *250407*]
    }
    if {$group eq "SEQ"} {
      set file $::env(LIBERTY_COPIES)/[file tail $file]
    }
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $timing_kit/$macro.lib
}
if {[info exists ::env(VIEW_LIBS)]} {
  foreach file $::env(VIEW_LIBS) {
    read_liberty $file
  }
}
read_db $::env(ROUTED_DB)

# Take the layout tool's own timer settings from TIMER_TCL, which the make include names.
if {[info exists ::env(TIMER_TCL)] && $::env(TIMER_TCL) ne ""} {
  source $::env(TIMER_TCL)
}

# Read the parasitics before the SDC too, because its port budgets count from the registers'
# clock arrival on the routed wires.
read_spef $::env(SPEF)

# Source the SDC from the project's root with sign-off's variables set. Its budgets then take
# the register nearest the mean arrival of this corner alone as their reference.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $timing_mode SIGNOFF_CORNER $timing_corner SIGNOFF_ROLE $timing_role] {
  set ::$name $value
  set ::env($name) $value
}
set timing_here [pwd]
cd $timing_root
uplevel #0 [list source $timing_root/constraints/$timing_level.sdc]
cd $timing_here

# Propagate every real clock, and time on-chip variation, recovery, removal and clock gating
# checks, as sign-off does.
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, because a net's reduced model, once the SDC has asked for an
# arrival, does not follow the later set_load.
read_spef $::env(SPEF)

# Restate each output budget that counts from a reference pin against that pin's arrival at this
# corner: late for setup, early for hold, with no reconvergence credit. Sign-off's timer reads a
# reference pin this way, where the layout tool takes it as a capture clock (early for setup, late
# for hold, with credit for the shared tree), which left the top's output ports 20 ps apart at FF.
# A script that rebuilds the clock tree sources this file again.
set written [file join [pwd] signoff_timing.[pid].sdc]
write_sdc -no_timestamp -digits 6 $written
set source [open $written]
set constraints [split [read $source] "\n"]
close $source
file delete $written
set restated {}
foreach line $constraints {
  if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> delay clock flags reference port]} continue
  if {[regexp -- {-clock_fall} $flags]} {
    error "signoff_timing: $port counts from the falling edge of $clock at $reference"
  }
  set sides [regexp -all -inline -- {-min|-max} $flags]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set edges [regexp -all -inline -- {-rise|-fall} $flags]
  with_output_to_variable arrivals {report_arrival -digits 6 [get_pins $reference]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
    error "signoff_timing: no arrival of $clock at $reference"
  }
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    lappend restated [list $port $clock $side $edges [expr {$delay - $arrival}]]
  }
}
foreach pair [lsort -unique [lmap budget $restated { lrange $budget 0 1 }]] {
  lassign $pair port clock
  unset_output_delay -clock [get_clocks $clock] [get_ports $port]
}
foreach budget $restated {
  lassign $budget port clock side edges delay
  set_output_delay -clock [get_clocks $clock] $side {*}$edges -source_latency_included -network_latency_included \
    -add_delay $delay [get_ports $port]
}
puts "signoff_timing: [llength $restated] output budgets restated against their reference pins"
