# Project checks beyond sign-off

include tools/checks.mk

CHECK_LEVELS = mre_lane mre_head mre_top
CHECK_SCAN_LEVELS = $(addprefix check-scan-,$(CHECK_LEVELS))
CHECK_SCAN_CASES = $(addprefix check-scan-cases-,$(CHECK_LEVELS))

.PHONY: check-own check-own-cases check-scan check-scan-cases check-xprop check-xprop-case \
        check-vt check-vt-cases check-latency check-latency-case $(CHECK_SCAN_LEVELS) $(CHECK_SCAN_CASES)

check-own: check-scan check-xprop check-vt check-latency

# each bad input must be rejected
check-own-cases: check-scan-cases check-xprop-case check-vt-cases check-latency-case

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
