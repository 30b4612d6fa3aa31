# mre_top layout settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mre_top
export DESIGN_NICKNAME = mre_top
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/mre_top
export COMMON_DIR = $(PROJECT_ROOT)/flow/common
export LEVEL_DIR

# netlist, constraints and libraries: SS alone until the tree is built
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/mre_top.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mre_top.sdc
export LEVEL_SDC = $(SDC_FILE)
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# the partitions as macros, by the abstract and slow timing views of their own layouts
LANE_VIEWS ?= $(PROJECT_ROOT)/build/mre_lane/views
HEAD_VIEWS ?= $(PROJECT_ROOT)/build/mre_head/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/mre_lane.lef $(HEAD_VIEWS)/mre_head.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/mre_lane_slow.lib $(HEAD_VIEWS)/mre_head_slow.lib

# Floorplan: the die follows from the partitions' outlines, with the copy strip over the lanes,
# the band between lanes and head, the ingress strip under the head and the side columns (um).
export TOP_ASPECT = 1.5
export TOP_NORTH_STRIP = 4.0
export TOP_SOUTH_STRIP = 8.0
export TOP_BAND = 12.0
export TOP_CHANNEL = 12.0
export TOP_SIDE_MIN = 12.0
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# The top's own scan chains are the first TOP_CHAINS bits. after_global_place.tcl stitches them,
# because the placement groups move the top's flops far from where a first rough placement puts
# them, and the chains' ends must stay by the scan pins.
export SCAN_CHAINS := $(shell sed -n 's/.*localparam int TOP_CHAINS = \([0-9]*\);.*/\1/p' $(PROJECT_ROOT)/rtl/mre_pkg.sv)

# Taps, with rows kept clear of a halo round each partition, and the power grid. The rows' halo
# is the only keep-out: the macro placer's soft blockages would cover the strips and the band.
export MACRO_PLACE_HALO = 0 0
export MACRO_HALO_X = 2.0
export MACRO_HALO_Y = 1.08
export TAP_DISTANCE = 25
export TAPCELL_TCL = $(COMMON_DIR)/taps.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/after_pdn.tcl

# routing layers: the top up to M7, with M8 and M9 for power alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement, with the port buffers and the planned cells grouped by the level's script
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/after_global_place.tcl

# final report: M8 and M9 need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
