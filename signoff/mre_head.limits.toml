# Kuantan-MRE group head: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the head's estimate of 20,000 cells
cells = 40000

[limits]
# the 3% static drop is shared: 1.0% in each partition, 2.0% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
# assumed SRAM power
macro_mw.fakeram7_256x34 = 3.0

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

# outline at RTL freeze (70.20 x 70.20 um, 54.7% utilization at placement)
[[goal]]
figure = "die_area_um2"
min = 4879
max = 4953
