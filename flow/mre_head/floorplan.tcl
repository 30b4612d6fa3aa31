# mre_head floorplan

source $::env(COMMON_DIR)/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set left [microns [$core xMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]

# SRAMs: the four banks of the LAG list (group[9:8])
set banks [macros_of fakeram7_256x34]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 fakeram7_256x34, found [llength $banks]"
}
set master [[ord::get_db] findMaster fakeram7_256x34]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# Hang the SRAMs from the core's top edge, as low as the 2.16 um step (8 rows) that keeps their
# M4 pins on track needs.
set step 2.16
set y [expr {floor(($top - $height) / $step) * $step}]

# Two mirrored pairs against the west and east edges. Each pair faces its pin edges across a
# channel of about 6 um that runs south to the arbiter.
set channel 6.0
set east_x [expr {$left + floor(($right - $width - $left) / $site_width) * $site_width}]
set west_inner [expr {$left + ceil(($width + $channel) / $site_width) * $site_width}]
set east_inner [expr {$east_x - ceil(($width + $channel) / $site_width) * $site_width}]
fix_macro [lindex $banks 0] $left $y MY
fix_macro [lindex $banks 1] $west_inner $y R0
fix_macro [lindex $banks 2] $east_inner $y MY
fix_macro [lindex $banks 3] $east_x $y R0

# Put the clock pin at the middle of the south edge, under the arbiter.
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set middle [expr {($die_left + $die_right) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_bottom] -force_to_die_boundary

# south edge: the ingress links from the top's port buffers, two each side of the clock
spread_pins [ports_of {ing0_valid ing0_ready ing0_desc ing1_valid ing1_ready ing1_desc}] south \
  [expr {$die_left + 1.0}] [expr {$middle - 0.5}] {M3 M5}
spread_pins [ports_of {ing2_valid ing2_ready ing2_desc ing3_valid ing3_ready ing3_desc}] south \
  [expr {$middle + 0.5}] [expr {$die_right - 1.0}] {M3 M5}

# north edge, west to east: table operations and their answers, events, then the broadcast bus
# and the lanes' credit returns; M5 only over the SRAMs
set north_ports [ports_of {op_valid op_read op_table op_lane op_index op_wdata op_done tbl_rvalid \
  tbl_rdata evt_group_invalid dsc_valid dsc_kind dsc_link dsc_desc dsc_list dsc_iq_free dsc_wq_retire \
  dsc_wq_drop}]
spread_pins $north_ports north [expr {$die_left + 1.0}] [expr {$die_right - 1.0}] {M3 M5}

# west edge, below the SRAMs: reset, enable and scan, towards the top's control corner
spread_pins [ports_of {rst_n enable scan_en scan_in scan_out}] west \
  [expr {$die_bottom + 0.25 * ($y - $die_bottom)}] [expr {$y - 2.0}] {M4}

check_pins_placed
