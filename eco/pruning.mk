# The 940 ps revision with pruning, a functional change on the routed 940 ps databases

PRUNING = 940p
PRUNING_HOME = build/$(PRUNING)
PRUNING_SOURCES = $(PRUNING_HOME)/src
PRUNING_PATCHES = eco/$(PRUNING)/rtl.patch eco/$(PRUNING)/tb.patch
PRUNING_LEVELS = mre_lane mre_top
REVISION_940 = eco940_1
SIGNOFF_940P = build/signoff_$(PRUNING)

# The lane takes the change in its first round and mends the timing of the new paths in its
# second, on sign-off's parasitics of the first. The head keeps its 940 ps database, and the top
# takes the ID constant and the lane's new views in one round.
PRUNING_LANE_ROUNDS = 2
PRUNING_TOP_ROUNDS = 1
PRUNING_MAKE = $(MAKE) ECO_REVISION=$(PRUNING) ECO_LANE_ROUND=$(PRUNING_LANE_ROUNDS) ECO_HEAD_ROUND=0

# Round 1 applies the patch. Every round of the lane repairs slew, load and fanout before timing,
# with 10% of the slew limit and 8 ps of setup in hand, because the new nets are routed only after
# the repair and came out up to 7 ps and 2% of the limit worse in the first tries. The top's round
# does not repair them, because that repair estimated the top's long routes from the placement and
# buffered thousands of them in the first try, where sign-off had found none over its limits.
PRUNING_LANE_MARGINS = ECO_REPAIR_DESIGN=1 ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=8
eco_patch_settings = $(if $(filter $(PRUNING),$(ECO_REVISION)),$(if $(filter 1,$(2)),ECO_PATCH=$(abspath \
  $(PRUNING_HOME)/$(1)/patch.tcl)) $(if $(filter mre_top,$(1)),,$(PRUNING_LANE_MARGINS)))

.PHONY: patch-940p synth-940p cones-940p eco-940p-trial eco-940p check-eco-budget-940p check-940p-scan \
  check-940p-xprop check-940p-vt check-940p-latency check-940p-benches signoff-940p function-940p sim-940p

