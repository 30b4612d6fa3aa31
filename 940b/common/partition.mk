# Partition settings of the 940 ps base revision

# the revision's own netlist, constraints and folders, at 940 ps
export WORK_HOME = $(PROJECT_ROOT)/build/940b/$(DESIGN_NAME)
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/940b/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/build/940b/constraints/$(DESIGN_NAME).sdc
export CORE_PERIOD = 940

# the released outline, fixed by the level's own settings
export PRE_FLOORPLAN_TCL =
export FOOTPRINT_TCL = $(BASE_DIR)/$(DESIGN_NAME)/floorplan.tcl

# SLVT beside RVT and LVT for the repairs
export ASAP7_USE_VT = RVT LVT SLVT

# Spare groups within 15 um of every row point and 4 um or more from the SRAMs, inserted before the
# chains are stitched and held through global placement
export SPARE_REACH = 15
export SPARE_MARGIN = 1.5
export SPARE_REACH_OF = rows
export SPARE_CLEARANCE = 4.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BASE_DIR)/common/after_rough_place.tcl
export POST_GLOBAL_PLACE_TCL = $(BASE_DIR)/common/after_global_place.tcl

# Clock tree: spare flops freed for the tree builder and held again after it
export PRE_CTS_TCL = $(BASE_DIR)/common/pre_cts.tcl
export POST_CTS_TCL = $(BASE_DIR)/common/post_cts.tcl
