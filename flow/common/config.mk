# Layout settings common to the partitions

export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export DESIGN_NICKNAME = $(DESIGN_NAME)
export COMMON_DIR = $(PROJECT_ROOT)/flow/common
export LEVEL_DIR

# netlist, constraints and libraries: SS alone until the tree is built
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc
export LEVEL_SDC = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# floorplan: outline from the netlist, macros and pins by the level's script, then scan flops
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Taps and power grid. Rows under 14 um beside a macro get no tap, so they are dropped.
export TAP_DISTANCE = 25
export ROW_MIN_WIDTH = 14
export TAPCELL_TCL = $(COMMON_DIR)/taps.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl

# routing layers of a hardened partition
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement, and scan chains after the first global placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Clock tree. Hold inside a partition reads some 6 ps worse in flat timing than alone, so keep
# that margin (ps) here.
export HOLD_SLACK_MARGIN = 6
export PRE_CTS_TCL = $(COMMON_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
