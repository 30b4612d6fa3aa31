# mre_lane settings of the 940 ps base revision

BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BASE_DIR
include $(BASE_DIR)/common/partition.mk

# the released outline
export DIE_AREA = 0 0 84.132 168.480
export CORE_AREA = 1.080 2.160 83.052 166.320

# Keep rows 2.16 um clear above and below the SRAMs, so that no cell stands in the strip under
# the lowest two, which the wires from the south pins under them need.
export MACRO_HALO_Y = 2.16
