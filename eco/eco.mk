# Timing ECO rounds of both revisions

include tools/eco.mk

# Each round starts from the routed database of the round before it and writes a flow variant of
# its own beside base, so that base stays as the flow built it. At 975 ps the head takes one round
# on the flow's database. At 940 ps the first round of the head starts from that round, and those
# of the lane and the top from the flow's databases. ECO_HOME=build/eco_trial runs them on a copy.
ECO_PERIOD ?= 940
ECO_REVISION ?= $(ECO_PERIOD)
ECO_HOME ?= build
ECO_ROUNDS ?= 1
ECO_LANE_ROUND ?= $(ECO_ROUNDS)
ECO_HEAD_ROUND ?= $(ECO_ROUNDS)
ECO_PARTITIONS = mre_lane mre_head
ECO_LEVELS = $(ECO_PARTITIONS) mre_top

# The revision with pruning starts every level from the 940 ps revision's round.
eco_variant = eco$(ECO_REVISION)_$(1)
eco_start_variant = $(if $(filter $(PRUNING),$(ECO_REVISION)),$(REVISION_940),$(if $(and $(filter 940,$(ECO_PERIOD)),$(filter \
  mre_head,$(1))),$(REVISION_975),base))
eco_results = $(ECO_HOME)/$(1)/results/asap7/$(1)/$(if $(filter 0,$(2)),$(call eco_start_variant,$(1)),$(call eco_variant,$(2)))
eco_signoff = $(ECO_HOME)/eco_signoff/$(1)_$(if $(filter $(PRUNING),$(ECO_REVISION)),$(PRUNING)_)$(2)
eco_previous = $(shell echo $$(($(1) - 1)))

# Sign-off's parasitics of the round's start: the whole run's of the 975 ps revision, the round
# before's own run after that. The 975 ps round runs ahead of sign-off, so it reads the flow's own
# extraction at both corners.
eco_start_signoff = $(if $(filter $(PRUNING),$(ECO_REVISION)),build/signoff_940,build/signoff)
eco_parasitics = $(if $(filter 1,$(2)),$(eco_start_signoff)/$(1)/parasitics,$(call \
  eco_signoff,$(1),$(call eco_previous,$(2)))/parasitics)
eco_spef = $(if $(filter 975,$(ECO_PERIOD)),$(call results,$(1))/6_final.spef,$(call eco_parasitics,$(1),$(2))/$(3).spef)

# The head's path from ing0_valid passes the top's sign-off on the head's view, but flat timing
# misses it by 15.3 ps at 975 ps, behind the top's port buffer and a hold buffer. Its own slack
# must gain that and a margin at 975 ps, and the 940 ps round starts with that gain.
ECO_FOCUS_975_mre_head = ing0_valid 20

# Routing layers as the level's backend.mk sets them. The filler cells take every flavour,
# because the filler placement fills next to each flavour with its own.
eco_max_layer = $(if $(filter mre_top,$(1)),M7,M5)
ECO_FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# At the top, the partitions' views and GDS of their last rounds; round 0 is the flow's own
eco_round_of = $(ECO_$(if $(filter mre_lane,$(1)),LANE,HEAD)_ROUND)
eco_view_file = $(abspath $(if $(and $(filter 0,$(3)),$(filter-out $(PRUNING),$(ECO_REVISION))),build/$(1)/views,$(call \
  eco_results,$(1),$(3))/views)/$(1)_$(2).lib)
eco_view_libs = $(foreach level,$(ECO_PARTITIONS),$(call eco_view_file,$(level),$(1),$(call eco_round_of,$(level))))
eco_partition_gds = $(foreach level,$(ECO_PARTITIONS),$(abspath $(call eco_results,$(level),$(call eco_round_of,$(level)))/6_final.gds))

