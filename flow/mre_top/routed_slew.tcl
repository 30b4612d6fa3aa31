# mre_top slew repair on the routed nets

# Repair the nets that still break a slew limit after the routed timing repair. Its rounds that
# mended the port-up taps under lane 1 were taken back for their setup cost, and sign-off then
# found 25 pins 1 to 72 ps over 320 ps at SS. The pass takes every net over 90% of the limit, to
# cover the difference between this extraction and sign-off's.
set block [ord::get_db_block]
set slew_limit 320.0
set slew_aim [expr {0.9 * $slew_limit}]
set_max_transition $slew_aim [current_design]

# Repeat the pass, because the nets of its own new buffers can come out over the aim once they
# are routed.
for {set pass 1} {$pass <= 3} {incr pass} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # collect the nets of the pins over the aim
  with_output_to_variable report {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $report "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  puts "routed slew: pass $pass, [llength $nets] nets over $slew_aim ps"
  if {![llength $nets]} break

  # note the cells before the repair
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Buffer and size only those nets in the first pass. Later passes only widen the buffers that
  # drive them, because each repair_design pass strung more small buffers onto the same long
  # nets, and a port-up tap net came out 142 ps late after three.
  if {$pass == 1} {
    set held {}
    foreach net [$block getNets] {
      if {[$net isDoNotTouch]} { lappend held [$net getName] }
    }
    global_route -start_incremental
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $nets]
    repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN)
    unset_dont_touch [get_nets *]
    if {[llength $held]} {
      set_dont_touch [get_nets $held]
    }
  } else {
    global_route -start_incremental
    foreach name $nets {
      foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch] && [regexp {^BUFx[0-9]+f?_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> flavour]} {
          replace_cell [$inst getName] BUFx6f_ASAP7_75t_$flavour
        }
      }
    }
  }

  # legalize the new and resized cells alone
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "routed slew: [llength $changed] cells added or resized"

  # route again every net whose pins changed or moved
  set rerouted {}
  foreach net $nets {
    lappend rerouted [$block findNet $net]
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend rerouted $net
      }
    }
  }
  foreach net [lsort -unique $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# back to the cells' own limit
set_max_transition $slew_limit [current_design]
