# mre_head settings of the 940 ps base revision

BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BASE_DIR

# the revision's own netlist, constraints and folders, at 940 ps
export WORK_HOME = $(PROJECT_ROOT)/build/940b/$(DESIGN_NAME)
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/940b/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/build/940b/constraints/$(DESIGN_NAME).sdc
export CORE_PERIOD = 940

# the released outline, fixed
export PRE_FLOORPLAN_TCL =
export DIE_AREA = 0 0 70.200 70.200
export CORE_AREA = 1.080 2.160 69.120 68.040
export FOOTPRINT_TCL = $(BASE_DIR)/mre_head/floorplan.tcl

# Keep rows 2 um clear beside the SRAMs and 3.24 um above and below them, where the wires from
# their pin channels fan out and turn round their corners. At 1.0 and 1.08 um the channels'
# mouths overflowed by two tracks, and at 2.16 um the rows under the SRAMs' corners by one.
export MACRO_HALO_X = 2.0
export MACRO_HALO_Y = 3.24

# SLVT beside RVT and LVT for the repairs
export ASAP7_USE_VT = RVT LVT SLVT

# Spare groups within 15 um of every row point, 4 um or more from the SRAMs and 8 um or more from
# the ends of their pin channels, inserted before the chains are stitched and held through global
# placement
export SPARE_REACH = 15
export SPARE_MARGIN = 1.5
export SPARE_REACH_OF = rows
export SPARE_CLEARANCE = 4.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BASE_DIR)/common/after_rough_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BASE_DIR)/common/after_global_place.tcl

# Clock tree: spare flops freed for the tree builder and held again after it
export PRE_CTS_TCL = $(BASE_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(BASE_DIR)/common/post_cts.tcl
