# Clock tree preparation of the 940 ps base revision

source $::env(BASE_DIR)/common/spare_flops.tcl
hold_spare_flops 0
source $::env(COMMON_DIR)/pre_cts.tcl
