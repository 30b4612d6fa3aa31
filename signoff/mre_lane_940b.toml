include = "signoff/mre_lane.limits.toml"
design = "designs/mre_lane_940b.json"

# The workload runs at the revision's own period, for the power and IR-drop checks.
power.workload = "test=workload +period_ns=0.94"

[vars]
# the revision's own layout
base = "build/940b/mre_lane/results/asap7/mre_lane/base"

[files]
synth = "build/940b/synth/mre_lane.v"
def = "$base/6_final.def"
gds = "$base/6_final.gds"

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
model = ["build/940b/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/940b/src/rtl/models/fakeram7_128x64.sv"]

# SRAMs of the other partitions, which the top-level testbench also runs
[[macro]]
name = "fakeram7_256x34"
model = ["build/940b/src/rtl/models/fakeram7_256x34.sv"]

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

# The partition keeps the released ports and outline. Its pins, placement and tree are its own.
[frozen]
start = "build/mre_lane/final.def"
keep = ["ports", "outline"]

[[goal]]
figure = "period_ns"
max = 0.940

# goals of the revision with pruning: the workload resolves pruned slots at the stated rates
[[goal]]
figure = "bench_pruned_slots"
min = 1

[[goal]]
figure = "bench_copy_rate_pct"
min = 99.0

[[goal]]
figure = "bench_intake_rate_pct"
min = 99.0

[[goal]]
figure = "bench_first_copy_cycles"
max = 13
