# Timing ECO rounds for the 940 ps grade

# Each round starts from the routed database of the round before it, the first from the frozen
# 975 ps database (base), and writes a flow variant of its own beside base, so that base stays as
# the flow built it. ECO_HOME=build/eco_trial runs the rounds on a copy.
ECO_PERIOD = 940
ECO_HOME ?= build
ECO_ROUNDS ?= 1
ECO_LANE_ROUND ?= $(ECO_ROUNDS)
ECO_HEAD_ROUND ?= $(ECO_ROUNDS)
ECO_PARTITIONS = mre_lane mre_head
ECO_LEVELS = $(ECO_PARTITIONS) mre_top

eco_variant = eco$(ECO_PERIOD)_$(1)
eco_results = $(ECO_HOME)/$(1)/results/asap7/$(1)/$(if $(filter 0,$(2)),base,$(call eco_variant,$(2)))
eco_signoff = $(ECO_HOME)/eco_signoff/$(1)_$(2)
eco_previous = $(shell echo $$(($(1) - 1)))

# Sign-off's parasitics of the round's start: the whole run's for the frozen database, the round
# before's own run after that
eco_parasitics = $(if $(filter 1,$(2)),build/signoff/$(1)/parasitics,$(call eco_signoff,$(1),$(call eco_previous,$(2)))/parasitics)

# At the top, the partitions' views and GDS of their last rounds; round 0 is the flow's own
eco_round_of = $(ECO_$(if $(filter mre_lane,$(1)),LANE,HEAD)_ROUND)
eco_view_file = $(abspath $(if $(filter 0,$(3)),build/$(1)/views,$(call eco_results,$(1),$(3))/views)/$(1)_$(2).lib)
eco_view_libs = $(foreach level,$(ECO_PARTITIONS),$(call eco_view_file,$(level),$(1),$(call eco_round_of,$(level))))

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

.PHONY: $(foreach level,$(ECO_LEVELS),eco-measure-$(level))

# measure a level's database at 940 ps: the frozen one, or round N with ECO_MEASURE_ROUND=N
$(foreach level,$(ECO_LEVELS),eco-measure-$(level)): eco-measure-%: $(SEQ_LIBS)
	$(call eco_measure,$*,$(ECO_MEASURE_ROUND))

