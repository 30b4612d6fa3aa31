# mre_lane settings from the clock tree on

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(COMMON_DIR)/backend.mk

# Route signals up to M5 only. M6 then holds the supply straps alone, and the top routes its
# horizontal buses over the partition on M6, since the band under the lanes has too few tracks
# for them.
export MAX_ROUTING_LAYER = M5
