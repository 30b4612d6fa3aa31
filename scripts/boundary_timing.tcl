# Worst path through each class of partition pins

set root [file normalize [file dirname [info script]]/..]
set corner $::env(BOUNDARY_CORNER)

# Time the design flat, or the top on the partitions' timing views from sign-off's own database.
if {$::env(BOUNDARY_MODE) eq "flat"} {
  set ::env(FLAT_CORNER) $corner
  source $root/scripts/flat_timing.tcl
} elseif {$::env(BOUNDARY_MODE) eq "view"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set role [dict get {SS slow FF fast} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]] {
      if {[string match *SIMPLE*250407* $file]} continue
      read_liberty $file
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach {level folder} $::env(BOUNDARY_VIEW_DIRS) {
    read_liberty $folder/${level}_$role.lib
  }
  read_db $::env(BOUNDARY_DB)
  read_spef $::env(BOUNDARY_SPEF)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $root/constraints/mre_top.sdc
} else {
  error "BOUNDARY_MODE is $::env(BOUNDARY_MODE), neither flat nor view"
}

# pin classes by partition and interface
set classes {
  head_ingress_in     {u_head/ing*_valid u_head/ing*_desc*}
  head_ready_out      {u_head/ing*_ready}
  head_broadcast_out  {u_head/dsc_valid u_head/dsc_kind* u_head/dsc_desc* u_head/dsc_link* u_head/dsc_list*}
  head_credit_in      {u_head/dsc_iq_free* u_head/dsc_wq_*}
  head_ops_in         {u_head/op_* u_head/enable u_head/rst_n}
  head_answer_out     {u_head/op_done u_head/tbl_* u_head/evt_*}
  head_scan_in        {u_head/scan_in*}
  head_scan_out       {u_head/scan_out*}
  lane_broadcast_in   {u_lane*/dsc_valid u_lane*/dsc_kind* u_lane*/dsc_desc* u_lane*/dsc_link* u_lane*/dsc_list*}
  lane_credit_out     {u_lane*/dsc_iq_free u_lane*/dsc_wq_*}
  lane_port_up_in     {u_lane*/port_up*}
  lane_copy_out       {u_lane*/cpy_valid u_lane*/cpy_data*}
  lane_copy_credit_in {u_lane*/cpy_credit}
  lane_answer_out     {u_lane*/tbl_* u_lane*/evt_*}
  lane_reset_in       {u_lane*/rst_n u_lane*/lane_id*}
  lane_scan_in        {u_lane*/scan_in*}
  lane_scan_out       {u_lane*/scan_out*}
}

# write the worst path of each class, setup at SS and hold at FF
set side [dict get {SS max FF min} $corner]
set output [open $::env(BOUNDARY_RESULT) w]
foreach {class patterns} $classes {
  set pins [get_pins -quiet $patterns]
  if {![llength $pins]} {
    error "no pins of class $class ($patterns)"
  }
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $output "$class unconstrained"
    continue
  }
  set path [lindex $paths 0]
  puts $output [format "%s %.1f %s %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $output
puts "boundary_timing: $::env(BOUNDARY_MODE) $corner written to $::env(BOUNDARY_RESULT)"
