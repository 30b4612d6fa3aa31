# Kuantan-MRE

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS = mre_lane mre_head mre_top
SIGNOFF ?= signoff

include flow/flow.mk
include eco/pruning.mk
include 940b/revision.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff/handoff.mk

.PHONY: help ci ci-layout ci-checks function early signoff signoff-released signoff-940 check-floorplan-cases check-global-place-cases docs

help:
	@echo "make ci                 the checks that run on every landing"
	@echo "make signoff            every revision: every level to GDS at 975 ps with the head's round, by ECO at 940 ps,"
	@echo "                        and by a functional ECO at 940 ps with pruning, signed off whole, and the own checks"
	@echo "make signoff-940        the 940 ps revision by ECO rounds, signed off whole, flat and IR checks"
	@echo "make signoff-940p       the 940 ps revision with pruning: patch, rounds, proofs, checks, sign-off"
	@echo "make signoff-940b       the 940 ps base revision: its own layout of every level, proofs, checks, sign-off"
	@echo "make eco-940p-trial     the pruning rounds of the lane and the top on a copy, for the cell count"
	@echo "make sim-verilator-all  every testbench run on the RTL"
	@echo "make place-LEVEL        synthesis and layout of a level through placement"
	@echo "make report-LEVEL       placed timing, cell counts and flavour shares"
	@echo "make early              early sign-off of every level"
	@echo "make check-floorplan-LEVEL  floorplan and scan targets of a placed level"
	@echo "make eco-measure-LEVEL  routed timing of a level at 940 ps"
	@echo "make eco-975            the head's timing round at 975 ps, and the top's GDS with it"
	@echo "make eco                timing ECO rounds towards 940 ps, lane, head, then top"
	@echo "make handoff            every level's views for integration in build/handoff/975"
	@echo "                        (HANDOFF_REVISION=940 or 940p from the last ECO rounds)"

# lock, design, bench and coverage at every level; mutants over every module, through the top
function:
	for level in mre_lane mre_head; do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage --out build/signoff/$$level.function || exit 1; \
	done
	$(SIGNOFF) run signoff/mre_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/mre_top.function

# constraints and taps before routing: the placed lane, the netlists of head and top
early: place-mre_lane views-mre_lane synth-mre_head synth-mre_top
	$(SIGNOFF) run signoff/mre_lane.toml --early build/mre_lane/place.def --out build/signoff/mre_lane.early
	$(SIGNOFF) run signoff/mre_head.toml --early build/synth/mre_head.v --out build/signoff/mre_head.early
	$(SIGNOFF) run signoff/mre_top.toml --early build/synth/mre_top.v --out build/signoff/mre_top.early

# global placement: unconstrained endpoints, constraints that match nothing, illegal macros, open supplies
PLACE_CHECK = PLACE_CHECK_RUN="$(PNR_EXE) -threads $(FLOW_THREADS) -exit" FLOW_HOME=$(FLOW_HOME)
check-global-place-%: global-place-%
	$(PLACE_CHECK) PLACED_DB=$(call results,$*)/3_3_place_gp.odb bash scripts/check_global_place.sh $*

# the global placement check must reject each bad input
check-global-place-cases: global-place-mre_lane
	$(PLACE_CHECK) PLACED_DB=$(call results,mre_lane)/3_3_place_gp.odb bash tests/cases/global_place/run_cases.sh mre_lane

# the floorplan check must reject each bad input
check-floorplan-cases:
	bash tests/cases/floorplan/run_cases.sh

ci-layout: check-global-place-mre_lane check-global-place-cases place-mre_lane equiv-mre_lane early report-mre_lane check-floorplan-mre_lane

ci-checks: check-floorplan-cases check-latency check-latency-case check-xprop check-xprop-case check-vt-cases check-ir-split-case \
    check-scan-mre_lane check-scan-cases-mre_lane check-handoff-case check-handoff-pins-case

ci: function function-940p function-940b ci-layout ci-checks

# Every level from the sources to GDS, the head's timing round at 975 ps, each level signed off
# whole in turn with its figures recorded, then the flow's routed timing against sign-off's, the
# partition boundaries, the own checks, the 940 ps revisions from these databases, and the 940 ps
# base revision from its own layout. That layout reads nothing that the released revisions build,
# so it runs beside them from the start, with its log in build/logs; its sign-off runs after
# theirs, so that one whole sign-off runs at a time.
SIGNOFF_RECORD ?= --record
signoff:
	$(MAKE) $(SEQ_LIBS)
	mkdir -p build/logs
	$(MAKE) layout-940b > build/logs/layout-940b.log 2>&1 & layout=$$!; \
	$(MAKE) signoff-released; status=$$?; \
	wait $$layout; echo "layout-940b: exit $$?, log build/logs/layout-940b.log"; tail -5 build/logs/layout-940b.log; \
	$(MAKE) signoff-940b || status=1; \
	exit $$status

# the released revisions: 975 ps, 940 ps and 940 ps with pruning
signoff-released:
	$(MAKE) final-mre_lane views-mre_lane final-mre_head views-mre_head final-mre_top
	$(MAKE) eco-975
	$(MAKE) place-mre_lane place-mre_head place-mre_top report-mre_lane report-mre_head report-mre_top
	status=0; \
	for level in mre_lane mre_head mre_top; do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_RECORD) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) equiv-eco-mre_head EQUIV_ECO_VARIANT=$(REVISION_975) || status=1; \
	$(MAKE) report-final-mre_lane report-final-mre_head report-final-mre_top check-flow-signoff || status=1; \
	$(MAKE) report-boundary || status=1; \
	$(MAKE) -k check-own || status=1; \
	$(MAKE) -k check-own-cases || status=1; \
	$(MAKE) signoff-940 || status=1; \
	$(MAKE) signoff-940p || status=1; \
	exit $$status

# The 940 ps revision: the ECO rounds from the frozen 975 ps databases, the rounds' netlists against
# the RTL and the 4% budget, each level signed off whole in turn with its figures recorded, then flat
# timing and the IR-drop split of that revision.
SIGNOFF_940 = build/signoff_940
signoff-940:
	$(MAKE) eco
	status=0; \
	$(MAKE) equiv-eco-mre_lane equiv-eco-mre_head equiv-eco-mre_top check-eco-budget || status=1; \
	for level in mre_lane mre_head mre_top; do \
	  $(SIGNOFF) run signoff/$${level}_940.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_940)/$$level || status=1; \
	done; \
	CORE_PERIOD=940 $(FLAT_CHECK) --folders scripts/targets/flat_940.folders --work build/checks/flat_940 || status=1; \
	python3 scripts/check_ir_split.py $(foreach level,mre_lane mre_head mre_top,$(level)=$(SIGNOFF_940)/$(level)) \
	  || status=1; \
	exit $$status

docs:
	mkdir -p build/docs
	for page in doc/*.rst; do \
	  python3 -m docutils --halt=warning $$page build/docs/$$(basename $$page .rst).html || exit 1; \
	done
