# Timing ECO round on a routed level

set level $::env(ECO_LEVEL)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3.0}]
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 10.0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 0}]
set budget_pct [expr {[info exists ::env(ECO_BUDGET_PCT)] ? $::env(ECO_BUDGET_PCT) : 4.0}]
set slvt_max_pct 28.0
file mkdir $output

proc say {text} {
  puts "eco_round: $text"
  flush stdout
}

# Libraries of SS and FF, the SRAMs' single view in both, and at the top the partitions' views.
# The sequential cells of RVT and LVT come from the flow's run-time copies in LIBERTY_COPIES, as
# sign-off reads them, and those of SLVT from the kit: the round holds every clock gate as it is.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2*.lib*]]
    if {![llength $files]} {
      error "no $flavour library of corner $suffix"
    }
    foreach file $files {
      if {[string match *SIMPLE*250407* $file]} continue
      if {$flavour ne "SLVT" && [string match *_SEQ_* $file]} {
        set file $::env(LIBERTY_COPIES)/[file tail $file]
      }
      read_liberty -corner $corner $file
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  set variable ECO_[string toupper $corner]_VIEW_LIBS
  if {[info exists ::env($variable)]} {
    foreach file $::env($variable) {
      read_liberty -corner $corner $file
    }
  }
}

# start database, with the SLVT cells' abstracts, which the flow did not load
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
say "start $::env(ECO_START_DB)"

# the layout tool's own timer settings that read as sign-off
if {[info exists ::env(TIMER_TCL)] && $::env(TIMER_TCL) ne ""} {
  source $::env(TIMER_TCL)
}

# Read sign-off's parasitics before and after the constraints, because the port loads that the
# constraints set reach the nets' reduced models only through a second read.
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SS_SPEF)
  read_spef -corner fast $::env(ECO_FF_SPEF)
}
# Both corners are loaded, so their budgets take the reference register of both, and output
# budgets are not restated against their reference pins as in a session of one corner. The
# sign-off run after each round is the judge.
read_parasitics
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
say "core_clk [get_property [get_clocks core_clk] period] ps, parasitics $::env(ECO_SS_SPEF) $::env(ECO_FF_SPEF)"

# cells that count: fill, taps and macros aside
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { return $flavour }
  return ""
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![counted $inst]} continue
    incr cells
    if {[flavour [[$inst getMaster] getName]] eq "SL"} { incr slvt }
  }
  expr {100.0 * $slvt / $cells}
}

