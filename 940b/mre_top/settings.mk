# mre_top settings of the 940 ps base revision

BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BASE_DIR

# the revision's own netlist, constraints, folders and partitions, at 940 ps
export WORK_HOME = $(PROJECT_ROOT)/build/940b/mre_top
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/940b/synth/mre_top.v
export SDC_FILE = $(PROJECT_ROOT)/build/940b/constraints/mre_top.sdc
export CORE_PERIOD = 940
LANE_VIEWS = $(PROJECT_ROOT)/build/940b/mre_lane/views
HEAD_VIEWS = $(PROJECT_ROOT)/build/940b/mre_head/views
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/940b/mre_lane/final.gds $(PROJECT_ROOT)/build/940b/mre_head/final.gds

# Placement: the port-up input register beside the head, below the band, and each lane's tap
# registers under the lane's port-up pins
export PRE_GLOBAL_PLACE_TCL = $(BASE_DIR)/mre_top/placement.tcl

# version ties held before the tie repair
export FOOTPRINT_TCL = $(BASE_DIR)/mre_top/floorplan.tcl

# SLVT beside RVT and LVT for the repairs
export ASAP7_USE_VT = RVT LVT SLVT

# Spare groups within 30 um of every cell of the top's own logic, inserted after global placement
# and before the chains are stitched
export SPARE_REACH = 30
export SPARE_MARGIN = 2.0
export SPARE_REACH_OF = cells
export POST_GLOBAL_PLACE_TCL = $(BASE_DIR)/mre_top/after_global_place.tcl

# Clock tree: spare flops freed for the tree builder, then setup repair alone on the tree's
# estimates, hold on the global routes
export PRE_CTS_TCL = $(BASE_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(BASE_DIR)/mre_top/after_cts.tcl

# Global route: the partitions' clocks balanced to the top's registers before the released repairs
export POST_GLOBAL_ROUTE_TCL = $(BASE_DIR)/mre_top/after_global_route.tcl
