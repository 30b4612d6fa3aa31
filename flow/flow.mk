# Synthesis and layout stages of the levels

include tools/flow.mk

PARTITIONS = mre_lane mre_head
VT_FLAVOURS = RVT LVT
FLOW_THREADS = 4
LAYOUT_DONT_USE = $(shell grep -v '^\#' flow/common/dont_use.txt)

file_list = flow/$(1)/rtl.f
rtl_of = $(wildcard $(shell grep -sv '^\#' $(call file_list,$(1))))
results = build/$(1)/results/asap7/$(1)/base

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
    $(wildcard flow/$(1)/*.tcl) $(wildcard flow/common/*.tcl) flow/common/config.mk flow/common/dont_use.txt
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	mkdir -p $(call results,$(1))
	cp build/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc

# stages, each up to its database
.PHONY: floorplan-$(1) global-place-$(1) place-$(1) report-$(1) views-$(1) cts-$(1) clean-$(1)
floorplan-$(1): $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),floorplan)
global-place-$(1): $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),3_3_place_gp)
place-$(1): build/$(1)/place.def

# the placed design as DEF and netlist, for the early sign-off and equivalence
build/$(1)/place.def: $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1),place)
	$$(call pnr_script,flow/common/export.tcl,PLACED_DB=$(call results,$(1))/3_place.odb OUTPUT=build/$(1)/place)

# placed timing at SS, cell counts and flavour shares
report-$(1): build/$(1)/place.def
	$$(call pnr_script,flow/common/report_place.tcl,LEVEL=$(1) PLACED_DB=$(call results,$(1))/3_place.odb) > build/$(1)/report.log
	head -12 build/$(1)/place_report.txt

# Write the abstract and timing views of the placed partition, one corner a session, so that
# the fast view never takes the slow clock-to-output.
views-$(1): build/$(1)/views/$(1).lef
build/$(1)/views/$(1).lef: build/$(1)/place.def
	mkdir -p build/$(1)/views
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=slow PLACED_DB=$(call results,$(1))/3_place.odb)
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=typical PLACED_DB=$(call results,$(1))/3_place.odb)
	$$(call pnr_script,flow/common/views.tcl,LEVEL=$(1) VIEW_CORNER=fast PLACED_DB=$(call results,$(1))/3_place.odb)

# clock tree, with the SRAMs' clock pins on the register tree and the budgets from the built tree
cts-$(1): build/$(1)/place.def
	$$(call orfs,$(1),cts)

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))
