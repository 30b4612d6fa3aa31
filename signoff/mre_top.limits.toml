# Kuantan-MRE top level: limits from the specification
kind = "block"
kit = "asap7"

# planned size ceiling: twice the top's own estimate of 11,000 cells
cells = 22000

[limits]
# the 3% static drop is shared: 1.0% in each partition, 2.0% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
# Setup uncertainty is 3% of the period. The floor is that of the 940 ps grade, and each
# revision's constraints set 3% of their own period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.975
uncertainty_ns = [0.008, 0.0282]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.95
uncertainty_ns = [0.008, 0.0564]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports by interface
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cpy*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["port_up*"]
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_copy_rate_pct"
min = 99.0

[[goal]]
figure = "bench_intake_rate_pct"
min = 99.0

[[goal]]
figure = "bench_first_copy_cycles"
max = 13

# outline at RTL freeze (396.14 x 263.25 um, 1.5:1, over the partitions)
[[goal]]
figure = "die_area_um2"
min = 103242
max = 104806
