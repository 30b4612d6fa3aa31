# mre_top buffer trees of scan_en and test_mode on the global routes

# The trees are built here, on the global routes, and not after placement or the clock tree: the
# placement estimate saw no slew over the limit on these nets, while the global routes of the
# same nets read up to 600 ps at SS against 320, from their detours round the partitions.

set block [ord::get_db_block]
set test_ports {scan_en test_mode}

# the nets of a port and of every buffer or inverter behind it
proc test_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# the buffers and inverters that drive those nets
proc test_tree_buffers {nets} {
  set buffers {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
  return $buffers
}

proc test_tree_loads {nets} {
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr count }
    }
  }
  return $count
}

set targets {}
foreach port $test_ports {
  set nets [test_tree_nets $port]
  puts "test trees: $port has [llength $nets] nets and [test_tree_loads $nets] loads before"
  lappend targets {*}$nets
}

# Hold every other net, and lift the case analysis on the two ports for the repair alone. Under
# it the trees are constant and carry no slew, so the repair (with -case_ports too) finds nothing
# to mend, while sign-off's electrical check judges their slew. Left lifted, the ports' paths
# into the reset bypass and the scan enables are timed in the functional mode, and hold repair
# then chases misses that sign-off, holding both ports in each mode, never times.
set held_before {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend held_before [$net getName] }
}
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lmap net $targets { $net getName }]]
unset_case_analysis [get_ports $test_ports]

set before [llength [$block getInsts]]
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
puts "test trees: [expr {[llength [$block getInsts]] - $before}] buffers added"

# back to the functional mode that the flow times
set_case_analysis 0 [get_ports $test_ports]
unset_dont_touch [get_nets *]
if {[llength $held_before]} {
  set_dont_touch [get_nets $held_before]
}

# Hold the finished trees. Timing repair sees them as constants and would size their buffers
# down for area, or strip them, without seeing the slew that sign-off does.
set trees {}
foreach port $test_ports {
  set nets [test_tree_nets $port]
  puts "test trees: $port has [llength $nets] nets and [test_tree_loads $nets] loads after"
  lappend trees {*}$nets
}
set_dont_touch [get_nets [lmap net $trees { $net getName }]]
set_dont_touch [get_cells [test_tree_buffers $trees]]

source $::env(LEVEL_DIR)/grt_repair.tcl
