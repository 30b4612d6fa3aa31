# mre_head layout settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = mre_head
SRAMS = fakeram7_256x34

# a square outline at 54%
export OUTLINE_UTILIZATION = 54
export OUTLINE_ASPECT = 1.0
export MACRO_HALO_X = 1.0
export MACRO_HALO_Y = 1.08

include $(PROJECT_ROOT)/flow/common/config.mk
