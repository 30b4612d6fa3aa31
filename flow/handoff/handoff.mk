# Hand-off views for chip integration

# HANDOFF_REVISION selects the revision: 975 takes the flow's routed results with the head's
# round at 975 ps and the top's GDS merged with it, 940 the last timing ECO round of each level
# (ECO_ROUNDS, or ECO_LANE_ROUND and ECO_HEAD_ROUND, as eco/eco.mk takes them), 940p the last
# round of each level in the revision with pruning, and 940b the routed results of the 940 ps base
# revision, the top's after its post-route timing stage. Every level goes to
# build/handoff/REVISION/LEVEL.
HANDOFF_REVISION ?= 975
HANDOFF_HOME ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_HOME)/work
# sign-off runs of the revision, as make signoff and make signoff-940 write them
HANDOFF_SIGNOFF ?= $(if $(filter 940 940p 940b,$(HANDOFF_REVISION)),build/signoff_$(HANDOFF_REVISION),build/signoff)
HANDOFF_LEVELS = $(PARTITIONS) mre_top
HANDOFF_MODES = func shift

# routed results of a level in the revision
handoff_round = $(call eco_results,$(1),$(if $(filter mre_top,$(1)),$(ECO_ROUNDS),$(call eco_round_of,$(1))))
ifeq ($(HANDOFF_REVISION),975)
handoff_db = $(call revision_975_results,$(1))/6_final.odb
handoff_def = $(if $(filter mre_head,$(1)),$(call revision_975_results,$(1))/6_final.def,build/$(1)/final.def)
handoff_gds = $(call revision_975_gds,$(1))
handoff_netlist = $(if $(filter mre_head,$(1)),$(call revision_975_results,$(1))/6_final.v,build/$(1)/final.v)
handoff_view_dir = $(call revision_975_views,$(1))
else ifeq ($(HANDOFF_REVISION),940)
handoff_db = $(call handoff_round,$(1))/6_final.odb
handoff_def = $(call handoff_round,$(1))/6_final.def
handoff_gds = $(call handoff_round,$(1))/6_final.gds
handoff_netlist = $(call handoff_round,$(1))/6_final.v
handoff_view_dir = $(call handoff_round,$(1))/views
else ifeq ($(HANDOFF_REVISION),$(PRUNING))
handoff_db = $(call pruning_results,$(1))/6_final.odb
handoff_def = $(call pruning_results,$(1))/6_final.def
handoff_gds = $(call pruning_results,$(1))/6_final.gds
handoff_netlist = $(call pruning_results,$(1))/6_final.v
handoff_view_dir = $(call pruning_results,$(1))/views
else ifeq ($(HANDOFF_REVISION),$(BASE))
handoff_db = $(call base_final,$(1))/6_final.odb
handoff_def = $(call base_final,$(1))/6_final.def
handoff_gds = $(call base_final,$(1))/6_final.gds
handoff_netlist = $(call base_final,$(1))/6_final.v
handoff_view_dir = $(BASE_HOME)/$(1)/views
else
$(if $(filter handoff,$(MAKECMDGOALS)),$(error handoff: HANDOFF_REVISION is 975, 940, 940p or 940b, not $(HANDOFF_REVISION)))
endif

# The ECO keeps every partition's outline and pins, so the ECO revisions share the abstract that
# the partition's views rule wrote from the 975 ps layout. The base revision has its own.
handoff_lef = $(if $(filter $(BASE),$(HANDOFF_REVISION)),$(BASE_HOME),build)/$(1)/views/$(1).lef
handoff_view = $(call handoff_view_dir,$(1))/$(1)_$(corner_role_$(2)).lib
handoff_view_libs = $(foreach level,$(PARTITIONS),$(abspath $(call handoff_view,$(level),$(1))))
handoff_period = CORE_PERIOD=$(if $(filter 975,$(HANDOFF_REVISION)),975,940)

# Finished results that the hand-off reads, and never remakes
handoff_inputs = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_db,$(level)) $(call handoff_def,$(level)) \
  $(call handoff_gds,$(level)) $(call handoff_netlist,$(level)) $(HANDOFF_SIGNOFF)/$(level)/report.json) \
  $(foreach level,$(PARTITIONS),$(call handoff_lef,$(level)) \
    $(foreach corner,$(TIMING_CORNERS),$(call handoff_view,$(level),$(corner))))

# Copy file $(2) of level $(1) in as $(3), and note where it came from.
define handoff_copy
cp $(2) $(HANDOFF_HOME)/$(1)/$(3) && echo "$(1) $(3) copied from $(2)" >> $(HANDOFF_WORK)/sources.txt

endef

# the routed results of a level, and a partition's abstract and timing views
define handoff_level_copies
$(call handoff_copy,$(1),$(call handoff_db,$(1)),$(1).odb)
$(call handoff_copy,$(1),$(call handoff_def,$(1)),$(1).def)
$(call handoff_copy,$(1),$(call handoff_gds,$(1)),$(1).gds)
$(call handoff_copy,$(1),$(call handoff_netlist,$(1)),$(1).v)
$(if $(filter $(PARTITIONS),$(1)),$(call handoff_copy,$(1),$(call handoff_lef,$(1)),$(1).lef))
$(if $(filter $(PARTITIONS),$(1)),$(foreach corner,$(TIMING_CORNERS),$(call handoff_copy,$(1),$(call handoff_view,$(1),$(corner)),$(1)_$(corner).lib)))
endef

