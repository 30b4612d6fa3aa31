# Synthesis and layout stages of the levels

include tools/flow.mk

PARTITIONS = mre_lane mre_head
VT_FLAVOURS = RVT LVT
FLOW_THREADS = 4
# The top's signed-off layout was built on 8 threads, and the placer's result follows the count.
FLOW_THREADS_mre_top = 8
LAYOUT_DONT_USE = $(shell grep -v '^\#' flow/common/dont_use.txt)

file_list = flow/$(1)/rtl.f
rtl_of = $(wildcard $(shell grep -sv '^\#' $(call file_list,$(1))))
results = build/$(1)/results/asap7/$(1)/base

# Layout scripts that the stages source; the report, export, view and picture scripts read a
# finished database and start nothing afresh.
AFTER_LAYOUT_SCRIPTS = flow/common/export.tcl flow/common/views.tcl flow/common/report_place.tcl \
  flow/common/place_image.tcl flow/common/route_report.tcl flow/common/final_image.tcl

# Scripts and settings of the stages after placement, which a placed level never reads
BACKEND_SCRIPTS = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/grt_report.tcl \
  flow/common/fill.tcl flow/common/routing_layers.tcl
backend_settings = flow/$(1)/backend.mk flow/common/backend.mk $(BACKEND_SCRIPTS) tools/routed_repair.tcl \
  $(if $(filter mre_top,$(1)),flow/mre_top/balance_cts.tcl flow/mre_top/grt_repair.tcl flow/mre_top/test_trees.tcl \
    flow/mre_top/routed_slew.tcl)
