# Laholm-TPG top level, metal-only trial of the spares on the routed top
# (make metal-trial-top): the release's checks, the trial's layout, a
# frozen table and the trial's own targets. The partition is the routed
# one, not its trial.
include = ["signoff/laholm_tpg.limits.toml", "signoff/laholm_tpg.common.toml"]
name = "laholm_tpg_metal_trial"

# The function is unchanged, so equivalence is proved against the level's
# own synthesized netlist. As in the release, the layout is read without
# the fillers of the empty hub.
[files]
synth = "build/synth/laholm_tpg/synth.v"
def = "build/spare_trial/laholm_tpg/metal_trial_trimmed.def"
gds = "build/spare_trial/laholm_tpg/metal_trial_filled.gds"

# The routed layout before the trial, without the same fillers. Only
# connections and wires may change: every cell and fill cell stays where it
# is, with the pins and the outline.
[frozen]
start = "build/spare_trial/laholm_tpg/start_trimmed.def"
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
