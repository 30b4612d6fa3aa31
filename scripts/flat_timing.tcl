# Flat timing through the hierarchy

set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set folders [dict create mre_top $::env(FLAT_TOP) mre_head $::env(FLAT_HEAD) mre_lane $::env(FLAT_LANE)]
set partitions {u_head mre_head u_lane0 mre_lane u_lane1 mre_lane u_lane2 mre_lane u_lane3 mre_lane}
set result [open $::env(FLAT_RESULT) w]

proc say {text} {
  puts "flat_timing: $text"
  flush stdout
}

proc record {text} {
  puts $::result $text
  flush $::result
  say $text
}

# partition instance that holds a pin, or top
proc owner {name} {
  set first [lindex [split $name /] 0]
  expr {[dict exists $::partitions $first] ? $first : "top"}
}

# read the libraries of the corner and the SRAMs' single view
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
foreach flavour {RVT LVT SLVT} {
  set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]]
  if {![llength $files]} {
    error "no $flavour library of corner $corner in $platform/lib/NLDM"
  }
  foreach file $files {
    if {[string match *SIMPLE*250407* $file]} continue
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
with_output_to_variable units { report_units }
if {![regexp {time\s+1ps} $units]} {
  error "the libraries' time unit is not 1 ps: $units"
}
record "corner $corner"

# link every level's routed netlist
dict for {level folder} $folders {
  read_verilog $folder/layout/final.v
  record "netlist $level $folder/layout/final.v"
}
link_design mre_top

# every level's own extraction, the lane's once for each copy
set top_spef [dict get $folders mre_top]/parasitics/$corner.spef
read_spef $top_spef
record "parasitics mre_top $top_spef"
foreach {instance level} $partitions {
  read_spef -path $instance [dict get $folders $level]/parasitics/$corner.spef
  record "parasitics $instance [dict get $folders $level]/parasitics/$corner.spef"
}

# Pick the reference register of the port budgets among the top's own registers, as sign-off
# does, where the partitions are macros. The clock arrival procedures that the SDC sources call
# all_registers from their own namespace, so the filter is placed there. FLAT_REFERENCE=all
# leaves every level's registers in.
set reference_from [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : "top"}]
if {$reference_from eq "top"} {
  namespace eval ::clock_arrival::sta {}
  foreach name {::clock_arrival::all_registers ::clock_arrival::sta::all_registers} {
    proc $name {args} {
      lmap pin [::sta::all_registers {*}$args] {
        if {[owner [get_full_name $pin]] ne "top"} continue
        set pin
      }
    }
  }
} elseif {$reference_from ne "all"} {
  error "FLAT_REFERENCE is $reference_from, neither top nor all"
}

# constraints of the top, functional mode, tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/mre_top.sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the top's extraction again, because the timer keeps the nets' reduced models from the
# arrivals that the SDC asked for, and those miss the port loads set beside them.
read_spef $top_spef

# Count the drivers without parasitics that drive a load. Unused AXI address bits have none, and
# the spare gates' open outputs have no net at all, so they are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split $annotation \n]
set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
if {$first < 0} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
set listed 0
set open 0
foreach name [lrange $lines $first+1 end] {
  set name [string trim $name]
  if {[string match Found* $name]} break
  if {$name eq ""} continue
  incr listed
  set net {}
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} {
      incr open
      continue
    }
  }
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    say "unannotated driver $name"
  }
}
say "$open open outputs on no net, not counted"
record "unannotated $unannotated of $listed"

# reference register of the port budgets
set words [at_mean_arrival core_clk]
set at [lsearch -exact $words -reference_pin]
if {$at < 0} {
  error "no reference register for core_clk's port budgets: $words"
}
set reference [lindex $words $at+1]
if {$reference_from eq "top" && [owner [get_full_name $reference]] ne "top"} {
  error "the SDC took its reference register [get_full_name $reference] from a partition"
}
with_output_to_variable text [list report_arrival -digits 3 $reference]
regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> reference_late
record "reference $reference_from [get_full_name $reference] late $reference_late"

# worst slack and failing endpoints, setup then hold, over all and by the level of the endpoint
foreach {side check} {max setup min hold} {
  set worst {}
  set failing {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set instance [owner $endpoint]
    if {![dict exists $worst $instance] || $slack < [lindex [dict get $worst $instance] 0]} {
      dict set worst $instance [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
    }
    if {$slack < 0} {
      dict set failing $endpoint 1
    }
  }
  if {![dict size $worst]} {
    record "${check}_wns_ps none"
    continue
  }
  set overall [lindex [lsort -real -index 0 [dict values $worst]] 0]
  record [format "%s_wns_ps %.3f from %s to %s" $check {*}$overall]
  record "${check}_failing [dict size $failing]"
  dict for {instance path} $worst {
    record [format "%s_level %s %.3f from %s to %s" $check $instance {*}$path]
  }
}

# Write the worst paths from the named ports stage by stage, setup at SS and hold at both corners.
if {[info exists ::env(FLAT_PATHS_FROM)] && $::env(FLAT_PATHS_FROM) ne ""} {
  set paths [open $::env(FLAT_PATHS) w]
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach port $::env(FLAT_PATHS_FROM) {
    if {![llength [get_ports -quiet $port]]} {
      error "no port $port to report paths from"
    }
    foreach side $sides {
      with_output_to_variable text [list report_checks -path_delay $side -from [get_ports $port] \
        -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1]
      puts $paths "corner $corner $side from $port"
      puts $paths $text
    }
  }
  close $paths
  say "paths from $::env(FLAT_PATHS_FROM) written to $::env(FLAT_PATHS)"
}

# late arrival of core_clk's rise at every register clock pin
set arrivals {}
set unreached 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    incr unreached
    say "no core_clk arrival at [get_full_name $pin]"
    continue
  }
  lappend arrivals [list $late [get_full_name $pin]]
}
record "clock_pins [llength $arrivals] unreached $unreached"

# report each level, then the extremes over all of them
set levels {}
foreach entry $arrivals {
  lassign $entry late name
  dict lappend levels [owner $name] $late
}
dict for {instance values} $levels {
  set sorted [lsort -real $values]
  record [format "arrival %s pins %d min %.3f mean %.3f max %.3f" $instance [llength $sorted] \
            [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}
if {[llength $arrivals]} {
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted end] latest latest_pin
  lassign [lindex $sorted 0] earliest earliest_pin
  record [format "insertion_max_ps %.3f at %s" $latest $latest_pin]
  record [format "insertion_min_ps %.3f at %s" $earliest $earliest_pin]
  record [format "skew_ps %.3f" [expr {$latest - $earliest}]]
}
record "end"
close $result
