# Simulator commands of the project's own checks
#
# The check scripts fill in the placeholders FILES (file list), INCLUDE (include folder) and
# WORK (work folder). Netlists run with the kit's cell models and their specify blocks off.

CHECK_POPPY ?= poppy
CHECK_POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1

CHECK_SCAN_SIM = $(CHECK_POPPY) sim -f FILES --top scan_shift_tb -IINCLUDE --cache WORK/cache \
                 -nospecify $(CHECK_POPPY_FLAGS)
CHECK_XPROP_SIM = $(CHECK_POPPY) sim -f FILES --top xprop_tb --cache WORK/cache $(CHECK_POPPY_FLAGS)
CHECK_XPROP_GATE_SIM = $(CHECK_POPPY) sim -f FILES --top xprop_tb --cache WORK/cache \
                       -nospecify $(CHECK_POPPY_FLAGS)
CHECK_LATENCY_SIM = $(CHECK_POPPY) sim -f FILES --top lane_latency_tb --cache WORK/cache $(CHECK_POPPY_FLAGS)
