# Equivalence of the netlists against the RTL

SYNTH_EXE ?= gatesyn
EQUIV_EXE ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
VT_FLAVOURS ?= RVT LVT
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_MODE ?= settled
EQUIV_SYNTH_DIR ?= build/synth
EQUIV_PLACE_DIR ?= build

# The checker refuses a path through a symbolic link, and build/ is one.
EQUIV_DIR = $(realpath build)/equiv

EQUIV_SRAMS_mre_lane = fakeram_256x64 fakeram7_128x64
EQUIV_SRAMS_mre_head = fakeram7_256x34
EQUIV_CLOCKS_mre_lane = core_clk
EQUIV_CLOCKS_mre_head = core_clk
EQUIV_CLOCKS_mre_top = core_clk axi_clk

# The top's netlists hold the hardened partitions as cells without contents, so the reference
# boxes them too.
EQUIV_BOXES_mre_top = mre_head mre_lane

# Run one job: level $(1), kind $(2), netlist $(3), held inputs $(4), ports taken off both sides $(5).
define equiv_job
mkdir -p build/equiv
env EQUIV_DIR=$(EQUIV_DIR) EQUIV_MODE=$(EQUIV_MODE) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
  $(if $(EQUIV_FILE_LIST),EQUIV_FILE_LIST=$(EQUIV_FILE_LIST)) \
  VT_FLAVOURS="$(VT_FLAVOURS)" FLOW_HOME=$(FLOW_HOME) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
  bash tools/equiv/run_job.sh $(1) $(2) $(3) $(EQUIV_SYNTH_DIR)/$(1).stages \
  "$(EQUIV_SRAMS_$(1))" "$(EQUIV_CLOCKS_$(1))" "$(4)" "$(5)" "$(EQUIV_BOXES_$(1))"
endef

EQUIV_LEVELS = mre_lane mre_head mre_top

.PHONY: $(foreach level,$(EQUIV_LEVELS),equiv-$(level) equiv-synth-$(level) equiv-place-$(level))

$(foreach level,$(EQUIV_LEVELS),$(eval equiv-$(level): equiv-synth-$(level) equiv-place-$(level)))

# the synthesized netlist, before scan
$(addprefix equiv-synth-,$(EQUIV_LEVELS)): equiv-synth-%: $(EQUIV_SYNTH_DIR)/%.v
	$(call equiv_job,$*,synth,$(EQUIV_SYNTH_DIR)/$*.v,,)

# The placed netlist carries the stitched chains: hold scan_en at 0 and take the scan outputs off.
$(addprefix equiv-place-,$(EQUIV_LEVELS)): equiv-place-%: $(EQUIV_PLACE_DIR)/%/place.v
	$(call equiv_job,$*,place,$(EQUIV_PLACE_DIR)/$*/place.v,scan_en=0,scan_out)

# The netlist of a timing ECO round, chains as placed: round EQUIV_ECO_ROUND towards 940 ps, or
# the variant that EQUIV_ECO_VARIANT names (eco975_1, the head's round at 975 ps). A round may
# swap cells to SLVT, so the libraries of every flavour are read.
EQUIV_ECO_ROUND ?= 1
EQUIV_ECO_VARIANT ?= eco940_$(EQUIV_ECO_ROUND)
.PHONY: $(foreach level,$(EQUIV_LEVELS),equiv-eco-$(level))
$(addprefix equiv-eco-,$(EQUIV_LEVELS)): equiv-eco-%:
	$(MAKE) --no-print-directory VT_FLAVOURS="RVT LVT SLVT" equiv-eco-job-$*

$(addprefix equiv-eco-job-,$(EQUIV_LEVELS)): equiv-eco-job-%:
	$(call equiv_job,$*,$(EQUIV_ECO_VARIANT),build/$*/results/asap7/$*/$(EQUIV_ECO_VARIANT)/6_final.v,scan_en=0,scan_out)

# A mutant that sign-off's draw leaves alive, proved against the RTL at the top's ports. The top
# is synthesized again with the edit tests/cases/mutants/EQUIV_MUTANT.sed applied to a copy of one
# source, and that netlist is checked as the synthesized one is.
EQUIV_MUTANT ?= counter_gate_110
mutant_dir = build/equiv_mutant/$(1)
define mutant_netlist
env SYNTH_EXE=$(SYNTH_EXE) VT_FLAVOURS="$(VT_FLAVOURS)" MUTANT_BOXES="$(EQUIV_MUTANT_BOXES)" \
  bash tools/equiv/mutant_netlist.sh tests/cases/mutants/$(1).sed $(call mutant_dir,$(1))
endef

# A mutant inside the head is proved with the head synthesized into the top and left open in the
# reference (EQUIV_MUTANT_BOXES=mre_lane), with the head's SRAM among the libraries.
EQUIV_MUTANT_BOXES ?= mre_head mre_lane
.PHONY: equiv-mutant equiv-mutant-case
equiv-mutant: EQUIV_BOXES_mre_top = $(EQUIV_MUTANT_BOXES)
equiv-mutant: EQUIV_SRAMS_mre_top = $(if $(filter mre_head,$(EQUIV_MUTANT_BOXES)),,fakeram7_256x34)
equiv-mutant: EQUIV_SYNTH_DIR = $(call mutant_dir,$(EQUIV_MUTANT))/synth
equiv-mutant:
	$(call mutant_netlist,$(EQUIV_MUTANT))
	$(call equiv_job,mre_top,mutant_$(EQUIV_MUTANT),$(EQUIV_SYNTH_DIR)/mre_top.v,,)

