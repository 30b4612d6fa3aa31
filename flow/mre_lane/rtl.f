rtl/mre_pkg.sv
rtl/mre_clock_gate.sv
rtl/mre_sram_256x64.sv
rtl/mre_sram_128x64.sv
rtl/mre_lane*.sv
