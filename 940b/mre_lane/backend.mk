# mre_lane settings of the 940 ps base revision from the clock tree on

BASE_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(BASE_LEVEL_DIR)/../../flow/mre_lane/backend.mk
include $(BASE_LEVEL_DIR)/settings.mk

# fill of every flavour, since SLVT cells need SLVT fill beside them
export ROW_FILL_CELLS = $(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),$(FILL_MASTERS)))
export FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
