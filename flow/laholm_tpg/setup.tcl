# laholm_tpg

set design laholm_tpg
set partition tpg_partition
set frame_sram_64 RM_IHPSG13_1P_512x64_c2_bm_bist
set frame_sram_32 RM_IHPSG13_1P_512x32_c2_bm_bist
set partition_views $::env(PARTITION_VIEWS)

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/scan_enable.tcl
source $::env(FLOW_DIR)/lib/reset_tree.tcl
source $::env(FLOW_DIR)/lib/clock.tcl
source $::env(FLOW_DIR)/outline.tcl

set_thread_count $::env(THREADS)

# Frame memories
set frame_sram_height 191.34
set frame_sram_64_width 784.48
set frame_band [expr {20 * $row_height}]
set partition_halo 2.0

# Scan chains 32 to 37 hold the clk_core flops and 38 the clk_dl flops
set core_chains {32 33 34 35 36 37}
set dl_chains {38}

# First stages of the two-flop synchronizers: the register meta of every
# sync2 instance, all of which are named u_*_sync. Their D inputs come from
# the other clock or a reset port and are untimed on purpose.
set synchronizer_first_stage {*_sync.meta*}

# Slow and fast corners with the partition's own view at each
proc read_top_corners {} {
  read_kit_corners [list $::frame_sram_64 $::frame_sram_32]
  read_lef $::partition_views/$::partition.lef
  read_liberty -corner slow $::partition_views/${::partition}_slow_1p08V_125C.lib
  read_liberty -corner fast $::partition_views/${::partition}_fast_1p32V_m40C.lib
}
