# mre_top clock tree follow-up of the 940 ps base revision

# Repair setup alone on the tree's placement estimates. Hold waits for the global routes, on which
# the top's registers take the clock some 70 ps later than these estimates give, so that hold
# buffers put in here were not needed on the routed top.
set ::env(HOLD_SLACK_MARGIN) -1000
source $::env(BASE_DIR)/common/spare_flops.tcl
hold_spare_flops 1
source $::env(LEVEL_DIR)/balance_cts.tcl
