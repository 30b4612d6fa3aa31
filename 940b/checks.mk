# Spare cell checks of the 940 ps base revision

# The rules name the revision's folders when they are read, so this file is included after
# 940b/revision.mk.
SPARES_STAGE ?= place
spares_lefs = $(if $(filter mre_top,$(1)),$(CELL_LEFS) $(abspath $(BASE_PARTITION_VIEWS)),$(call level_lefs,$(1)))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),check-spares-940b-$(level)) check-spares-cases

# spare groups, their ties and flops, the chains, the reach and, at the top, the version ties
$(foreach level,$(LAYOUT_LEVELS),check-spares-940b-$(level)): check-spares-940b-%: $(BASE_HOME)/%/$(SPARES_STAGE).def
	mkdir -p build/checks
	SPARES_TARGETS=$(BASE)/$*/spares.targets SPARES_DEF=$< SPARES_LEFS="$(call spares_lefs,$*)" \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_spares.tcl \
	  > build/checks/spares_$(BASE)_$*_$(SPARES_STAGE).log 2>&1; \
	status=$$?; grep -E '  (FAIL|SKIP|figure)  |^check_spares: (ERROR|the check|$*:)' \
	  build/checks/spares_$(BASE)_$*_$(SPARES_STAGE).log; exit $$status

# the spare cell check must reject each bad input
check-spares-cases: $(BASE_HOME)/mre_lane/place.def
	SPARES_LANE_DEF=$< SPARES_LANE_LEFS="$(call level_lefs,mre_lane)" SPARES_TOP_DEF=$(BASE_HOME)/mre_top/place.def \
	  SPARES_TOP_LEFS="$(call spares_lefs,mre_top)" bash tests/cases/spares/run_cases.sh
