# Laholm-TPG partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline frozen at RTL freeze: 1514.88 x 514.08 um at the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 778800

# Release 1.2 power recovery: sustained workload at the typical corner,
# 34.94 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 30.0
