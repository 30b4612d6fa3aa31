# mre_head layout settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mre_head
SRAMS = fakeram7_256x34

# A square die at 54% or a little under. The SRAMs stand on the 2.16 um grid that keeps their M4
# pins on track, so a side of 1.08 um over a multiple of 2.16 um hangs them 2.28 um under the north
# edge, within the floorplan's 3.3 um. Other sides leave them up to 4.3 um under it.
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.0
export OUTLINE_SQUARE_STEP = 2.16
export OUTLINE_SQUARE_OFFSET = 1.08
export MACRO_HALO_X = 1.0
export MACRO_HALO_Y = 1.08

include $(PROJECT_ROOT)/flow/common/config.mk