# Abstract and timing views of the top, one corner a session, as the partitions' views rule writes
# them, with the partitions' views of the same corner. The top's LEF is the abstract as written,
# because the copy that the views script opens on M6 is for a partition under the top.
define handoff_top_views
$(foreach corner,$(TIMING_CORNERS),$(call pnr_script,flow/common/views.tcl,LEVEL=mre_top \
  VIEW_CORNER=$(corner_role_$(corner)) FINAL_DB=$(call handoff_db,mre_top) VIEW_DIR=$(abspath $(HANDOFF_WORK)/mre_top) \
  VIEW_LIBS="$(call handoff_view_libs,$(corner))" $(handoff_period)) > $(HANDOFF_WORK)/mre_top_views_$(corner).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/mre_top_views_$(corner).log; exit 1; }
cp $(HANDOFF_WORK)/mre_top/mre_top_$(corner_role_$(corner)).lib $(HANDOFF_HOME)/mre_top/mre_top_$(corner).lib
echo "mre_top mre_top_$(corner).lib written by flow/common/views.tcl at $(corner) from $(call handoff_db,mre_top)" \
  >> $(HANDOFF_WORK)/sources.txt
)
cp $(HANDOFF_WORK)/mre_top/mre_top.abstract.lef $(HANDOFF_HOME)/mre_top/mre_top.lef
echo "mre_top mre_top.lef written by flow/common/views.tcl at SS from $(call handoff_db,mre_top)" >> $(HANDOFF_WORK)/sources.txt
endef

# Sign-off's parasitics where its run judged this revision's DEF. The mode SDC reads the SS file,
# or else the flow's own extraction of the views session.
define handoff_parasitics
python3 flow/handoff/manifest.py parasitics --level $(1) --def $(call handoff_def,$(1)) \
  --signoff $(HANDOFF_SIGNOFF)/$(1) --output $(HANDOFF_HOME)/$(1) --sources $(HANDOFF_WORK)/sources.txt

endef
handoff_extraction = $(if $(filter mre_top,$(1)),$(HANDOFF_WORK)/mre_top/mre_top_slow.spef,$(call handoff_view_dir,$(1))/$(1)_slow.spef)
handoff_sdc_spef = $$(test -f $(HANDOFF_HOME)/$(1)/$(1)_SS.spef && echo $(HANDOFF_HOME)/$(1)/$(1)_SS.spef \
  || echo $(call handoff_extraction,$(1)))

# SDC of each mode, written after the level's constraints are sourced with the tree built
define handoff_sdc
$(foreach mode,$(HANDOFF_MODES),spef=$(call handoff_sdc_spef,$(1)); \
  $(call pnr_script,flow/handoff/mode_sdc.tcl,LEVEL=$(1) SIGNOFF_MODE=$(mode) TIMING_CORNER=SS \
  ROUTED_DB=$(call handoff_db,$(1)) SPEF=$$spef LIBERTY_COPIES=$(LIBERTY_COPIES) TIMER_TCL=$(PNR_SIGNOFF_TIMER_TCL) \
  $(if $(filter mre_top,$(1)),VIEW_LIBS="$(call handoff_view_libs,SS)") $(handoff_period) \
  OUTPUT=$(HANDOFF_HOME)/$(1)/$(1)_$(mode).sdc) > $(HANDOFF_WORK)/$(1)_sdc_$(mode).log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/$(1)_sdc_$(mode).log; exit 1; }; \
  echo "$(1) $(1)_$(mode).sdc written by flow/handoff/mode_sdc.tcl at SS from constraints/$(1).sdc on $$spef" \
    >> $(HANDOFF_WORK)/sources.txt
)
endef

# Every level's views for integration, from finished results alone: the target names what is
# absent and stops, and never starts the flow or sign-off.
.PHONY: handoff
handoff: $(SEQ_LIBS)
	@missing=0; \
	for file in $(handoff_inputs); do \
	  test -f $$file || { echo "handoff: $(HANDOFF_REVISION): missing input $$file"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_HOME)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_HOME)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_copies,$(level)))
	$(call handoff_top_views)
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_parasitics,$(level)))
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdc,$(level)))
	python3 flow/handoff/manifest.py write --revision $(HANDOFF_REVISION) --home $(HANDOFF_HOME) \
	  --sources $(HANDOFF_WORK)/sources.txt --signoff $(HANDOFF_SIGNOFF) $(addprefix --level ,$(HANDOFF_LEVELS))

# The manifest must reject a missing file, a file of unrecorded origin and a missing sign-off SPEF.
.PHONY: check-handoff-case
check-handoff-case:
	bash tests/cases/handoff/run_cases.sh

# The 940 ps base revision is a drop-in for the released top: its hand-off abstract must keep the
# outline and every pin (name, direction, use, layer and shape) of each released revision's.
# Run after make handoff of each revision.
.PHONY: check-handoff-pins check-handoff-pins-case
HANDOFF_RELEASED = 975 940 940p
check-handoff-pins:
	status=0; \
	for revision in $(HANDOFF_RELEASED); do \
	  python3 scripts/compare_lef_pins.py --macro mre_top --released build/handoff/$$revision/mre_top/mre_top.lef \
	    --new build/handoff/$(BASE)/mre_top/mre_top.lef || status=1; \
	done; \
	exit $$status

# the comparison must reject each edited abstract
check-handoff-pins-case:
	bash tests/cases/lef_pins/run_cases.sh
