# Laholm-TPG top level
include = "signoff/laholm_tpg.limits.toml"
design = "design.json"

# Layout paths follow the build; they exist once the flow has run
[files]
synth = "build/synth/laholm_tpg/synth.v"
def = "build/pnr/laholm_tpg/final.def"
gds = "build/pnr/laholm_tpg/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "tpg_partition"
lef = "build/pnr/tpg_partition/tpg_partition.lef"
gds = "build/pnr/tpg_partition/final.gds"
lib = { slow = "build/pnr/tpg_partition/tpg_partition_slow_1p08V_125C.lib", typical = "build/pnr/tpg_partition/tpg_partition_typ_1p20V_25C.lib", fast = "build/pnr/tpg_partition/tpg_partition_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/laholm_tpg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/laholm_tpg.shift.sdc"]

# Power over the sustained traffic only, without the configuration at the start of the run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