# Copy the RTL and testbench and apply the change to the copy. The frozen sources stay as they are.
patch-940p: $(PRUNING_SOURCES)/applied
$(PRUNING_SOURCES)/applied: $(PRUNING_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)
	rm -rf $(PRUNING_SOURCES)
	mkdir -p $(PRUNING_SOURCES)
	cp -r rtl tb $(PRUNING_SOURCES)/
	for patch in $(PRUNING_PATCHES); do \
	  echo "patch: $$patch"; patch -p1 -s -d $(PRUNING_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# the levels' file lists on the copy
$(PRUNING_HOME)/%.f: flow/%/rtl.f $(PRUNING_SOURCES)/applied
	sed 's|^rtl/|$(PRUNING_SOURCES)/rtl/|' $< > $@

# Synthesize the changed levels as the frozen netlists were.
synth-940p: $(foreach level,$(PRUNING_LEVELS),$(PRUNING_HOME)/synth/$(level).v)
$(PRUNING_HOME)/synth/mre_lane.v: $(PRUNING_HOME)/mre_lane.f constraints/mre_lane.sdc tools/synth.tcl flow/common/dont_use.txt
	$(call synthesize_from,mre_lane,$<,$(PRUNING_HOME)/synth)
$(PRUNING_HOME)/synth/mre_top.v: $(PRUNING_HOME)/mre_top.f constraints/mre_top.sdc tools/synth.tcl flow/common/dont_use.txt
	$(call synthesize_from,mre_top,$<,$(PRUNING_HOME)/synth,$(PARTITIONS))

# The changed registers' cones, copied from the new netlist into the 940 ps round's and stopped
# at the nets that it has. A changed register whose new next state is its old one and one existing
# net through one gate takes that gate instead (--rectify), because the top's copied read-data
# cones put new loads on long nets (slew up to 1.1 ns in the first try).
PATCH_LIBERTY = "$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*" \
  "$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib"
patch_boxes = $(if $(filter mre_top,$(1)),--boxes $(foreach level,$(PARTITIONS),build/synth/$(level).v))
cones-940p: $(foreach level,$(PRUNING_LEVELS),$(PRUNING_HOME)/$(level)/patch.tcl)
$(PRUNING_HOME)/%/patch.tcl: $(PRUNING_HOME)/synth/%.v eco/patch_cones.py
	mkdir -p $(dir $@)
	python3 eco/patch_cones.py --rectify --liberty $(PATCH_LIBERTY) $(call patch_boxes,$*) --prefix eco$(PRUNING)_ \
	  --old build/$*/results/asap7/$*/$(REVISION_940)/6_final.v --new $< --out $@ > $(dir $@)patch.log 2>&1 \
	  || { tail -20 $(dir $@)patch.log; exit 1; }
	grep -v '^patch_cones: changed: \|^patch_cones: new: ' $(dir $@)patch.log

# The lane's and the top's first rounds on a copy of their databases, for the cell count.
PRUNING_TRIAL = build/eco_trial
eco-940p-trial: cones-940p $(SEQ_LIBS)
	rm -rf $(PRUNING_TRIAL)
	for level in $(PARTITIONS) mre_top; do \
	  mkdir -p $(PRUNING_TRIAL)/$$level/results/asap7/$$level && cp -r build/$$level/objects $(PRUNING_TRIAL)/$$level/ && \
	  cp -r build/$$level/results/asap7/$$level/$(REVISION_940) $(PRUNING_TRIAL)/$$level/results/asap7/$$level/ || exit 1; \
	done
	$(PRUNING_MAKE) ECO_HOME=$(PRUNING_TRIAL) ECO_LANE_ROUND=1 eco-round-mre_lane-1 eco-round-mre_top-1
	grep -H '^changes' $(PRUNING_TRIAL)/*/results/asap7/*/eco$(PRUNING)_1/round.txt

# The rounds themselves, each judged by sign-off's frozen and timing checks
eco-940p: cones-940p
	$(PRUNING_MAKE) eco-signoff-mre_lane-$(PRUNING_LANE_ROUNDS)
	$(PRUNING_MAKE) eco-signoff-mre_top-$(PRUNING_TOP_ROUNDS)

# the last round of each level in this revision
pruning_round = $(if $(filter mre_lane,$(1)),$(PRUNING_LANE_ROUNDS),$(if $(filter mre_top,$(1)),$(PRUNING_TOP_ROUNDS),0))
pruning_results = build/$(1)/results/asap7/$(1)/$(if $(filter mre_head,$(1)),$(REVISION_940),eco$(PRUNING)_$(call pruning_round,$(1)))

# The changes against the 4% budget of the 940 ps databases. The last round's frozen figures count
# every round since that database, so the rounds are held to one budget together.
check-eco-budget-940p:
	python3 scripts/check_eco_budget.py $(foreach level,$(PRUNING_LEVELS),--level $(level)_$(PRUNING) \
	  build/signoff_940/$(level)/report.json build/eco_signoff/$(level)_$(PRUNING)_$(call pruning_round,$(level))/report.json)

# Each level's report from its last round, written anew on every call: cells, flavours and the
# scan chains as laid out. The round's netlist without its filler and tap cells, for the simulations.
.PHONY: pruning-reports
$(PRUNING_HOME)/%/report.txt: $(SEQ_LIBS) pruning-reports
	mkdir -p $(dir $@)
	$(call pnr_script,flow/common/report_place.tcl,LEVEL=$* PLACED_DB=$(call pruning_results,$*)/6_final.odb \
	  REPORT_OUTPUT=$(abspath $@) VIEW_LIBS="$(if $(filter mre_top,$*),$(foreach level,$(PARTITIONS),$(abspath \
	  $(call pruning_results,$(level)))/views/$(level)_slow.lib))") > $(dir $@)report.log 2>&1 \
	  || { tail -20 $(dir $@)report.log; exit 1; }
	grep -v '^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$$' $(call pruning_results,$*)/6_final.v > $(dir $@)netlist.v

# scan shift through every chain of the changed levels, on their last rounds' netlists
check-940p-scan: $(foreach level,$(PRUNING_LEVELS),$(PRUNING_HOME)/$(level)/report.txt)
	status=0; \
	for level in $(PRUNING_LEVELS); do \
	  SCAN_SIM='$(CHECK_SCAN_SIM)' bash scripts/check_scan.sh $$level $(PRUNING_HOME)/$$level/netlist.v \
	    build/checks_own/scan_$(PRUNING)/$$level $(PRUNING_HOME)/$$level/report.txt || status=1; \
	done; \
	exit $$status

# Four-state reset of the changed RTL and of the revision's routed netlists
check-940p-xprop: $(foreach level,$(PARTITIONS) mre_top,$(PRUNING_HOME)/$(level)/report.txt)
	status=0; \
	XPROP_WORK=build/checks_own/xprop_$(PRUNING) XPROP_RTL_DIR=$(PRUNING_SOURCES)/rtl XPROP_SIM='$(CHECK_XPROP_SIM)' \
	  bash scripts/check_xprop.sh rtl || status=1; \
	XPROP_WORK=build/checks_own/xprop_$(PRUNING) XPROP_RTL_DIR=$(PRUNING_SOURCES)/rtl \
	  XPROP_NETLISTS="$(foreach level,mre_top $(PARTITIONS),$(PRUNING_HOME)/$(level)/netlist.v)" \
	  XPROP_GATE_SIM='$(CHECK_XPROP_GATE_SIM)' bash scripts/check_xprop.sh gates || status=1; \
	exit $$status

# utilization and SLVT share, and the lane's latency on the changed RTL
check-940p-vt: $(foreach level,$(PARTITIONS) mre_top,$(PRUNING_HOME)/$(level)/report.txt)
	python3 scripts/check_vt.py --routed $(foreach level,$(PARTITIONS) mre_top,$(level)=$(PRUNING_HOME)/$(level)/report.txt)

check-940p-latency: patch-940p
	LATENCY_WORK=build/checks_own/latency_$(PRUNING) LATENCY_RTL_DIR=$(PRUNING_SOURCES)/rtl \
	  LATENCY_SIM='$(CHECK_LATENCY_SIM)' bash scripts/check_latency.sh

# The frozen testbench must fail on the changed RTL (the ID version), and the changed testbench on
# the frozen RTL (pruning), each in one run.
PRUNING_FROZEN_BENCH_RUN = +test=registers
PRUNING_CHANGED_BENCH_RUN = +test=pruning
define bench_must_fail
$(MAKE) --no-print-directory SIM_RTL_DIR=$(1) SIM_TB_DIR=$(2) SIM_BUILD=$(3) SIM_PERIOD_NS=0.94 RUN="$(4)" sim-verilator; \
if grep -q '^BENCH FAIL' $(3)/verilator/run.log; then echo "bench: $(2) on $(1), $(4): fails, as it must"; \
else echo "bench: $(2) on $(1), $(4): no BENCH FAIL, FAIL"; exit 1; fi
endef
check-940p-benches: patch-940p
	$(call bench_must_fail,$(PRUNING_SOURCES)/rtl,tb,$(PRUNING_HOME)/bench_frozen_tb,$(PRUNING_FROZEN_BENCH_RUN))
	$(call bench_must_fail,rtl,$(PRUNING_SOURCES)/tb,$(PRUNING_HOME)/bench_changed_tb,$(PRUNING_CHANGED_BENCH_RUN))

# The revision's rounds, their proofs against the changed and the frozen RTL and their budget,
# the own checks on its netlists, each level signed off whole in turn with its figures recorded,
# then flat timing and the IR-drop split.
signoff-940p:
	$(MAKE) patch-940p
	$(MAKE) eco-940p
	status=0; \
	$(MAKE) -k $(foreach level,$(PRUNING_LEVELS),equiv-940p-$(level) equiv-940p-frozen-$(level)) \
	  check-eco-budget-940p || status=1; \
	$(MAKE) -k check-940p-scan check-940p-xprop check-940p-vt check-940p-latency check-940p-benches || status=1; \
	for level in mre_lane mre_head mre_top; do \
	  $(SIGNOFF) run signoff/$${level}_$(PRUNING).toml $(SIGNOFF_RECORD) --out $(SIGNOFF_940P)/$$level || status=1; \
	done; \
	CORE_PERIOD=940 $(FLAT_CHECK) --folders scripts/targets/flat_$(PRUNING).folders --work build/checks/flat_$(PRUNING) \
	  || status=1; \
	python3 scripts/check_ir_split.py $(foreach level,mre_lane mre_head mre_top,$(level)=$(SIGNOFF_940P)/$(level)) \
	  || status=1; \
	exit $$status

# every testbench run of the changed copy on its RTL
PRUNING_SIM_RUNS = $(SIM_RUNS) test=pruning test=pruning_reset
sim-940p: patch-940p
	$(MAKE) --no-print-directory SIM_RTL_DIR=$(PRUNING_SOURCES)/rtl SIM_TB_DIR=$(PRUNING_SOURCES)/tb \
	  SIM_BUILD=$(PRUNING_HOME)/tb SIM_PERIOD_NS=0.94 SIM_RUNS="$(PRUNING_SIM_RUNS)" sim-verilator-all

# lock, design and bench of the changed lane and top, for every landing
function-940p: patch-940p
	for level in mre_lane mre_top; do \
	  $(SIGNOFF) run signoff/$${level}_$(PRUNING).toml --only lock,design,bench \
	    --out $(SIGNOFF_940P)/$$level.function || exit 1; \
	done

# Pictures of each level's last round, the cells that the change added marked in red
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
pruning_marks = $(if $(filter mre_head,$(1)),,"eco$(PRUNING)_*" "eco_buffer*" $(if $(filter mre_lane,$(1)),"u_port_select.prune*" \
  "u_resolver.r4_prune*"))
pruning_mark_size = $(if $(filter mre_top,$(1)),6,1.5)
.PHONY: image-940p
image-940p:
	mkdir -p $(PRUNING_HOME)/img
	$(foreach level,$(PARTITIONS) mre_top,$(KLAYOUT_PYTHON) scripts/mark_image.py --gds $(call pruning_results,$(level))/6_final.gds \
	  --def $(call pruning_results,$(level))/6_final.def --mark $(call pruning_marks,$(level)) \
	  --size $(call pruning_mark_size,$(level)) --out $(PRUNING_HOME)/img/$(level).png || exit 1;)
