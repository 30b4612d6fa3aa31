# mre_lane floorplan

source $::env(COMMON_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set bottom [microns [$core yMin]]

# SRAMs: bitmap banks (group[9:8]) and the two halves of the member table
set bitmap [macros_of fakeram_256x64]
set members [macros_of fakeram7_128x64]
if {[llength $bitmap] != 4 || [llength $members] != 2} {
  error "floorplan: expected 4 fakeram_256x64 and 2 fakeram7_128x64, found [llength $bitmap] and [llength $members]"
}

# Stack each column from the core's bottom edge, in steps of 2.16 um (8 rows), which keep the
# SRAMs' M4 pins on track: 42 + 42 + 21.6 um reach 108 um, the lower two-thirds.
set master [[ord::get_db] findMaster fakeram_256x64]
set width [microns [$master getWidth]]
set step 2.16
set levels [list $bottom \
  [expr {$bottom + ceil(42.0 / $step) * $step}] \
  [expr {$bottom + 2 * ceil(42.0 / $step) * $step}]]

# west column mirrored so that its pins face east, east column upright with its pins facing west
set east_x [expr {$left + floor(($right - $width - $left) / $site_width) * $site_width}]
fix_macro [lindex $bitmap 0] $left [lindex $levels 0] MY
fix_macro [lindex $bitmap 1] $left [lindex $levels 1] MY
fix_macro [lindex $members 0] $left [lindex $levels 2] MY
fix_macro [lindex $bitmap 2] $east_x [lindex $levels 0] R0
fix_macro [lindex $bitmap 3] $east_x [lindex $levels 1] R0
fix_macro [lindex $members 1] $east_x [lindex $levels 2] R0

# Put the clock pin at the middle of the south edge, where the top's trunk ends.
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set middle [expr {($die_left + $die_right) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle [microns [$die yMin]]] -force_to_die_boundary

# south edge, west of the clock: control, table read data, events, then the broadcast bus
set west_ports [ports_of {rst_n lane_id scan_en scan_in scan_out tbl_rvalid tbl_rdata evt_no_member \
  dsc_valid dsc_kind dsc_link dsc_desc dsc_list dsc_iq_free dsc_wq_retire dsc_wq_drop}]
spread_pins $west_ports south [expr {$die_left + 1.0}] [expr {$middle - 0.5}] {M3 M5}

# south edge, east of the clock: the port-up vector from the top's tap register
spread_pins [ports_of port_up] south [expr {$middle + 0.5}] [expr {$die_right - 1.0}] {M3 M5}

# north edge: the copy link, over the middle half
set quarter [expr {($die_right - $die_left) / 4}]
spread_pins [ports_of {cpy_valid cpy_data cpy_credit}] north \
  [expr {$die_left + $quarter}] [expr {$die_right - $quarter}] {M3 M5}

check_pins_placed
