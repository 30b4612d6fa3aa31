# Functional patch of a routed level

# The patch file, which eco/patch_cones.py writes, calls the procedures below: copied gates, new
# registers, moved pins and gates left without load. New registers take the scan twin of their
# flop, the clock of the nearest register that shares their clock in the changed netlist, and a
# place in the nearest scan chain.
set patch_block [ord::get_db_block]
set patch_cells {}
set patch_flops {}
set patch_removed {}

proc patch_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$kind eq "old"} {
    if {$net eq "NULL"} { error "patch: routed net $name not found" }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_connect {inst pins} {
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
    $iterm connect [patch_net $reference]
  }
}

proc eco_cell {name master pins} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} { error "patch: $name exists already" }
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} { error "patch: no master $master" }
  set inst [odb::dbInst_create $block $cell_master $name]
  patch_connect $inst $pins
  lappend ::patch_cells $inst
}

# Take the scan twin of the flop, as the flow's swap does.
proc eco_flop {name master pins siblings} {
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size suffix]} {
    error "patch: new register $name is a $master, which has no scan twin here"
  }
  eco_cell $name SDFHx${size}_$suffix $pins
  set inst [lindex $::patch_cells end]
  set ::patch_cells [lrange $::patch_cells 0 end-1]
  set found {}
  foreach sibling $siblings {
    set other [[ord::get_db_block] findInst $sibling]
    if {$other ne "NULL"} { lappend found $other }
  }
  if {![llength $found]} { error "patch: no routed register shares the clock of $name" }
  lappend ::patch_flops [list $inst $found]
}

proc eco_repoint {name pin reference} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "patch: $name not found" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}

proc eco_port {name reference} {
  error "patch: the patch moves port $name, which this script does not handle"
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "patch: $name not found" }
  lappend ::patch_removed $name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

set patch_expected {}
proc eco_summary {cells flops repoints removed} {
  set ::patch_expected [list $cells $flops $repoints $removed]
}

# apply the patch
source $::env(ECO_PATCH)
lassign $patch_expected expected_cells expected_flops expected_repoints expected_removed
if {[llength $patch_cells] != $expected_cells || [llength $patch_flops] != $expected_flops
    || [llength $patch_removed] != $expected_removed} {
  error "patch: applied [llength $patch_cells] cells, [llength $patch_flops] registers and [llength $patch_removed]\
    removals, against $expected_cells, $expected_flops and $expected_removed"
}
say "patch: $expected_cells cells and $expected_flops registers added, $expected_repoints pins moved,\
  $expected_removed cells removed"

# Set each new cell at the middle of the existing cells that its output drives, so that the last
# new gate before an existing register drives a short wire. Set every other new cell at the middle
# of the placed cells that it connects to, nets of many pins aside, and repeat for cells that
# reach only new ones.
set new_cells [concat $patch_cells [lmap entry $patch_flops { lindex $entry 0 }]]
proc placed_points {inst sinks_only} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {$sinks_only && ![$iterm isOutputSignal]} continue
    set pins [$net getITerms]
    if {[llength $pins] > 40} continue
    foreach other $pins {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      if {$sinks_only && (![$other isInputSignal] || [lsearch -exact $::new_cells $cell] >= 0)} continue
      lappend points [$cell getLocation]
    }
  }
  return $points
}

proc middle {points} {
  set x [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}]
  set y [expr {int([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
  list $x $y
}

set unplaced $new_cells
while {[llength $unplaced]} {
  set settled {}
  foreach inst $unplaced {
    set points [placed_points $inst 1]
    if {![llength $points]} { set points [placed_points $inst 0] }
    if {[llength $points]} { lappend settled [list $inst {*}[middle $points]] }
  }
  if {![llength $settled]} break
  foreach entry $settled {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  }
}
if {[llength $unplaced]} {
  error "patch: [llength $unplaced] new cells reach no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Buffer an existing net where the new loads lie more than 80 um from its driver, because the
# new gates can hang far from a small driver (a NAND2x1 drove 160 um to two of them at the top, with
# 0.56 ns of slew). The buffer stands beside the driver and drives the long wire.
set dbu [$patch_block getDbUnitsPerMicron]
set loaded [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match eco*_net_* [$net getName]]} continue
    dict lappend loaded [$net getName] $iterm
  }
}
dict for {name pins} $loaded {
  set net [$patch_block findNet $name]
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [[$iterm getInst] getLocation] }
  }
  if {$source eq ""} continue
  set middle [middle [lmap iterm $pins { [$iterm getInst] getLocation }]]
  set length [expr {(abs([lindex $source 0] - [lindex $middle 0]) + abs([lindex $source 1] - [lindex $middle 1])) / double($dbu)}]
  if {$length <= 80.0} continue
  set load_pins [lmap iterm $pins { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $load_pins \
    -location [list [expr {[lindex $source 0] / double($dbu)}] [expr {[lindex $source 1] / double($dbu)}]] \
    -buffer_name eco_buffer -net_name eco_buffer_net
  say "patch: $name buffered for [llength $pins] new loads [format %.0f $length] um from its driver"
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc nearest_of {inst candidates} {
  set best ""
  foreach candidate $candidates {
    if {$best eq "" || [distance $inst $candidate] < [distance $inst $best]} { set best $candidate }
  }
  return $best
}

# Clock each new register from the leaf of its nearest sibling.
foreach entry $patch_flops {
  lassign $entry inst siblings
  set sibling [nearest_of $inst $siblings]
  set clock [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  say "patch: [$inst getName] clocked by [$clock getName], the leaf of [$sibling getName]"
}

# Insert each new register into the chain after its nearest scan flop.
set scan_flops {}
set new_flops [lmap entry $patch_flops { lindex $entry 0 }]
foreach inst [$patch_block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend scan_flops $inst
  }
}
foreach inst $new_flops {
  set candidates $scan_flops
  while {[llength $candidates]} {
    set previous [nearest_of $inst $candidates]
    set candidates [lsearch -all -inline -not -exact $candidates $previous]
    set chain_net [[$previous findITerm QN] getNet]
    if {$chain_net eq "NULL"} continue
    set next ""
    foreach iterm [$chain_net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
    }
    if {$next eq ""} continue
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $chain_net
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    say "patch: [$inst getName] on the chain after [$previous getName], before [[$next getInst] getName]"
    break
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "patch: no scan chain found for [$inst getName]"
  }
}

# The new nets have no sign-off parasitics yet. Estimate every net from the placement, then read
# sign-off's parasitics again over the nets that they cover, so that only the new nets keep the
# estimate.
source $platform/setRC.tcl
estimate_parasitics -placement
read_parasitics
with_output_to_variable annotation { report_parasitic_annotation }
say "patch: parasitics [string map {"\n" " "} [string trim $annotation]]"