# The proof must find counter 2 not cleared by a core reset when its enable loses the reset term.
equiv-mutant-case: EQUIV_SYNTH_DIR = $(call mutant_dir,counter_reset_lost)/synth
equiv-mutant-case:
	$(call mutant_netlist,counter_reset_lost)
	$(call equiv_job,mre_top,mutant_counter_reset_lost,$(EQUIV_SYNTH_DIR)/mre_top.v,,); status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-mutant-case: counter_reset_lost rejected as expected"; \
	else echo "equiv-mutant-case: counter_reset_lost NOT rejected (exit $$status), FAIL"; exit 1; fi

# The 940 ps revision with pruning: each changed level's last round against the changed RTL, and
# against the frozen RTL, which must fail. The reference is written from the changed copy's file
# list, with the synthesis stages of the changed netlist as hints.
.PHONY: $(foreach level,$(PRUNING_LEVELS),equiv-940p-$(level) equiv-940p-frozen-$(level))
$(foreach level,$(PRUNING_LEVELS),equiv-940p-$(level) equiv-940p-frozen-$(level)): equiv-940p-%: $(PRUNING_SOURCES)/applied
	$(MAKE) --no-print-directory VT_FLAVOURS="RVT LVT SLVT" equiv-940p-job-$*

$(foreach level,$(PRUNING_LEVELS),equiv-940p-job-$(level)): equiv-940p-job-%: $(PRUNING_HOME)/%.f
	$(MAKE) --no-print-directory EQUIV_FILE_LIST=$(PRUNING_HOME)/$*.f EQUIV_SYNTH_DIR=$(PRUNING_HOME)/synth \
	  equiv-940p-run-$*

$(foreach level,$(PRUNING_LEVELS),equiv-940p-run-$(level)): equiv-940p-run-%:
	$(call equiv_job,$*,$(PRUNING)_changed,$(call pruning_results,$*)/6_final.v,scan_en=0,scan_out)

$(foreach level,$(PRUNING_LEVELS),equiv-940p-job-frozen-$(level)): equiv-940p-job-frozen-%:
	$(call equiv_job,$*,$(PRUNING)_frozen,$(call pruning_results,$*)/6_final.v,scan_en=0,scan_out); status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv-940p: $* differs from the frozen RTL, as it must"; \
	else echo "equiv-940p: $* NOT found different from the frozen RTL (exit $$status), FAIL"; exit 1; fi

# The 940 ps base revision: each level's final netlist, the top's after its post-route stage,
# against the revision's own RTL, with the revision's synthesis stages as hints. Spare cells have
# no counterpart in the RTL.
.PHONY: $(foreach level,$(EQUIV_LEVELS),equiv-940b-$(level))
$(foreach level,$(EQUIV_LEVELS),equiv-940b-$(level)): equiv-940b-%: $(BASE_SOURCES)/applied $(BASE_HOME)/%.f
	$(MAKE) --no-print-directory VT_FLAVOURS="RVT LVT SLVT" EQUIV_FILE_LIST=$(BASE_HOME)/$*.f \
	  EQUIV_SYNTH_DIR=$(BASE_HOME)/synth equiv-940b-run-$*

$(foreach level,$(EQUIV_LEVELS),equiv-940b-run-$(level)): equiv-940b-run-%:
	$(call equiv_job,$*,$(BASE),$(call base_final,$*)/6_final.v,scan_en=0,scan_out)

# The metal-only trial of the 940 ps base revision at the top: its routed netlist against the
# version-3 RTL, with that RTL's own synthesis stages as hints, and against the revision's own RTL,
# which must differ at ID bit 8 alone.
.PHONY: equiv-940b-trial equiv-940b-trial-frozen equiv-940b-trial-run equiv-940b-trial-frozen-run
equiv-940b-trial: $(TRIAL_SOURCES)/applied $(TRIAL_HOME)/mre_top.f $(TRIAL_HOME)/synth/mre_top.v
	$(MAKE) --no-print-directory VT_FLAVOURS="RVT LVT SLVT" EQUIV_FILE_LIST=$(TRIAL_HOME)/mre_top.f \
	  EQUIV_SYNTH_DIR=$(TRIAL_HOME)/synth equiv-940b-trial-run

equiv-940b-trial-frozen: $(BASE_SOURCES)/applied $(BASE_HOME)/mre_top.f
	$(MAKE) --no-print-directory VT_FLAVOURS="RVT LVT SLVT" EQUIV_FILE_LIST=$(BASE_HOME)/mre_top.f \
	  EQUIV_SYNTH_DIR=$(BASE_HOME)/synth equiv-940b-trial-frozen-run

equiv-940b-trial-run:
	$(call equiv_job,mre_top,$(BASE)_$(TRIAL),$(TRIAL_HOME)/6_final.v,scan_en=0,scan_out)

equiv-940b-trial-frozen-run:
	$(call equiv_job,mre_top,$(BASE)_$(TRIAL)_frozen,$(TRIAL_HOME)/6_final.v,scan_en=0,scan_out); status=$$?; \
	report=$(EQUIV_DIR)/mre_top/$(BASE)_$(TRIAL)_frozen/report.json; \
	if [ $$status -eq 1 ] && python3 -c 'import json, sys; why = json.load(open(sys.argv[1]))["why"]; \
	  print("equiv-940b-trial:", why); sys.exit(not why.startswith("the designs differ at s_axi_rdata[8] "))' $$report; then \
	  echo "equiv-940b-trial: the trial differs from the revision's RTL at s_axi_rdata[8], as it must"; \
	else echo "equiv-940b-trial: the trial is NOT found different from the revision's RTL at ID bit 8 (exit $$status), FAIL"; \
	  exit 1; fi
