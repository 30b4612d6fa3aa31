# Version ties

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the 16 cells of the version tie wrappers, by ID bit
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_axi\.u_version(\d+)/u_tie(hi|lo)$} [$inst getName] -> bit kind]} {
    dict set ties $bit $kind $inst
  }
}
if {[dict size $ties] != 8 || [llength [concat {*}[dict values $ties]]] != 32} {
  error "version ties: expected a TIEHI and a TIELO for each of ID bits 15:8, found [dict keys $ties]"
}

# Hold every tie cell and its net, so that the tie repair and the resizer leave them.
dict for {bit pair} $ties {
  dict for {kind inst} $pair {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Place each pair beside its read-data register, or at the register's output pin before the
# registers are placed.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
dict for {bit pair} $ties {
  set register [$block findInst "u_axi.s_axi_rdata\[$bit\]\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "version ties: no read-data register for ID bit $bit"
  }
  if {[$register isPlaced]} {
    lassign [$register getLocation] x y
    set x [expr {$x + [[$register getMaster] getWidth]}]
  } else {
    set box [[lindex [[$block findBTerm "s_axi_rdata\[$bit\]"] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [$core xMin]
    set y [expr {max([$core yMin], min([$core yMax] - round($row_height * $dbu), [$box yMin]))}]
  }
  set group "NULL"
  if {[$register getGroup] ne "NULL"} {
    set group [$register getGroup]
  }
  foreach kind {hi lo} {
    set inst [dict get $pair $kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} { $group addInst $inst }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
puts "version ties: 16 cells held and placed by their read-data registers"