layout_scripts = $(filter-out $(AFTER_LAYOUT_SCRIPTS) $(BACKEND_SCRIPTS) flow/mre_top/balance_cts.tcl \
  flow/mre_top/grt_repair.tcl flow/mre_top/test_trees.tcl flow/mre_top/routed_slew.tcl, \
  $(wildcard flow/$(1)/*.tcl) $(wildcard flow/common/*.tcl))

# LEFs of a placed level: the kit's technology and cells, the SRAMs and the partitions' views
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAMS_mre_lane = fakeram_256x64 fakeram7_128x64
SRAMS_mre_head = fakeram7_256x34
# The views rule writes every corner's view with the LEF, so the top follows the LEFs.
PARTITION_VIEWS = $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)
level_lefs = $(CELL_LEFS) $(foreach macro,$(SRAMS_$(1)),$(PLATFORM_LEF)/$(macro).lef) \
  $(if $(filter mre_top,$(1)),$(foreach level,$(PARTITIONS),$(abspath build/$(level)/views/$(level).lef)))
level_libs = $(if $(filter mre_top,$(1)),$(foreach level,$(PARTITIONS),$(abspath build/$(level)/views/$(level)_slow.lib)))
targets_of = $(if $(filter mre_top,$(1)),flow/mre_top/floorplan.targets,scripts/targets/$(1).targets)

# The top's placement ends with a round of timing repair, for the long routes to its edges.
placed_db = $(call results,$(1))/$(if $(filter mre_top,$(1)),3_6_place_repair_timing,3_place).odb

# Check a placed level against its floorplan and scan targets; the log stays in build/checks.
define floorplan_check
mkdir -p build/checks
FLOORPLAN_TARGETS=$(call targets_of,$(1)) FLOORPLAN_DESIGN=build/$(1)/place.def \
  FLOORPLAN_CONFIG=flow/$(1)/config.mk FLOORPLAN_LEFS="$(call level_lefs,$(1))" \
  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl > build/checks/$(1).log 2>&1; \
  status=$$?; grep -E '  (FAIL|SKIP)  |^check_floorplan: (ERROR|$(1):)' build/checks/$(1).log; exit $$status
endef

.PHONY: synth synth-mre_top
synth: $(addprefix synth-,$(PARTITIONS)) synth-mre_top

# the top, with the partitions as black boxes
synth-mre_top: build/synth/mre_top.v
build/synth/mre_top.v: $(call rtl_of,mre_top) $(call file_list,mre_top) constraints/mre_top.sdc \
    tools/synth.tcl flow/common/dont_use.txt
	$(call synthesize,mre_top,$(PARTITIONS))

define partition_rules

# synthesis of the partition alone
.PHONY: synth-$(1)
synth-$(1): build/synth/$(1).v
build/synth/$(1).v: $(call rtl_of,$(1)) $(call file_list,$(1)) constraints/$(1).sdc tools/synth.tcl \
    flow/common/dont_use.txt
	$$(call synthesize,$(1))

# A new netlist, constraint or setting starts the layout afresh.
$(call results,$(1))/1_2_yosys.v: build/synth/$(1).v constraints/$(1).sdc flow/$(1)/config.mk \
    $(call layout_scripts,$(1)) flow/common/config.mk flow/common/dont_use.txt
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	mkdir -p $(call results,$(1))
	cp build/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc

# stages, each up to its database
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) report-$(1) image-$(1) views-$(1) clean-$(1)
floorplan-$(1): $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),floorplan)
global-place-$(1): $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),3_3_place_gp)
place-$(1): build/$(1)/place.def

# the placed design as DEF and netlist, for the early sign-off and equivalence
build/$(1)/place.def: $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),place)
	$$(call pnr_script,flow/common/export.tcl,PLACED_DB=$(call results,$(1))/3_place.odb OUTPUT=build/$(1)/place)

# Write the abstract, netlist, parasitics and timing views of the routed partition, one corner a
# session, so that the fast view never takes the slow clock-to-output.
views-$(1): build/$(1)/views/$(1).lef
build/$(1)/views/$(1).lef: build/$(1)/final.def flow/common/views.tcl
	mkdir -p build/$(1)/views
	awk '/^NETS/,/^END NETS/' build/$(1)/final.def | grep -q ' M6 ' \
	  && { echo "views: $(1) has signal wires on M6, which its abstract leaves open"; exit 1; } || true
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=fast FINAL_DB=$(call results,$(1))/6_final.odb)
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=typical FINAL_DB=$(call results,$(1))/6_final.odb)
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=slow FINAL_DB=$(call results,$(1))/6_final.odb)

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# the top, on the partitions' abstract and slow timing views
$(call results,mre_top)/1_2_yosys.v: build/synth/mre_top.v constraints/mre_top.sdc flow/mre_top/config.mk \
    $(call layout_scripts,mre_top) flow/common/dont_use.txt $(PARTITION_VIEWS)
	rm -rf build/mre_top/results build/mre_top/logs build/mre_top/reports build/mre_top/objects
	mkdir -p $(call results,mre_top)
	cp build/synth/mre_top.v $(call results,mre_top)/1_2_yosys.v
	cp constraints/mre_top.sdc $(call results,mre_top)/1_2_yosys.sdc

.PHONY: floorplan-mre_top global-place-mre_top place-mre_top clean-mre_top
floorplan-mre_top: $(call results,mre_top)/1_2_yosys.v
	$(call orfs,mre_top,floorplan)
global-place-mre_top: $(call results,mre_top)/1_2_yosys.v
	$(call orfs,mre_top,3_3_place_gp)
place-mre_top: build/mre_top/place.def
build/mre_top/place.def: $(call results,mre_top)/1_2_yosys.v
	$(call orfs,mre_top,place place_repair_timing)
	$(call pnr_script,flow/common/export.tcl,PLACED_DB=$(call placed_db,mre_top) OUTPUT=build/mre_top/place)
clean-mre_top:
	rm -rf build/mre_top

# stages after placement, for every level
define backend_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
# Clock tree, with the SRAMs' clock pins on the register tree and the budgets from the built tree.
# The flow keeps a stage that is newer than its input, so the stage and those after it are
# removed first. The flow's tree stage reads 3_place.odb, so at the top the repaired placement
# takes its place.
cts-$(1): $(call results,$(1))/4_cts.odb
$(call results,$(1))/4_cts.odb: build/$(1)/place.def $(call backend_settings,$(1))
	rm -f $(call results,$(1))/4_* $(call results,$(1))/5_* $(call results,$(1))/6_*
	$(if $(filter mre_top,$(1)),cp $(call placed_db,$(1)) $(call results,$(1))/3_place.odb)
	$$(call orfs,$(1),cts,backend)

# global route with timing repair and antenna repair, to be judged before detailed routing
grt-$(1): $(call results,$(1))/5_1_grt.odb
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb
	rm -f $(call results,$(1))/5_* $(call results,$(1))/6_*
	$$(call orfs,$(1),grt,backend)

# row fill, detailed route, repair on the extracted routes, and filler cells
route-$(1): $(call results,$(1))/5_route.odb
$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	rm -f $(call results,$(1))/5_2_* $(call results,$(1))/5_3_* $(call results,$(1))/5_route.* $(call results,$(1))/6_*
	$$(call orfs,$(1),route,backend)

# final database, GDS, and the DEF and netlist for sign-off
final-$(1): build/$(1)/final.def
build/$(1)/final.def: $(call results,$(1))/5_route.odb $(if $(filter mre_top,$(1)),$(PARTITION_GDS))
	rm -f $(call results,$(1))/6_*
	$$(call orfs,$(1),finish,backend)
	$$(call pnr_script,flow/common/export.tcl,PLACED_DB=$(call results,$(1))/6_final.odb OUTPUT=build/$(1)/final)
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds

endef

PARTITION_GDS = $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
$(foreach level,$(PARTITIONS) mre_top,$(eval $(call backend_rules,$(level))))

# placed timing at SS, worst paths, cell counts, flavour shares and chains of every level
LAYOUT_LEVELS = $(PARTITIONS) mre_top
.PHONY: $(foreach level,$(LAYOUT_LEVELS),report-$(level) image-$(level))
$(foreach level,$(LAYOUT_LEVELS),report-$(level)): report-%: build/%/place.def
	$(call pnr_script,flow/common/report_place.tcl,LEVEL=$* PLACED_DB=$(call placed_db,$*) \
	  VIEW_LIBS="$(call level_libs,$*)") > build/$*/report.log 2>&1 || { tail -20 build/$*/report.log; exit 1; }
	cat build/$*/place_report.txt

# a picture of the placed level, drawn by OpenROAD from the DEF
$(foreach level,$(LAYOUT_LEVELS),image-$(level)): image-%: build/%/place.png
build/%/place.png: build/%/place.def flow/common/place_image.tcl
	env QT_QPA_PLATFORM=offscreen PLACED_DEF=build/$*/place.def IMAGE=$@ LEFS="$(call level_lefs,$*)" \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/common/place_image.tcl > build/$*/image.log 2>&1 \
	  || { tail -20 build/$*/image.log; exit 1; }
	@echo "image: $@"

# Run-time copies of the kit's sequential cells, as sign-off reads them. Each clock gate's clock arc
# loses the condition on its enable and test inputs, without which a gate held enabled passes no
# rising edge to the timer and its registers go untimed.
LIBERTY_COPIES = build/liberty
SEQ_LIBS = $(foreach flavour,RVT LVT,$(foreach corner,SS TT FF, \
  $(LIBERTY_COPIES)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(LIBERTY_COPIES)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(LIBERTY_COPIES)
	awk '/timing_type : combinational_fall;/ {gate = 1; print; next} \
	  gate && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {sub(/when.*/, ""); print; gate = 0; next} \
	  {gate = 0; print}' $< > $@

# Routed timing of every mode and corner that sign-off times, one session each, on sign-off's
# parasitics, which the layout tool's own extraction does not reproduce. Cells, clock tree, and
# the routing and run-time lines of the stage logs come with it. Each level is timed as the
# 975 ps revision has it, so the head after its round, and the top on the views of that round.
SIGNOFF_DIR = build/signoff
TIMING_MODES = func shift
TIMING_CORNERS = SS TT FF
corner_role_SS = slow
corner_role_TT = typical
corner_role_FF = fast
view_libs = $(if $(filter mre_top,$(1)),$(foreach level,$(PARTITIONS),$(abspath $(call revision_975_views,$(level))/$(level)_$(2).lib)))
route_timing = build/$(1)/route_timing.$(2).$(3)
define route_session
$(call pnr_script,flow/common/route_report.tcl,LEVEL=$(1) ROUTED_DB=$(call revision_975_results,$(1))/6_final.odb \
  SIGNOFF_MODE=$(2) TIMING_CORNER=$(3) SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(3).spef \
  VIEW_LIBS="$(call view_libs,$(1),$(corner_role_$(3)))" LIBERTY_COPIES=$(LIBERTY_COPIES) \
  TIMER_TCL=$(PNR_SIGNOFF_TIMER_TCL) \
  OUTPUT=$(call route_timing,$(1),$(2),$(3)).txt) > $(call route_timing,$(1),$(2),$(3)).log 2>&1 \
  || { tail -20 $(call route_timing,$(1),$(2),$(3)).log; exit 1; };
endef
.PHONY: $(foreach level,$(LAYOUT_LEVELS),report-final-$(level) image-final-$(level))
$(foreach level,$(LAYOUT_LEVELS),report-final-$(level)): report-final-%: build/%/route_report.txt
build/%/route_report.txt: build/%/final.def flow/common/route_report.tcl flow/common/signoff_timing.tcl \
    tools/route_excerpts.sh $(SEQ_LIBS) $(foreach corner,$(TIMING_CORNERS),$(SIGNOFF_DIR)/%/parasitics/$(corner).spef)
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call route_session,$*,$(mode),$(corner))))
	cat $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call route_timing,$*,$(mode),$(corner)).txt)) \
	  > build/$*/route_timing.txt
	$(call route_excerpts,$*,build/$*/route_timing.txt $(call route_timing,$*,func,SS).log,$(call results,$*)) > $@
	cat $@

# a picture of the routed level, drawn by OpenROAD from the final DEF
$(foreach level,$(LAYOUT_LEVELS),image-final-$(level)): image-final-%: build/%/final.png
build/%/final.png: build/%/final.def flow/common/final_image.tcl
	env QT_QPA_PLATFORM=offscreen FINAL_DEF=build/$*/final.def IMAGE=$@ LEFS="$(call level_lefs,$*)" \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/common/final_image.tcl \
	  > build/$*/final_image.log 2>&1 || { tail -20 build/$*/final_image.log; exit 1; }
	@echo "image: $@"

# one level against its floorplan and scan targets
.PHONY: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))
$(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level)): check-floorplan-%: build/%/place.def
	$(call floorplan_check,$*)
