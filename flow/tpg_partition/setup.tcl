# tpg_partition

set design tpg_partition
set tail_sram RM_IHPSG13_1P_64x64_c2_bm_bist

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/scan_enable.tcl
source $::env(FLOW_DIR)/lib/reset_tree.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/outline.tcl

set_thread_count $::env(THREADS)

# Eight chains, one band of rows each, numbered from the south
set chain_count 8
