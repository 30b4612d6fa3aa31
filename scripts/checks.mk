# Project checks beyond sign-off

include tools/checks.mk

CHECK_LEVELS = mre_lane mre_head mre_top
CHECK_SCAN_LEVELS = $(addprefix check-scan-,$(CHECK_LEVELS))
CHECK_SCAN_CASES = $(addprefix check-scan-cases-,$(CHECK_LEVELS))

.PHONY: check-own check-own-cases check-scan check-scan-cases check-xprop check-xprop-case \
        check-vt check-vt-cases check-latency check-latency-case check-throughput-case \
        $(CHECK_SCAN_LEVELS) $(CHECK_SCAN_CASES)

check-own: check-scan check-xprop check-vt check-latency check-ir-split check-flat

# each bad input must be rejected
check-own-cases: check-scan-cases check-xprop-case check-vt-cases check-latency-case check-ir-split-case check-flat-case \
  check-flow-signoff-case check-throughput-case

# scan shift through every chain of a placed level
check-scan: $(CHECK_SCAN_LEVELS)

$(CHECK_SCAN_LEVELS): check-scan-%:
	SCAN_SIM='$(CHECK_SCAN_SIM)' bash scripts/check_scan.sh $*

check-scan-cases: $(CHECK_SCAN_CASES)

$(CHECK_SCAN_CASES): check-scan-cases-%:
	SCAN_SIM='$(CHECK_SCAN_SIM)' bash scripts/check_scan_cases.sh $*

# four-state reset of the top, RTL then synthesized netlists
check-xprop: build/synth/mre_lane.v build/synth/mre_head.v build/synth/mre_top.v
	@status=0; \
	XPROP_SIM='$(CHECK_XPROP_SIM)' bash scripts/check_xprop.sh rtl || status=1; \
	XPROP_GATE_SIM='$(CHECK_XPROP_GATE_SIM)' bash scripts/check_xprop.sh gates || status=1; \
	exit $$status

check-xprop-case:
	XPROP_SIM='$(CHECK_XPROP_SIM)' bash scripts/check_xprop.sh case

# utilization and SLVT share of every placed level
check-vt:
	python3 scripts/check_vt.py

check-vt-cases:
	bash scripts/check_vt_cases.sh

# lane latency from the input register to the copy register
check-latency:
	LATENCY_SIM='$(CHECK_LATENCY_SIM)' bash scripts/check_latency.sh

check-latency-case:
	LATENCY_SIM='$(CHECK_LATENCY_SIM)' bash scripts/check_latency.sh expect-fail tests/cases/latency/bound7.args

# a walker that rests after each entry, and a credit return one edge late, must fail the dr2 run
check-throughput-case:
	bash scripts/check_throughput_case.sh

# IR drop of the top at each partition plus the partition's own
.PHONY: check-ir-split check-ir-split-case

check-ir-split:
	python3 scripts/check_ir_split.py

check-ir-split-case:
	bash tests/cases/ir_split/run_cases.sh

# flat timing of every level's routed netlist and extraction, at SS and FF
.PHONY: check-flat check-flat-case
FLAT_CHECK = FLAT_STA='$(CHECK_FLAT_STA)' FLOW_HOME=$(FLOW_HOME) python3 scripts/check_flat.py

check-flat:
	$(FLAT_CHECK)

check-flat-case:
	@status=0; \
	$(FLAT_CHECK) --limits tests/cases/flat/tight_clock.limits --work build/checks/flat/tight_clock \
	  --expect-miss insertion skew || status=1; \
	$(FLAT_CHECK) --folders tests/cases/flat/absent_lane.folders --work build/checks/flat/absent_lane \
	  --expect-miss "missing input" || status=1; \
	exit $$status

# the worst paths from the ingress valid inputs through the hierarchy, stage by stage
.PHONY: report-flat-paths
FLAT_PATH_PORTS ?= ing0_valid ing1_valid ing2_valid ing3_valid
report-flat-paths:
	$(FLAT_CHECK) --work build/checks/flat_paths --paths-from $(FLAT_PATH_PORTS)

# The flow's routed setup and hold WNS of every level, mode and corner against sign-off's, within
# 3 ps. It reads the reports of report-final-LEVEL and of the whole sign-off runs, and starts
# neither, so run those first.
.PHONY: check-flow-signoff check-flow-signoff-case

check-flow-signoff:
	python3 scripts/check_flow_signoff.py --tolerance 3 --output build/checks/flow_signoff.txt \
	  --layout-of mre_head $(call revision_975_results,mre_head)/6_final.def

check-flow-signoff-case:
	bash tests/cases/flow_vs_signoff/run_cases.sh

# flat timing against the top's sign-off view timing, per class of partition pins
.PHONY: report-boundary
BOUNDARY_SOURCE ?= the current sign-off runs
report-boundary:
	BOUNDARY_FLAT_STA='$(CHECK_FLAT_STA)' BOUNDARY_VIEW_STA='openroad -no_splash -no_init -threads 4 -exit' \
	  BOUNDARY_VIEW_DIRS="$(foreach level,$(PARTITIONS),$(level) $(call revision_975_views,$(level)))" \
	  FLOW_HOME=$(FLOW_HOME) python3 scripts/boundary_table.py --output build/checks/boundary/table.rst \
	  --source "$(BOUNDARY_SOURCE)"