# Round $(2) of level $(1): edits, route, fill, database, DEF and netlist, then the GDS by the
# flow's own merge of that variant. The first round of a level counts the frozen cells, and later
# rounds are given that count.
define eco_round
mkdir -p $(call eco_results,$(1),$(2)) $(ECO_HOME)/$(1)/logs/asap7/$(1)/$(call eco_variant,$(2))
$(call pnr_script,eco/round.tcl,ECO_LEVEL=$(1) ECO_START_DB=$(call eco_results,$(1),$(call eco_previous,$(2)))/6_final.odb \
  ECO_OUTPUT=$(call eco_results,$(1),$(2)) CORE_PERIOD=$(ECO_PERIOD) $(call eco_patch_settings,$(1),$(2)) \
  ECO_SS_SPEF=$(call eco_spef,$(1),$(2),SS) ECO_FF_SPEF=$(call eco_spef,$(1),$(2),FF) \
  ECO_MIN_LAYER=M2 ECO_MIN_CLOCK_LAYER=M4 ECO_MAX_LAYER=$(call eco_max_layer,$(1)) ECO_LAYER_ADJUSTMENT=0.15 \
  ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FOCUS="$(ECO_FOCUS_$(ECO_PERIOD)_$(1))" \
  ECO_SETUP_REPAIR_ARGS="$(PNR_ECO_SETUP_REPAIR_ARGS)" ECO_HOLD_REPAIR_ARGS="$(PNR_ECO_HOLD_REPAIR_ARGS)" \
  LIBERTY_COPIES=$(LIBERTY_COPIES) TIMER_TCL=$(PNR_SIGNOFF_TIMER_TCL) \
  ECO_FROZEN_CELLS=$(if $(filter 1,$(2)),,$$(awk '/^frozen_cells/ {print $$2}' $(call eco_results,$(1),1)/round.txt)) \
  $(if $(filter mre_top,$(1)),ECO_SLOW_VIEW_LIBS="$(call eco_view_libs,slow)" ECO_FAST_VIEW_LIBS="$(call eco_view_libs,fast)")) \
  > $(call eco_results,$(1),$(2))/round.log 2>&1 || { tail -20 $(call eco_results,$(1),$(2))/round.log; exit 1; }
$(call orfs,$(1),do-gds WORK_HOME=$(abspath $(ECO_HOME)/$(1)) FLOW_VARIANT=$(call eco_variant,$(2)) \
  ASAP7_USE_VT="RVT LVT SLVT" $(if $(filter mre_top,$(1)),ADDITIONAL_GDS="$(call eco_partition_gds)"),backend) \
  > $(call eco_results,$(1),$(2))/gds.log 2>&1 || { tail -20 $(call eco_results,$(1),$(2))/gds.log; exit 1; }
cat $(call eco_results,$(1),$(2))/round.txt
endef

# Slow, typical and fast views of a partition's round, one corner a session
define eco_views
$(foreach corner,fast typical slow,$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=$(corner) \
  CORE_PERIOD=$(ECO_PERIOD) FINAL_DB=$(call eco_results,$(1),$(2))/6_final.odb VIEW_TIMING_ONLY=1 \
  VIEW_DIR=$(abspath $(call eco_results,$(1),$(2))/views)) > $(call eco_results,$(1),$(2))/views_$(corner).log 2>&1 \
  || { tail -20 $(call eco_results,$(1),$(2))/views_$(corner).log; exit 1; }
)
endef

# Timing of a level's database at 940 ps, SS then FF, one corner a session
ECO_MEASURE_ROUND ?= 0
define eco_measure
mkdir -p $(ECO_HOME)/eco_measure
$(foreach corner,SS FF,$(call pnr_script,eco/measure.tcl,ECO_LEVEL=$(1) ECO_CORNER=$(corner) ECO_MODE=func \
  CORE_PERIOD=$(ECO_PERIOD) ECO_DB=$(call eco_results,$(1),$(2))/6_final.odb \
  ECO_SPEF=$(call eco_parasitics,$(1),$(call eco_next,$(2)))/$(corner).spef ECO_OUTPUT=$(ECO_HOME)/eco_measure/$(1)_$(2)_$(corner) \
  LIBERTY_COPIES=$(LIBERTY_COPIES) TIMER_TCL=$(PNR_SIGNOFF_TIMER_TCL) \
  $(if $(filter mre_top,$(1)),ECO_VIEW_LIBS="$(call eco_view_libs_measured,$(corner))")) \
  > $(ECO_HOME)/eco_measure/$(1)_$(2)_$(corner).log 2>&1 || { tail -20 $(ECO_HOME)/eco_measure/$(1)_$(2)_$(corner).log; exit 1; }
cat $(ECO_HOME)/eco_measure/$(1)_$(2)_$(corner).txt
)
endef
eco_next = $(shell echo $$(($(1) + 1)))
eco_view_libs_measured = $(foreach level,$(ECO_PARTITIONS),$(call eco_view_file,$(level),$(if $(filter SS,$(1)),slow,fast),$(if \
  $(filter 0,$(ECO_MEASURE_ROUND)),0,$(call eco_round_of,$(level)))))

# The 975 ps revision: the head's round, its views, and the top's GDS merged again with the head's
# new layout. The top's database stays as the flow routed it, on the head's frozen abstract.
REVISION_975 = eco975_1
revision_975_results = build/$(1)/results/asap7/$(1)/$(if $(filter mre_head,$(1)),$(REVISION_975),base)
revision_975_views = $(if $(filter mre_head,$(1)),$(call revision_975_results,$(1))/views,build/$(1)/views)
revision_975_gds = $(if $(filter mre_lane,$(1)),build/mre_lane/final.gds,build/$(1)/results/asap7/$(1)/$(REVISION_975)/6_final.gds)

