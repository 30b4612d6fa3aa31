include = "signoff/mre_top.limits.toml"
design = "designs/mre_top.json"

# axi_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "axi_clk"]]

[vars]
# The 975 ps revision: the top as the flow routed it, with its GDS merged again with the head's
# round at 975 ps, whose views it reads.
top_gds = "build/mre_top/results/asap7/mre_top/eco975_1/6_final.gds"
head_round = "build/mre_head/results/asap7/mre_head/eco975_1"

[files]
synth = "build/synth/mre_top.v"
def = "build/mre_top/final.def"
gds = "$top_gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_top.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

# hardened partitions, by the views of their layouts in this revision
[[macro]]
name = "mre_lane"
lef = "build/mre_lane/views/mre_lane.lef"
gds = "build/mre_lane/final.gds"
lib = { slow = "build/mre_lane/views/mre_lane_slow.lib", typical = "build/mre_lane/views/mre_lane_typical.lib", fast = "build/mre_lane/views/mre_lane_fast.lib" }

[[macro]]
name = "mre_head"
lef = "build/mre_head/views/mre_head.lef"
gds = "$head_round/6_final.gds"
lib = { slow = "$head_round/views/mre_head_slow.lib", typical = "$head_round/views/mre_head_typical.lib", fast = "$head_round/views/mre_head_fast.lib" }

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
