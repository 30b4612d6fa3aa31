# Timing repair on a routed level

# laypnr's repair_routed_timing extracts, repairs setup, hold and limits, routes the changes and
# extracts again, and keeps a round only where it gains. The flow sources this file after
# detailed routing (POST_DETAIL_ROUTE_TCL). The row fill comes out first to make room for the
# repair's cells, and the flow's fill stage then fills the rows again with filler cells alone.
# PNR_ROUTED_REPAIR_ARGS adds a level's own options, and ROUTED_REPAIR_AFTER_TCL a level's own
# script after the repair.
remove_fillers
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] {*}$::env(PNR_ROUTED_REPAIR_ARGS)
puts "routed repair: setup [worst_slack -max], hold [worst_slack -min]"
if {[info exists ::env(ROUTED_REPAIR_AFTER_TCL)] && $::env(ROUTED_REPAIR_AFTER_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_AFTER_TCL)
}
