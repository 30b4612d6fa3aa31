# mre_top floorplan

source $::env(COMMON_DIR)/floorplan_util.tcl
source $::env(LEVEL_DIR)/geometry.tcl

set geometry [top_geometry]
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [dict get $geometry die] x0 y0 x1 y1
if {abs([microns [$die xMax]] - $x1) > 0.001 || abs([microns [$die yMax]] - $y1) > 0.001} {
  error "floorplan: the die is not the one that the partitions' outlines give ($x1 x $y1 um)"
}

# Place the four lanes along the north edge, lane 0 at the west, and the head under the band in
# the middle, all upright so that the lanes' pins and power straps line up alike.
dict for {name place} [dict get $geometry places] {
  fix_macro $name {*}$place R0
}

# The copy link of lane N leaves straight above the lane's own copy pins, which its floorplan
# spreads in this order over the middle half of its north edge.
foreach lane {0 1 2 3} {
  lassign [top_box u_lane$lane] left bottom right top
  set quarter [expr {($right - $left) / 4}]
  spread_pins [ports_of [list cpy${lane}_valid cpy${lane}_data cpy${lane}_credit]] north \
    [expr {$left + $quarter}] [expr {$right - $quarter}] {M3 M5}
}

# The ingress links enter under the head's own ingress pins, two links each side of its clock pin.
lassign [top_box u_head] left bottom right top
set middle [expr {($left + $right) / 2}]
spread_pins [ports_of {ing0_valid ing0_ready ing0_desc ing1_valid ing1_ready ing1_desc}] south \
  [expr {$left + 1.0}] [expr {$middle - 0.5}] {M3 M5}
spread_pins [ports_of {ing2_valid ing2_ready ing2_desc ing3_valid ing3_ready ing3_desc}] south \
  [expr {$middle + 0.5}] [expr {$right - 1.0}] {M3 M5}

# Clocks and resets at the southwest corner, where the clock spine ends, and the AXI4-Lite port
# beside them.
spread_pins [ports_of {core_clk axi_clk core_rst_n axi_rst_n}] west 3.0 6.0 {M4}
spread_pins [ports_of {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid \
  s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_arready \
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}] west 8.0 60.0 {M4 M6}

# Centre the scan pins on the band under the lanes, where the lanes' scan pins stand, with
# scan_in rising and scan_out falling, so that the farthest lane's bits (lane 3, the highest)
# meet in the middle. The scan routes from lane 3 are the longest on the die.
set band_middle [expr {[lindex [top_box u_lane3] 1] - [dict get $geometry band] / 2}]
spread_pins [concat [ports_of {scan_en test_mode scan_in}] [lreverse [ports_of scan_out]]] west \
  [expr {$band_middle - 21.0}] [expr {$band_middle + 21.0}] {M4 M6}

# The port-up vector enters on the east edge, centred on the band that carries it to the lanes.
spread_pins [ports_of port_up] east [expr {$band_middle - 64.0}] [expr {$band_middle + 64.0}] {M4 M6}

check_pins_placed
