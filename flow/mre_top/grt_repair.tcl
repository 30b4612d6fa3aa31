# mre_top repair on global routes

# Repair setup and hold on the global routes without the flow's repair_design pass, whose
# buffering of the long nets over the partitions had not ended after seven minutes.
set block [ord::get_db_block]
estimate_parasitics -global_routing

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  return [lindex $loads 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers bunched on the partitions' scan routes: setup repair on the placement strung rows of
# small buffers 1 to 11 um apart on the lane 3 routes, which cost up to 80 ps at SS. Each one
# that drives only the next buffer of the route within 15 um comes out.
set dbu [$block getDbUnitsPerMicron]
set bunched {}
foreach inst [$block getInsts] {
  if {![string match scan_pin_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set route {}
  while {[set driver [driver_of $net]] ne ""} {
    set buffer [$driver getInst]
    if {![is_buffer $buffer] || [sole_load [[$buffer findITerm Y] getNet]] eq ""} break
    lappend route $buffer
    set net [[$buffer findITerm A] getNet]
  }
  foreach buffer $route {
    set load [[sole_load [[$buffer findITerm Y] getNet]] getInst]
    lassign [$buffer getLocation] x0 y0
    lassign [$load getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) < 15 * $dbu && ![string match scan_pin_buffer_* [$load getName]]} {
      lappend bunched [$buffer getName]
    }
  }
}
puts "grt: [llength $bunched] bunched buffers taken off the scan routes"
if {[llength $bunched]} {
  remove_buffers {*}$bunched
}

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(COMMON_DIR)/grt_report.tcl
