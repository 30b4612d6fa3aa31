# Clock tree follow-up of the 940 ps base revision

source $::env(BASE_DIR)/common/spare_flops.tcl
hold_spare_flops 1
source $::env(COMMON_DIR)/post_cts.tcl
