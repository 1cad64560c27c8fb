# Laholm-TPG top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_dl"
modes = ["func"]
period_ns = 24.9501
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "trg_*"
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "ro_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_cycles_per_frame"
max = 3.0

[[goal]]
figure = "bench_latency_cycles"
max = 15

# Outline frozen at RTL freeze: bounding rectangle 2742.24 x 2109.24 um
# (W = 1.3 H), partitions at the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5784100

# Release 1.2 power recovery: sustained workload at the typical corner,
# partitions included, 157.0 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 137.0
