# Kuantan-MRE

SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS = mre_lane mre_head mre_top
SIGNOFF ?= signoff

include flow/flow.mk
include tools/sim.mk
include tools/equiv.mk
include scripts/checks.mk

.PHONY: help ci function mutants early check-floorplan check-floorplan-cases docs

help:
	@echo "make ci                 the checks that run on every landing"
	@echo "make sim-verilator-all  every testbench run on the RTL"
	@echo "make place-LEVEL        synthesis and layout of a level through placement"
	@echo "make report-LEVEL       placed timing, cell counts and flavour shares"
	@echo "make early              early sign-off of every level"
	@echo "make check-floorplan    floorplan and scan targets of the placed levels"

# lock, design and bench at every level
function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.function || exit 1; \
	done

# mutants over every module, through the top's bench
mutants:
	$(SIGNOFF) run signoff/mre_top.toml --only mutants --out build/signoff/mre_top.mutants

# constraints and taps before routing: the placed partitions, the top's netlist
early: place-mre_lane place-mre_head synth-mre_top
	$(SIGNOFF) run signoff/mre_lane.toml --early build/mre_lane/place.def --out build/signoff/mre_lane.early
	$(SIGNOFF) run signoff/mre_head.toml --early build/mre_head/place.def --out build/signoff/mre_head.early
	$(SIGNOFF) run signoff/mre_top.toml --early build/synth/mre_top.v --out build/signoff/mre_top.early

# the placed partitions against their floorplan and scan targets
check-floorplan: place-mre_lane place-mre_head
	$(call floorplan_check,mre_lane)
	$(call floorplan_check,mre_head)

# the floorplan check must reject each bad input
check-floorplan-cases:
	bash tests/cases/floorplan/run_cases.sh

ci: function mutants global-place-mre_lane equiv-mre_lane early check-floorplan check-floorplan-cases

docs:
	mkdir -p build/docs
	for page in doc/*.rst; do \
	  python3 -m docutils --halt=warning $$page build/docs/$$(basename $$page .rst).html || exit 1; \
	done
