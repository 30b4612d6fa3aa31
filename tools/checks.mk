# Tool commands of the project's own checks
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

# Static timing of the flat check runs in the layout tool. OpenSTA runs the same script as
# "sta -no_splash -threads 4 -exit" in about 2 minutes a corner instead of 10 s, with clock
# arrivals inside the partitions up to 10 ps earlier.
CHECK_FLAT_STA = $(PNR_EXE) -threads 4 -exit
