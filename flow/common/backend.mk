# Layout settings from the clock tree on

# Time at SS and FF from here. Placement stays at SS alone. The SRAMs have one view, which serves
# both corners, and the top reads each partition's view of the corner.
SLOW_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
FAST_MACRO_LIBS ?= $(ADDITIONAL_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Repair hold to 15 ps (the placed stages keep 6). Extracted wires read up to 7 ps worse at FF
# than the global route's estimate, and the top's flat timing another 4 to 6 ps.
export HOLD_SLACK_MARGIN = 15

# Keep the buffers in timing repair. Setup repair took the port buffer off a scan input, and hold
# repair then left the path from the port to its first flop 4 ps short at FF.
export SKIP_BUFFER_REMOVAL = 1

# Clock tree of LVT BUFx12 cells, with the tool's own options from the make include
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 32 -sink_clustering_max_diameter 50 $(PNR_CTS_ARGS)

# Keep a fifth of each slew and capacitance limit in hand in the repair on global routes. Without
# it two long nets of the head came out of detailed routing at 339 and 369 ps against 320 at SS.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Set the routing layers again before global routing, because the floorplan stored those of
# placement and a level may route to fewer layers. The platform takes a quarter of each layer's
# tracks off, which left the partitions on M2 to M5 with 170 to 480 tracks of overflow while the
# detailed router closed them without violations.
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/routing_layers.tcl
export GRT_LAYER_ADJUSTMENT = 0.15

# Global route, with the antenna repair after it. The hook prints the slack at each corner, by
# which a run is judged before detailed routing.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill the rows with decap and filler cells of each flavour before detailed routing, so that the
# router sees them, because decap cells placed after routing can break spacing to wires. The
# repair after routing takes them out again, and the flow's own fill stage then fills the rows
# with filler cells alone (about 200,000 in the lane, 1,150,000 at the top).
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/fill.tcl
FILL_MASTERS = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export ROW_FILL_CELLS = $(foreach flavour,R L,$(addsuffix _ASAP7_75t_$(flavour),$(FILL_MASTERS)))
export FILL_CELLS = $(foreach flavour,R L,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# Repair timing once more on the extracted routes, by the tool's own hook from the make include.
# Without it the lane ended 0.03 ps short of hold at FF, and the top 55 ps short of setup at SS
# and 8 ps of hold at FF.
export POST_DETAIL_ROUTE_TCL = $(PNR_ROUTED_REPAIR_TCL)

# Seed the router so that runs repeat.
export OR_SEED = 1
