# mre_top floorplan of the 940 ps base revision

source $::env(LEVEL_DIR)/floorplan.tcl
source $::env(BASE_DIR)/common/version_ties.tcl