proc timing {label} {
  set line [format "%s setup_wns_ps %.2f setup_tns_ps %.2f hold_fast_wns_ps %.2f hold_slow_wns_ps %.2f" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
  say $line
  return $line
}

# start state: master, place and status of every instance, and the pins of every net
set start_master [dict create]
set start_place [dict create]
set start_status [dict create]
set start_touch [dict create]
set frozen_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_master $name [[$inst getMaster] getName]
  dict set start_place $name [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_status $name [$inst getPlacementStatus]
  dict set start_touch $name [$inst isDoNotTouch]
  if {[counted $inst]} { incr frozen_cells }
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# The budget counts against the frozen database's cells, which a later round is given.
if {[info exists ::env(ECO_FROZEN_CELLS)] && $::env(ECO_FROZEN_CELLS) ne ""} {
  set frozen_cells $::env(ECO_FROZEN_CELLS)
}
set budget [expr {int(floor($budget_pct * $frozen_cells / 100.0))}]
say "frozen cells $frozen_cells, budget $budget changed cells ($budget_pct%)"
set before [timing before]

# Keep the clock tree as built: its buffers and gates drive the clock nets.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells { $inst setDoNotTouch 1 }
say "clock tree: [llength $clock_cells] cells held"

# Route on the level's own layers, which the database holds from placement.
remove_fillers
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental

# A functional change comes first, so that the repairs below see its paths.
if {[info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne ""} {
  source $root/eco/functional.tcl
}

# The round after a functional change mends the slew, load and fanout of its nets first.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design -match_cell_footprint -slew_margin $slew_margin
  timing after_design_repair
}

# Swap cells on the worst failing path to the next faster flavour, RVT before LVT, and only where
# every pin of the cell keeps the hold guard at both corners, because a faster cell also shortens
# the early paths through it. A path with nothing left to swap is left to the repair below.
set faster {R L L SL}
set swaps [dict create R 0 L 0]
set swapped 0
set swap_cap [expr {[info exists ::env(ECO_SWAP_PCT)] ? int($budget * $::env(ECO_SWAP_PCT) / 100.0) : int($budget * 0.6)}]
set done {}

proc worst_slack_from {port} {
  set ends [find_timing_paths -path_delay max -corner slow -from [get_ports $port] -sort_by_slack]
  if {![llength $ends]} { error "eco_round: no path from port $port" }
  get_property [lindex $ends 0] slack
}

proc hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ECO_FOCUS lists ports and a gain (ps) that their paths must make beyond their own slack now,
# for a partition's input whose path misses only at the top, where its view carries it.
set focus [expr {[info exists ::env(ECO_FOCUS)] ? $::env(ECO_FOCUS) : {}}]
set focus_slack [dict create]
foreach {port gain} $focus {
  dict set focus_slack $port [expr {[worst_slack_from $port] + $gain}]
  say [format "focus: paths from %s to reach %.2f ps" $port [dict get $focus_slack $port]]
}

while {$swapped < $swap_cap} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  dict for {port slack} $focus_slack {
    lappend ends {*}[find_timing_paths -path_delay max -corner slow -from [get_ports $port] \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $slack -sort_by_slack]
  }
  set target ""
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[lsearch -exact $done $endpoint] < 0} {
      set target $end
      break
    }
  }
  if {$target eq ""} break

  # cells of the path by flavour
  set by_flavour [dict create R {} L {}]
  foreach point [get_property $target points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || ![counted $inst]} continue
    set master [[$inst getMaster] getName]
    set from [flavour $master]
    if {$from ni {R L}} continue
    set to_master [regsub {_(R|L)$} $master _[dict get $faster $from]]
    if {[$db findMaster $to_master] eq "NULL"} continue
    if {[hold_slack $cell] < $hold_guard} continue
    if {[lsearch -exact [dict get $by_flavour $from] $cell] < 0} { dict lappend by_flavour $from $cell }
  }
  set from [expr {[llength [dict get $by_flavour R]] ? "R" : "L"}]
  set chosen [dict get $by_flavour $from]
  if {$from eq "L" && [slvt_share] + 100.0 * [llength $chosen] / $frozen_cells > $slvt_max_pct} {
    set chosen {}
  }
  if {![llength $chosen]} {
    lappend done [get_full_name [get_property $target endpoint]]
    continue
  }
  foreach cell $chosen {
    if {$swapped >= $swap_cap} break
    set master [get_property $cell ref_name]
    replace_cell $cell [regsub {_(R|L)$} $master _[dict get $faster $from]]
    dict incr swaps $from
    incr swapped
  }
  say [format "swap: %d cells %s to %s on the path to %s, slack was %.2f ps" [llength $chosen] $from \
    [dict get $faster $from] [get_full_name [get_property $target endpoint]] [get_property $target slack]]
}
set after_swaps [timing after_swaps]
say "swap: [dict get $swaps R] RVT to LVT, [dict get $swaps L] LVT to SLVT, SLVT [format %.2f [slvt_share]]%"

# Size and buffer what the swaps left, within the rest of the budget. ECO_SETUP_REPAIR_ARGS keeps
# the logic and the clock tree as they are, and a few passes bound the changes.
set passes [expr {[info exists ::env(ECO_REPAIR_PASSES)] ? $::env(ECO_REPAIR_PASSES) : 3}]
if {[worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -max_passes $passes -skip_gate_cloning \
    {*}$::env(ECO_SETUP_REPAIR_ARGS)
}
set after_setup [timing after_setup_repair]
if {[worst_slack -min -corner fast] < 0 || [worst_slack -min -corner slow] < 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_REPAIR_ARGS)
}
set after_hold [timing after_hold_repair]

