# mre_top layout settings of the 940 ps base revision

BASE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BASE_LEVEL_DIR)/../../flow/mre_top/config.mk
include $(BASE_LEVEL_DIR)/settings.mk
