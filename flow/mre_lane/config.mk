# mre_lane layout settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mre_lane
SRAMS = fakeram_256x64 fakeram7_128x64

# A 1:2 upright outline at 48%, because the port-up vector makes the lane wire-bound. The halo
# leaves 2 um of routing in front of each SRAM pin edge.
export OUTLINE_UTILIZATION = 48
export OUTLINE_ASPECT = 2.0
export MACRO_HALO_X = 2.0
export MACRO_HALO_Y = 1.08

include $(PROJECT_ROOT)/flow/common/config.mk