# count the changes against the start and hold them to the budget
proc changes {} {
  upvar start_master start_master
  set added {}
  set resized {}
  set swapped {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $start_master $name]} {
      if {[counted $inst]} { lappend added $inst }
    } elseif {[dict get $start_master $name] ne $master} {
      set was [regsub {_(R|L|SL)$} [dict get $start_master $name] ""]
      if {$was eq [regsub {_(R|L|SL)$} $master ""]} { lappend swapped $inst } else { lappend resized $inst }
    }
  }
  set removed [lmap name [dict keys $start_master] {
    if {[dict exists $present $name] || [regexp {^(FILLER|DECAP)} [dict get $start_master $name]]} continue
    set name
  }]
  list $added $removed $resized $swapped
}
lassign [changes] added removed resized swapped_cells
set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $swapped_cells]}]
say "changes: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
  [llength $swapped_cells] flavour swaps, $changed of $budget"
if {$changed > $budget} {
  error "eco_round: $changed changed cells exceed the budget of $budget; nothing written"
}

# Legalize with every unchanged cell LOCKED, so that only new and resized cells move, then give
# the locked cells their own status back. A flavour swap keeps the footprint and stays put.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name] || [lsearch -exact $resized $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# moved cells, and the nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_place $name]} { lappend moved $inst }
}
set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
say "placement: [llength $moved] cells moved, $rerouted nets to route again of [dict size $touched] touched"

# the clock tree's cells go back to their own dont_touch
foreach inst $clock_cells {
  $inst setDoNotTouch [dict get $start_touch [$inst getName]]
}

global_route -end_incremental

# Route. A pin without an access point (DRT-1231) can stop the router on a net that was not
# touched: its wires are destroyed too and the route is run again.
proc route {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -or_seed 1 -verbose 1} message]} { return }
    say "route: attempt $attempt stopped: $message"
    if {![regexp {1231} $message]} { error $message }
    set block [ord::get_db_block]
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set word [string trimright $word .]
      set iterm [$block findITerm $word]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $word]}]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if {!$cleared} { error "route: DRT-1231 names no net or pin that can be cleared: $message" }
    say "route: $cleared nets cleared, routing again"
  }
  error "route: still stopped after three attempts"
}
route

# antennas, as the flow repairs them after detailed routing
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  route
  incr antenna_rounds
}
set antennas [check_antennas]
if {$antennas} {
  error "eco_round: $antennas antenna violations left after $antenna_rounds repairs"
}

# filler cells alone, as in the flow's last stage, and the supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# timing on the round's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/6_final.spef
read_spef -corner slow $output/6_final.spef
read_spef -corner fast $output/6_final.spef
set final [timing routed_own_extraction]

write_db $output/6_final.odb
write_def $output/6_final.def
write_verilog $output/6_final.v

# round record
set record [open $output/round.txt w]
puts $record "level $level start $::env(ECO_START_DB) core_clk_ps [get_property [get_clocks core_clk] period]"
puts $record "frozen_cells $frozen_cells budget $budget"
puts $record "swaps rvt_to_lvt [dict get $swaps R] lvt_to_slvt [dict get $swaps L] slvt_pct [format %.2f [slvt_share]]"
puts $record "changes added [llength $added] removed [llength $removed] resized [llength $resized]\
  swapped [llength $swapped_cells] moved [llength $moved] changed $changed nets_rerouted $rerouted"
puts $record "antenna_repairs $antenna_rounds"
dict for {port target} $focus_slack {
  puts $record [format "focus %s slack_ps %.2f target_ps %.2f" $port [worst_slack_from $port] $target]
}
foreach line [list $before $after_swaps $after_setup $after_hold $final] { puts $record "timing $line" }
puts $record "end"
close $record
say "written $output"
