include = "signoff/mre_lane.limits.toml"
design = "designs/mre_lane.json"

# The workload runs at the revision's own period, for the power and IR-drop checks.
power.workload = "test=workload +period_ns=0.94"

[vars]
# the ECO round under sign-off, a flow variant beside the frozen database
round = "build/mre_lane/results/asap7/mre_lane/eco940_1"

[files]
synth = "build/synth/mre_lane.v"
def = "$round/6_final.def"
gds = "$round/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mre_lane.sdc"]
vars = { CORE_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_lane.sdc"]
vars = { CORE_PERIOD = "940" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# SRAMs of the other partitions, which the top-level testbench also runs
[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# port budgets: the partition's share of each cycle across the top
[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["port_up*"]
modes = ["func"]
input_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tbl_*", "evt_*", "rst_n"]
modes = ["func"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lane_id*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]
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

# The revision starts from the routed 975 ps database, and ECO rounds may size, swap flavours,
# buffer and move cells, but keep the ports, logic, pins, outline and clock tree.
[frozen]
start = "build/mre_lane/final.def"
keep = ["ports", "logic", "pins", "outline", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 0.940
