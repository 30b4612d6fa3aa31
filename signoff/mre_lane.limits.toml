# Kuantan-MRE replication lane: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the lane's estimate of 21,000 cells
cells = 42000

[limits]
# the 3% static drop is shared: 1.0% in each partition, 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
# assumed SRAM power
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 3.0

# Setup uncertainty is 3% of the period. The floor is that of the 940 ps grade, and each
# revision's constraints set 3% of their own period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.975
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze (84.13 x 168.48 um, 48.5% utilization at placement)
[[goal]]
figure = "die_area_um2"
min = 14033
max = 14245
