# mre_head settings of the 940 ps base revision

BASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BASE_DIR
include $(BASE_DIR)/common/partition.mk

# the released outline
export DIE_AREA = 0 0 70.200 70.200
export CORE_AREA = 1.080 2.160 69.120 68.040

# Keep rows 2 um clear beside the SRAMs and 3.24 um above and below them, where the wires from
# their pin channels fan out and turn round their corners. At 1.0 and 1.08 um the channels'
# mouths overflowed by two tracks, and at 2.16 um the rows under the SRAMs' corners by one.
export MACRO_HALO_X = 2.0
export MACRO_HALO_Y = 3.24
