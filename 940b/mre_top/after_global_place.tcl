# mre_top spare cells, version ties and scan chains

source $::env(LEVEL_DIR)/geometry.tcl

# Release the tap registers and their inverters for legalization, each in its lane's tap group.
# They join the group only now, since a group of fixed cells alone stopped global placement.
foreach entry $::tap_cells {
  lassign $entry name group_name
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] eq "NULL"} {
    [[ord::get_db_block] findGroup $group_name] addInst $inst
  }
}

# Groups in the copy strip over the lanes and the ingress strip under the head get no flop,
# because those strips hold no registers and the core chains have little room left.
lassign [top_box u_lane0] lanes_left - - lane_top
set lanes_right [lindex [top_box u_lane3] 2]
lassign [top_box u_head] head_left head_bottom head_right
set die_top [top_microns [[[ord::get_db_block] getDieArea] yMax]]
set ::env(SPARE_NO_FLOP_BOXES) [list [list $lanes_left $lane_top $lanes_right $die_top] \
  [list $head_left 0 $head_right $head_bottom]]
source $::env(BASE_DIR)/common/spares.tcl

# Move the version ties beside their registers' placed locations.
source $::env(BASE_DIR)/common/version_ties.tcl

source $::env(LEVEL_DIR)/after_global_place.tcl
source $::env(BASE_DIR)/common/spare_flops.tcl
hold_spare_flops 1
