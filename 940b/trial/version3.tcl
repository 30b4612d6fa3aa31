# ID version 3 by metal only

set output $::env(TRIAL_OUTPUT)
file mkdir $output

proc say {text} {
  puts "version3: $text"
  flush stdout
}

read_db $::env(TRIAL_START_DB)
set block [ord::get_db_block]
say "start $::env(TRIAL_START_DB)"

# the tie pair of ID bit 8
set tiehi [$block findInst u_axi.u_version8/u_tiehi]
set tielo [$block findInst u_axi.u_version8/u_tielo]
if {$tiehi eq "NULL" || $tielo eq "NULL"} {
  error "version3: no version tie pair u_axi.u_version8"
}
set high_pin [$tiehi findITerm H]
set low_pin [$tielo findITerm L]
set bit_net [$low_pin getNet]
set spare_net [$high_pin getNet]
if {$bit_net eq "NULL" || $spare_net eq "NULL"} {
  error "version3: a tie output of u_axi.u_version8 has no net"
}
set loads [llength [$bit_net getITerms]]
if {$loads < 2} {
  error "version3: [$bit_net getName] has no load, so the TIELO does not drive ID bit 8"
}
if {[llength [$spare_net getITerms]] != 1 || [llength [$spare_net getBTerms]]} {
  error "version3: [$spare_net getName] has loads, so the TIEHI of ID bit 8 is not the open one"
}
say "ID bit 8: [$bit_net getName] from u_axi.u_version8/u_tielo, [expr {$loads - 1}] loads;\
  [$spare_net getName] open on u_tiehi"

# record the start
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_def $output/version3.start.def
write_def $start_def

# Route on the top's own layers, which the database does not keep.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Swap the two tie outputs. Cells and nets of the pair are dont_touch, which also refuses a
# change of connection, so the flags are lifted for the swap and set again after it.
set held {}
foreach object [list $tiehi $tielo $bit_net $spare_net] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}
$low_pin disconnect
$high_pin disconnect
$high_pin connect $bit_net
$low_pin connect $spare_net
foreach object $held {
  $object setDoNotTouch 1
}
say "ID bit 8: [$bit_net getName] now from u_axi.u_version8/u_tiehi, u_tielo left on [$spare_net getName]"

# nets whose pins changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
set changed_names [lsort [lmap net $changed { $net getName }]]
if {$changed_names ne [lsort [list [$bit_net getName] [$spare_net getName]]]} {
  error "version3: nets changed other than ID bit 8's pair: $changed_names"
}

# Remove the wires of the changed nets alone.
set rerouted {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    lappend rerouted [$net getName]
  }
}
say "nets changed: [llength $changed] ($changed_names), wires removed: [llength $rerouted] ($rerouted)"

global_route -end_incremental

# route
set drc_report $output/version3_drc.rpt
detailed_route -output_drc $drc_report -or_seed 1 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "*violation type:*" $line]} { incr violations }
  }
  close $channel
}
say "router DRC violations: $violations"

# Check that every cell stands as it did and every other net keeps its pins.
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} { incr cells_changed }
}
incr cells_changed [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
if {$cells_changed} {
  error "version3: $cells_changed cells added, removed, moved or changed"
}

# Compare every section of the DEF but the changed nets' wires with the start.
proc def_sections {file} {
  set sections [dict create]
  set nets [dict create]
  set section ""
  set net ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|ROWS|TRACKS|VIAS|DIEAREA)\M} $line -> section]} {
        if {$section in {ROWS TRACKS DIEAREA}} {
          dict append sections $section "$line\n"
          set section ""
        }
      }
      continue
    }
    if {[string match "END $section" $line]} {
      set section ""
      continue
    }
    if {$section eq "NETS"} {
      if {[regexp {^\s*- (\S+)} $line -> net]} { dict set nets $net "" }
      dict append nets $net "$line\n"
    } else {
      dict append sections $section "$line\n"
    }
  }
  close $channel
  list $sections $nets
}

set end_def $output/version3.end.def
write_def $end_def
lassign [def_sections $start_def] start_sections start_nets
lassign [def_sections $end_def] end_sections end_nets
file delete $start_def $end_def
set sections_changed {}
dict for {section text} $start_sections {
  if {![dict exists $end_sections $section] || [dict get $end_sections $section] ne $text} {
    lappend sections_changed $section
  }
}
set other_nets_changed {}
dict for {name text} $start_nets {
  if {$name in $changed_names} continue
  if {![dict exists $end_nets $name] || [dict get $end_nets $name] ne $text} { lappend other_nets_changed $name }
}
say "other nets' wires changed: [llength $other_nets_changed] of [expr {[dict size $start_nets] - [llength $changed]}]"
if {[llength $sections_changed] || [llength $other_nets_changed]} {
  error "version3: changed beyond ID bit 8: sections $sections_changed, nets [lrange $other_nets_changed 0 19]"
}
if {![dict exists $end_nets [$bit_net getName]] || ![regexp {ROUTED} [dict get $end_nets [$bit_net getName]]]} {
  error "version3: [$bit_net getName] has no routed wire"
}

# Write as the flow's last stage does: the database, then the DEF without routing obstructions and
# the netlist without physical-only cells.
write_db $output/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $output/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set type [$master getType]
    set signal [llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]]
    if {[regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} $type]
        || !$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output/6_final.v

# record
set record [open $output/version3.txt w]
puts $record "start $::env(TRIAL_START_DB)"
puts $record "nets_changed [llength $changed] $changed_names"
puts $record "nets_rerouted [llength $rerouted] $rerouted"
puts $record "other_nets_changed [llength $other_nets_changed]"
puts $record "cells_changed $cells_changed"
puts $record "router_violations $violations"
close $record
say "written $output/6_final.odb, 6_final.def, 6_final.v and version3.txt"
