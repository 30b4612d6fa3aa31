rtl/mre_pkg.sv
rtl/mre_clock_gate.sv
rtl/mre_sram_256x34.sv
rtl/mre_head*.sv
