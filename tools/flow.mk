# Tool command lines of the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# Synthesize level $(1) with black boxes $(2); the log stays in build/synth.
define synthesize
mkdir -p build/synth
$(SYNTH_EXE) tools/synth.tcl $(1) $(call file_list,$(1)) constraints/$(1).sdc build/synth \
  flow/common/dont_use.txt "$(VT_FLAVOURS)" $(2) > build/synth/$(1).log 2>&1 \
  || { tail -30 build/synth/$(1).log; exit 1; }
tail -3 build/synth/$(1).log
endef

# OpenROAD-flow-scripts for level $(1) on the place-and-route tool, for the make targets $(2).
# Synthesis is done already, so its two results are marked as old and never remade.
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(abspath $(call results,$(1)))/1_2_yosys.v \
  -o $(abspath $(call results,$(1)))/1_2_yosys.sdc \
  $(2)
endef

# a script of the place-and-route tool, with the environment variables $(2)
define pnr_script
env $(2) $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1)
endef
