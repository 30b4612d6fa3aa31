include = "signoff/mre_top.limits.toml"
design = "designs/mre_top_940b.json"

# The workload runs at the revision's own period, for the power and IR-drop checks.
power.workload = "test=workload +period_ns=0.94"

# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[vars]
# the revision's own layout: the top after its post-route timing stage, the partitions as routed
eco = "build/940b/mre_top/results/asap7/mre_top/eco940b_1"
lane_base = "build/940b/mre_lane/results/asap7/mre_lane/base"
head_base = "build/940b/mre_head/results/asap7/mre_head/base"

[files]
synth = "build/940b/synth/mre_top.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]
vars = { CORE_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]
vars = { CORE_PERIOD = "940" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["build/940b/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/940b/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/940b/src/rtl/models/fakeram7_256x34.sv"]

# Hardened partitions, by the revision's own abstracts, timing views and GDS
[[macro]]
name = "mre_lane"
lef = "build/940b/mre_lane/views/mre_lane.lef"
gds = "$lane_base/6_final.gds"
lib = { slow = "build/940b/mre_lane/views/mre_lane_slow.lib", typical = "build/940b/mre_lane/views/mre_lane_typical.lib", fast = "build/940b/mre_lane/views/mre_lane_fast.lib" }
report = "build/signoff_940b/mre_lane/report.json"

[[macro]]
name = "mre_head"
lef = "build/940b/mre_head/views/mre_head.lef"
gds = "$head_base/6_final.gds"
lib = { slow = "build/940b/mre_head/views/mre_head_slow.lib", typical = "build/940b/mre_head/views/mre_head_typical.lib", fast = "build/940b/mre_head/views/mre_head_fast.lib" }
report = "build/signoff_940b/mre_head/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop synchronizer and then registered twice more in its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins drive the synchronous resets directly during test"

# byte addresses of 32-bit registers
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is 32 bits wide, so the AXI address bits 1:0 are ignored, as the interface page states"

# The revision is a drop-in for the released top: ports, pins, their order and the outline are
# those of the released routed top, whose pins all three released revisions share.
[frozen]
start = "build/mre_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "period_ns"
max = 0.940

# goals of the revision with pruning: the workload resolves pruned slots at the stated rates
[[goal]]
figure = "bench_pruned_slots"
min = 1
