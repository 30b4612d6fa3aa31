# Timing repair on a routed level

# laypnr's repair_routed_timing extracts, repairs setup, hold and limits, routes the changes and
# extracts again, and keeps a round only where it gains. The flow sources this file after
# detailed routing (POST_DETAIL_ROUTE_TCL). The row fill comes out first to make room for the
# repair's cells, and the flow's fill stage then fills the rows again with filler cells alone.
remove_fillers
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts "routed repair: setup [worst_slack -max], hold [worst_slack -min]"
