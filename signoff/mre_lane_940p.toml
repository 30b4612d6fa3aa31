include = "signoff/mre_lane.limits.toml"
design = "designs/mre_lane_940p.json"

# The workload runs at the revision's own period, for the power and IR-drop checks.
power.workload = "test=workload +period_ns=0.94"

[vars]
# the round under sign-off, a flow variant beside the 940 ps database
round = "build/mre_lane/results/asap7/mre_lane/eco940p_2"

[files]
synth = "build/940p/synth/mre_lane.v"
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
model = ["build/940p/src/rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/940p/src/rtl/models/fakeram7_128x64.sv"]

# SRAMs of the other partitions, which the top-level testbench also runs
[[macro]]
name = "fakeram7_256x34"
model = ["build/940p/src/rtl/models/fakeram7_256x34.sv"]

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

# The revision starts from the 940 ps revision's routed database. Ports, pins and their order,
# outline, placement and clock tree are kept. The added cells need no entry, but the two new
# registers join the clock tree, and the gates that the change leaves without load are removed.
[frozen]
start = "build/mre_lane/results/asap7/mre_lane/eco940_1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_port_select.prune$_DFF_P_", "u_resolver.r4_prune$_DFF_P_",
  "_20064_", "_20154_", "_20155_", "_20158_", "_20159_", "_20162_", "_20163_", "_20166_", "_20167_",
  "_23409_", "_23410_", "_23411_", "_23412_", "_23413_", "_23414_", "_23415_", "_23449_", "_23450_",
  "_20629_"]
reason = "the two prune registers, which take a leaf of the clock tree; the gates of the old next-state cones of picks_valid, entry, entry_valid, wq_drop and evt_no_member, which drive nothing after the change and were removed; and _20629_, the inverter on the ingress port's fan-out, which the second round sized up and legalization moved by 0.054 um"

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