.PHONY: eco-975
eco-975: $(SEQ_LIBS)
	$(MAKE) ECO_PERIOD=975 eco-round-mre_head-1
	mkdir -p $(dir $(call revision_975_gds,mre_top)) build/mre_top/logs/asap7/mre_top/$(REVISION_975)
	ln -sfn $(abspath $(call results,mre_top))/6_final.def $(dir $(call revision_975_gds,mre_top))6_final.def
	$(call orfs,mre_top,do-gds WORK_HOME=$(abspath build/mre_top) FLOW_VARIANT=$(REVISION_975) \
	  ADDITIONAL_GDS="$(abspath $(foreach level,$(PARTITIONS),$(call revision_975_gds,$(level))))",backend) \
	  > $(dir $(call revision_975_gds,mre_top))gds.log 2>&1 || { tail -20 $(dir $(call revision_975_gds,mre_top))gds.log; exit 1; }

.PHONY: eco $(foreach level,$(ECO_LEVELS),eco-measure-$(level) eco-$(level))

# measure a level's database at 940 ps: the frozen one, or round N with ECO_MEASURE_ROUND=N
$(foreach level,$(ECO_LEVELS),eco-measure-$(level)): eco-measure-%: $(SEQ_LIBS)
	$(call eco_measure,$*,$(ECO_MEASURE_ROUND))

# Rounds of one level, as targets eco-round-LEVEL-N, each judged by sign-off's frozen and timing
# checks before the next round reads its parasitics. In the revision with pruning a round before
# the last is not judged on its own: sign-off only extracts it for the next round.
eco_before_next = $(if $(filter $(PRUNING),$(ECO_REVISION)),parasitics,signoff)
eco_signoff_vars = -D round=$(call eco_results,$(1),$(2)) $(if $(filter mre_top,$(1)), \
  -D lane_round=$(call eco_results,mre_lane,$(ECO_LANE_ROUND)) -D head_round=$(call eco_results,mre_head,$(ECO_HEAD_ROUND)))
define eco_level_rules
.PHONY: eco-round-$(1)-$(2) eco-signoff-$(1)-$(2) eco-parasitics-$(1)-$(2)
eco-round-$(1)-$(2): $(SEQ_LIBS) $(if $(filter 1,$(2)),,eco-$(eco_before_next)-$(1)-$(call eco_previous,$(2)))
	$$(call eco_round,$(1),$(2))
	$(if $(filter mre_top,$(1)),,$$(call eco_views,$(1),$(2)))

eco-signoff-$(1)-$(2): eco-round-$(1)-$(2)
	$(SIGNOFF) run signoff/$(1)_$(ECO_REVISION).toml $(call eco_signoff_vars,$(1),$(2)) \
	  --only frozen,timing --out $(call eco_signoff,$(1),$(2))

eco-parasitics-$(1)-$(2): eco-round-$(1)-$(2)
	$(SIGNOFF) run signoff/$(1)_$(ECO_REVISION).toml $(call eco_signoff_vars,$(1),$(2)) \
	  --only parasitics --out $(call eco_signoff,$(1),$(2))
endef
ECO_ROUND_NUMBERS = 1 2 3
$(foreach level,$(ECO_LEVELS),$(foreach round,$(ECO_ROUND_NUMBERS),$(eval $(call eco_level_rules,$(level),$(round)))))

# every level's rounds in order: lane, head, then the top on the partitions' new views
$(foreach level,$(ECO_LEVELS),eco-$(level)): eco-%:
	$(MAKE) eco-signoff-$*-$(ECO_ROUNDS)
eco-mre_top: eco-mre_lane eco-mre_head
eco: eco-mre_top

# the rounds' changes against the budget, from sign-off's frozen figures
.PHONY: check-eco-budget check-eco-budget-case
# The head's 975 ps round is judged by that revision's whole sign-off run, against the flow's
# database, and its 940 ps rounds against the 975 ps revision.
check-eco-budget:
	python3 scripts/check_eco_budget.py --level mre_head_975 build/signoff/mre_head/report.json build/signoff/mre_head/report.json \
	  $(foreach level,$(ECO_LEVELS),--level $(level) \
	  build/signoff/$(level)/report.json $(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(call eco_signoff,$(level),$(round))/report.json))

check-eco-budget-case:
	bash tests/cases/eco_budget/run_cases.sh
