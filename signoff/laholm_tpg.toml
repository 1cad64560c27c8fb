# Laholm-TPG top level
include = ["signoff/laholm_tpg.limits.toml", "signoff/laholm_tpg.common.toml"]

# Layout paths follow the build; they exist once the flow has run
[files]
synth = "build/synth/laholm_tpg/synth.v"
def = "build/pnr/laholm_tpg/final_trimmed.def"
gds = "build/pnr/laholm_tpg/final_filled.gds"
