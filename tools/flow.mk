# Tool command lines of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesize level $(1) with black boxes $(2); the log stays in build/synth.
define synthesize
mkdir -p build/synth
$(SYNTH_EXE) tools/synth.tcl $(1) $(call file_list,$(1)) constraints/$(1).sdc build/synth \
  flow/common/dont_use.txt "$(VT_FLAVOURS)" $(2) > build/synth/$(1).log 2>&1 \
  || { tail -30 build/synth/$(1).log; exit 1; }
tail -3 build/synth/$(1).log
endef

# Synthesize level $(1) from the file list $(2) into the folder $(3), with black boxes $(4)
define synthesize_from
mkdir -p $(3)
$(SYNTH_EXE) tools/synth.tcl $(1) $(2) constraints/$(1).sdc $(3) flow/common/dont_use.txt "$(VT_FLAVOURS)" $(4) \
  > $(3)/$(1).log 2>&1 || { tail -30 $(3)/$(1).log; exit 1; }
tail -3 $(3)/$(1).log
endef

# Options of the tool's own tree builder, which the clock tree stage appends: bound the skew
# that it may spend on slack (ps).
PNR_CTS_ARGS = -max_skew 30

# the tool's own repair on extracted parasitics, a hook after detailed routing
PNR_ROUTED_REPAIR_TCL = $(abspath tools/routed_repair.tcl)

# the tool's own timer settings for the routed report and later ECO scripts, so that these read
# as sign-off does
PNR_SIGNOFF_TIMER_TCL = $(abspath tools/signoff_timer.tcl)

# At the top, the default three rounds left slew misses on the port-up taps under the lanes, where
# a round that mended them was taken back for its setup cost: give it the rounds for limits and
# near misses too.
PNR_ROUTED_REPAIR_ARGS_mre_top = -more_rounds -all_gains

# OpenROAD-flow-scripts for level $(1) on the place-and-route tool, for the make targets $(2),
# with the settings flow/$(1)/$(3).mk (config.mk if none is named). Synthesis is done already, so
# its two results are marked as old and never remade.
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/$(or $(3),config).mk) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(or $(FLOW_THREADS_$(1)),$(FLOW_THREADS)) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
  PNR_ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR_TCL) PNR_ROUTED_REPAIR_ARGS="$(PNR_ROUTED_REPAIR_ARGS_$(1))" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(abspath $(call results,$(1)))/1_2_yosys.v \
  -o $(abspath $(call results,$(1)))/1_2_yosys.sdc \
  $(2)
endef

# a script of the place-and-route tool, with the environment variables $(2)
define pnr_script
env $(2) $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1)
endef

# Excerpts of the routed report $(2) (report, then the tool's own log) and the stage logs of the
# results folder $(3), for level $(1)
define route_excerpts
sh tools/route_excerpts.sh $(1) $(2) $(3)
endef

# Synthesize level $(1) from the file list $(2) with the constraints $(3) into the folder $(4), in
# the flavours $(5), with black boxes $(6): a build variant of its own
define synthesize_variant
mkdir -p $(4)
$(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) flow/common/dont_use.txt "$(5)" $(6) \
  > $(4)/$(1).log 2>&1 || { tail -30 $(4)/$(1).log; exit 1; }
tail -3 $(4)/$(1).log
endef

# OpenROAD-flow-scripts with the settings file $(1), whose results folder is $(2), on $(3) threads,
# for the make targets $(4), with the routed repair's arguments $(5): a build variant of its own.
# Its netlist and constraints are copied into the results folder first and marked as old.
define orfs_variant
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(3) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
  PNR_ROUTED_REPAIR_TCL=$(PNR_ROUTED_REPAIR_TCL) PNR_ROUTED_REPAIR_ARGS="$(5)" \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(abspath $(2))/1_2_yosys.v \
  -o $(abspath $(2))/1_2_yosys.sdc \
  $(4)
endef
