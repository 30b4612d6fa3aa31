# mre_top settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# each corner's timing views of the partitions
SLOW_MACRO_LIBS = $(LANE_VIEWS)/mre_lane_slow.lib $(HEAD_VIEWS)/mre_head_slow.lib
FAST_MACRO_LIBS = $(LANE_VIEWS)/mre_lane_fast.lib $(HEAD_VIEWS)/mre_head_fast.lib
include $(COMMON_DIR)/backend.mk

# Clock tree from the southwest corner to the partitions' clock pins and the top's registers,
# balanced by the insertion delay that each partition's view gives. The AXI tree is then delayed
# to the core tree, and timing is repaired against both.
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/balance_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# the partitions' own layouts in the GDS
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/mre_lane/final.gds $(PROJECT_ROOT)/build/mre_head/final.gds

# Skip the flow's repair after global routing, whose repair_design pass had not ended after
# seven minutes at the top, and repair timing in the level's own hook instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/grt_repair.tcl

# Buffer trees of scan_en and test_mode on the global routes, with every other net held, ahead of
# that repair: case analysis holds both ports, so the repair alone leaves them untreed.
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/test_trees.tcl

# slew repair of the nets that the routed repair leaves over their limit
export ROUTED_REPAIR_AFTER_TCL = $(LEVEL_DIR)/routed_slew.tcl
