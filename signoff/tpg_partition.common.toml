# Laholm-TPG partition: the settings that the release and its metal trial share
design = "designs/tpg_partition.json"

# The kit's density rules, on the GDS with its fill. The kit's extra rules
# are left out, as a release of over 10,000 cells leaves them out: on the
# filled top they ran for over half an hour without an end in the trial.
[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tpg_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_partition.shift.sdc"]

# Scan flops and chains are put in by the layout flow. Functional runs and
# proofs hold the scan controls low, so a clock gate's test pin never opens.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after the first global placement; scan_en and test_mode are tester inputs held low in functional mode"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[coverage.exclude]]
module = "tpg_lane_regs"
text = ["end else if (cfg_write & bank_sel) begin"]
reason = "gated clock with the update's own enable; the else arm needs scan_en high"

# Port budgets: every partition port is registered, so each side of the
# boundary gets half a cycle (20 ns of the 40 ns shift period in shift mode)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.158]
output_ns = [0.0, 4.158]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# test_mode hands the partition's reset to the tester and is held low in
# functional runs
[[coverage.exclude]]
module = "reset_stage"
text = ["assign rst_n = test_mode ? rst_port_n : hold_n;"]
reason = "test_mode is a tester input, low in every functional run"
