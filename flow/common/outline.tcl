# Outline from the netlist's area

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# sum cells and SRAMs, with each plain flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set twin [$db findMaster SDFHx${size}_$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core from (cells + taps + SRAMs) at the target utilization. Taps follow the outline,
# so two rounds settle it.
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set tap_area_total 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($cell_area + $tap_area_total + $macro_area) / $utilization}]
  set width [expr {sqrt($core_area / $aspect)}]
  set height [expr {$width * $aspect}]
  set rows [expr {int(ceil($height / $row_height))}]
  set taps [expr {$rows * (int(ceil($width / $::env(TAP_DISTANCE))) + 2)}]
  set tap_area_total [expr {$taps * $tap_area}]
}

# Snap the core to whole sites and rows, inside a margin for the pins. The margin of 8 rows
# (2.16 um) puts an SRAM that stands on the core's bottom edge with its M4 pins on track.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {$rows * $row_height}]

# A square level is square at the die, whose margins differ in x and y. Its side is rounded up to
# OUTLINE_SQUARE_OFFSET over a multiple of OUTLINE_SQUARE_STEP, both whole rows and sites.
if {[info exists ::env(OUTLINE_SQUARE_STEP)] && $::env(OUTLINE_SQUARE_STEP) ne ""} {
  set step $::env(OUTLINE_SQUARE_STEP)
  set offset [expr {[info exists ::env(OUTLINE_SQUARE_OFFSET)] ? $::env(OUTLINE_SQUARE_OFFSET) : 0.0}]
  set needed [expr {$width * $height}]
  set spread [expr {$margin_x + $margin_y}]
  set side [expr {$spread + sqrt($spread * $spread - 4 * $margin_x * $margin_y + $needed)}]
  set side [expr {ceil(($side - $offset) / $step - 1e-6) * $step + $offset}]
  set core_width [expr {$side - 2 * $margin_x}]
  set core_height [expr {$side - 2 * $margin_y}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.1f um2 (%d flops at scan size), taps %.1f um2 (%d), SRAMs %.1f um2" \
  $cell_area $flops $tap_area_total $taps $macro_area]
puts [format "outline: core %.3f x %.3f um at %.1f%%, die %s" $core_width $core_height \
  [expr {100.0 * ($cell_area + $tap_area_total + $macro_area) / ($core_width * $core_height)}] \
  $::env(DIE_AREA)]
