rtl/mre_pkg.sv
rtl/mre_clock_gate.sv
rtl/mre_sram_*.sv
rtl/mre_reset_sync.sv
rtl/mre_head*.sv
rtl/mre_lane*.sv
rtl/mre_top*.sv
