# mre_top timing repair on global routes

# Repair setup and hold on the global routes without the flow's repair_design pass, whose
# buffering of the long nets over the partitions had not ended after seven minutes.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(COMMON_DIR)/grt_report.tcl
