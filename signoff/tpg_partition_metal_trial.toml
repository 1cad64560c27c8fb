# Laholm-TPG partition, metal-only trial of the spares on the routed
# partition (make metal-trial-partition): the release's checks, the
# trial's layout, a frozen table and the trial's own targets
include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.common.toml"]
name = "tpg_partition_metal_trial"

# The function is unchanged, so equivalence is proved against the level's
# own synthesized netlist.
[files]
synth = "build/synth/tpg_partition/synth.v"
def = "build/spare_trial/tpg_partition/metal_trial.def"
gds = "build/spare_trial/tpg_partition/metal_trial_filled.gds"

# The routed layout before the trial. Only connections and wires may
# change: every cell and fill cell stays where it is, with the pins and
# the outline.
[frozen]
start = "build/spare_trial/tpg_partition/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only fix: spare cells are reconnected in place, and the frozen base layers hold every cell and fill cell"

# metal only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
