# Global placement checks

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set bad_case [expr {[info exists ::env(BAD_CASE)] ? $::env(BAD_CASE) : ""}]
set failed 0

proc say {text} {
  puts "check_global_place: $text"
  flush stdout
}

proc miss {text} {
  global failed
  incr failed
  say "FAIL $text"
}

# read the SS libraries, the SRAMs and the placed database
foreach flavour {RVT LVT SLVT} {
  foreach file [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x34} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {![file exists $::env(PLACED_DB)]} {
  say "FAIL no database $::env(PLACED_DB)"
  exit 2
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "$level: [llength [$block getInsts]] instances in $::env(PLACED_DB)"

# Spoil the design in memory for a bad-input case, so that each check is seen to fail.
switch -- $bad_case {
  "" {}
  unmatched {
    set ::env(EXTRA_SDC) $root/tests/cases/global_place/unmatched.sdc
  }
  unclocked {
    set flop [lindex [lsort [lmap inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { $inst getName } else { continue }
    }]] 0]
    [[$block findInst $flop] findITerm CLK] disconnect
    say "case: clock pin of $flop disconnected"
  }
  macro {
    set sram [lindex [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set inst } else { continue }
    }] 0]
    set die [$block getDieArea]
    $sram setPlacementStatus PLACED
    $sram setLocation [expr {[$die xMax] - 1000}] [$die yMin]
    say "case: [$sram getName] moved across the east edge"
  }
  supply {
    set inst [lindex [$block getInsts] 100]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
    }
    say "case: supply pin of [$inst getName] disconnected"
  }
  default {
    say "FAIL unknown case $bad_case"
    exit 2
  }
}

# constraints, counting names that match nothing
set sdc_files [list $root/constraints/$level.sdc]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
  say "reading $sdc"
  read_sdc $sdc
}
say "constraints read; names that match nothing are counted from the log"

# every endpoint constrained, every register clocked
set setup_report [file rootname $::env(PLACED_DB)].check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set report [string trim [read $channel]]
close $channel
if {$report ne ""} {
  miss "check_setup reports:\n[join [lrange [split $report \n] 0 20] \n]"
} else {
  say "ok    check_setup is clean"
}

# macros legal: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    miss "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set two [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
say "checked [llength $macros] macros"

# every supply pin on a supply net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 5} {
        miss "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
      }
    }
  }
}
if {$open} {
  miss "$open supply pins unconnected"
} else {
  say "ok    every supply pin is on its supply net"
}

if {$failed} {
  say "$failed checks failed"
  exit 1
}
say "all checks passed"
