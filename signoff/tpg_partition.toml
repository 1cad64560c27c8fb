# Laholm-TPG partition, tested where it stands in the top's testbench
include = ["signoff/tpg_partition.limits.toml", "signoff/tpg_partition.common.toml"]

# Layout paths follow the build; they exist once the flow has run
[files]
synth = "build/synth/tpg_partition/synth.v"
def = "build/pnr/tpg_partition/final.def"
gds = "build/pnr/tpg_partition/final_filled.gds"
