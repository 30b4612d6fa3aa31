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

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.975
uncertainty_ns = [0.008, 0.02925]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
