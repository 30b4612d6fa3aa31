# Bad inputs for the spare cell check

foreach lef $::env(SPARES_LEFS) {
  read_lef $lef
}
read_def $::env(EDIT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "edit: no cell $name"
  }
  return $found
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "edit: no net $name"
  }
  return $found
}

proc pin {cell name} {
  [inst $cell] findITerm $name
}

proc move {cell dx dy} {
  set found [inst $cell]
  lassign [$found getLocation] x y
  $found setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
}

proc group_cells {group} {
  lmap found [$::block getInsts] {
    expr {[string match ${group}_* [$found getName]] ? $found : [continue]}
  }
}

# Take a flop out of its chain by moving the next flop's scan input onto the flop's own scan input.
proc bypass {cell} {
  set previous [[pin $cell SI] getNet]
  set next [[pin $cell QN] getNet]
  foreach iterm [$next getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm connect $previous
    }
  }
  [pin $cell SI] disconnect
  odb::dbNet_destroy $next
}

proc is_repeater {cell} {
  regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]
}

# the pin that the last flop of a chain drives towards the chain's scan_out port
proc chain_end {port} {
  set net [[$::block findBTerm $port] getNet]
  set reader ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set reader [[$driver getInst] findITerm A]
    set net [$reader getNet]
  }
  if {$reader eq ""} {
    error "edit: $port is driven by no buffer"
  }
  return $reader
}

# the scan input of the first flop of a chain
proc chain_start {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[is_repeater [$iterm getInst]]} {
        set next [[$iterm getInst] findITerm Y]
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  error "edit: no flop after $port"
}

# Remove a group, its flop taken out of its chain first
proc remove_group {group} {
  if {[$::block findInst ${group}_flop] ne "NULL"} {
    bypass ${group}_flop
  }
  foreach cell [group_cells $group] {
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy [net ${group}_low]
  odb::dbNet_destroy [net ${group}_high]
}

set group spare_g05
switch $::env(EDIT) {
  unchanged {}

  group_removed {
    remove_group $group
  }

  odd_groups_removed {
    set numbers {}
    foreach found [$block getInsts] {
      if {[regexp {^spare_g(\d+)_} [$found getName] -> number]} {
        lappend numbers $number
      }
    }
    foreach number [lsort -unique $numbers] {
      if {[scan $number %d] % 2} {
        remove_group spare_g$number
      }
    }
  }

  group_moved {
    foreach cell [group_cells $group] {
      move [$cell getName] 0 90
    }
  }

  gate_output_connected {
    set eco [odb::dbNet_create $block ${group}_inv0_eco]
    [pin ${group}_inv0 Y] connect $eco
  }

  gate_input_untied {
    [pin ${group}_nand0 A] disconnect
  }

  flop_d_high {
    [pin ${group}_flop D] connect [net ${group}_high]
  }

  flop_off_chain {
    bypass ${group}_flop
  }

  flop_gated {
    foreach cell [$block getInsts] {
      if {[string match ICG* [[$cell getMaster] getName]]} {
        [pin ${group}_flop CLK] connect [[$cell findITerm GCLK] getNet]
        break
      }
    }
  }

  flop_enable_low {
    [pin ${group}_flop SE] connect [net ${group}_low]
  }

  tie_undriven {
    [pin ${group}_tielo L] disconnect
  }

  gate_lvt {
    [inst ${group}_inv0] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  }

  chain_joined {
    # Swap the end of chain 0 with the start of chain 1, so that chain 0 runs on through chain 1.
    set end [chain_end "scan_out\[0\]"]
    set start [chain_start "scan_in\[1\]"]
    set end_net [$end getNet]
    set start_net [$start getNet]
    $end connect $start_net
    $start connect $end_net
  }

  tie_moved {
    move "u_axi.u_version12/u_tielo" -20 0
  }

  ties_both_connected {
    set eco [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_buffer]
    $eco setLocation {*}[[inst "u_axi.u_version12/u_tiehi"] getLocation]
    $eco setPlacementStatus PLACED
    [$eco findITerm A] connect [net "u_axi.u_version12/_1_"]
  }

  tie_missing {
    odb::dbInst_destroy [inst "u_axi.u_version12/u_tiehi"]
  }

  spare_flop_core_clock {
    [pin spare_g03_flop CLK] connect [net core_clk_tree]
  }

  chain_two_clocks {
    [pin core_ff1 CLK] connect [net axi_clk]
  }

  flop_in_strip {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_g01_flop]
    $flop setLocation [expr {round(36.72 * $dbu)}] [expr {round(41.58 * $dbu)}]
    $flop setPlacementStatus PLACED
    [$flop findITerm D] connect [net spare_g01_low]
    [$flop findITerm CLK] connect [net core_clk_tree]
    [$flop findITerm SE] connect [net scan_en_buffered]
  }

  default {
    error "edit: unknown edit $::env(EDIT)"
  }
}

write_def $::env(EDIT_OUTPUT)
