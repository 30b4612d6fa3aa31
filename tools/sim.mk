# Simulator commands for the top-level testbench

SIM_BUILD ?= build/tb
SIM_TOP ?= mre_tb
SIM_PERIOD_NS ?= 0.975
SIM_JOBS ?= 4
RUN ?= +test=workload
SEED ?= 1

# design, kit cell and macro models, then the bench, from the frozen sources or a changed copy
SIM_RTL_DIR ?= rtl
SIM_TB_DIR ?= tb
SIM_RTL = $(SIM_RTL_DIR)/mre_pkg.sv $(sort $(wildcard $(SIM_RTL_DIR)/models/*.sv)) \
          $(filter-out $(SIM_RTL_DIR)/mre_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_BENCH = $(sort $(wildcard $(SIM_TB_DIR)/*.sv))
SIM_FILES = $(SIM_RTL) $(SIM_BENCH)

# one entry per run, with commas between its plusargs
SIM_RUNS ?= test=workload test=latency test=dr2 test=dr3 test=reset test=port_up \
            test=registers test=random,seed=1 test=random,seed=2

VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing --top-module $(SIM_TOP) --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) -O2
POPPY ?= poppy
POPPY_FLAGS = --top $(SIM_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS)

SIM_VERILATOR_DIR = $(SIM_BUILD)/verilator
SIM_POPPY_DIR = $(SIM_BUILD)/poppy

.PHONY: sim-verilator sim-verilator-all sim-poppy sim-poppy-all sim-clean

$(SIM_VERILATOR_DIR)/V$(SIM_TOP): $(SIM_FILES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_VERILATOR_DIR) $(SIM_FILES) > $(SIM_VERILATOR_DIR)/build.log 2>&1 \
	  || (tail -n 40 $(SIM_VERILATOR_DIR)/build.log; exit 1)

# a run passes when its last line is BENCH PASS
sim-verilator: $(SIM_VERILATOR_DIR)/V$(SIM_TOP)
	$(SIM_VERILATOR_DIR)/V$(SIM_TOP) $(RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_VERILATOR_DIR)/run.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_VERILATOR_DIR)/run.log; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_VERILATOR_DIR)/run.log | tail -n 1)" = "BENCH PASS"

sim-verilator-all: $(SIM_VERILATOR_DIR)/V$(SIM_TOP)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_VERILATOR_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR_DIR)/V$(SIM_TOP) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-24s %6.2f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

$(SIM_POPPY_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' $(SIM_FILES) > $@

sim-poppy: $(SIM_POPPY_DIR)/files.f
	$(POPPY) sim -f $(SIM_POPPY_DIR)/files.f $(POPPY_FLAGS) --cache $(SIM_POPPY_DIR)/cache --seed $(SEED) \
	  $(RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_POPPY_DIR)/run.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_POPPY_DIR)/run.log; \
	  test "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_POPPY_DIR)/run.log | tail -n 1)" = "BENCH PASS"

sim-poppy-all: $(SIM_POPPY_DIR)/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  log=$(SIM_POPPY_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  $(POPPY) sim -f $(SIM_POPPY_DIR)/files.f $(POPPY_FLAGS) --cache $(SIM_POPPY_DIR)/cache --seed $(SEED) \
	    $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-24s %s\n' "$$run" "$${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS" || failed=1; \
	done; \
	exit $$failed

sim-clean:
	rm -rf $(SIM_VERILATOR_DIR) $(SIM_POPPY_DIR)
