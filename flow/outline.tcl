# Chip outline and partition size, shared by both levels

set row_height 3.78
set site_width 0.48

# Frozen at RTL freeze (commit 26c8974, TAIL_LEN 4). The derivation from the
# synthesized area is kept in the plan. From here on the outline is fixed:
# a synthesis change that no longer fits stops the floorplan rather than
# moving the die, the partitions, the pins and the grid.
set partition_rows 134
set partition_w 1514.88
set chip_w 2742.24
set corner_x 1644.96
set corner_y 1368.36

# SRAM keep-out and the partition's own edge margin
set tail_sram_width 784.48
set tail_sram_height 64.36
set sram_halo 10.0
set partition_margin_y 3.78
set partition_margin_x 0.96
set partition_h [expr {$partition_rows * $row_height + 2 * $partition_margin_y}]

# Column of four partitions
set channel [expr {4 * $row_height}]
set west_strip 60.0
set east_strip 70.0
set chip_margin_y 3.78
set chip_margin_x 0.96
set chip_h [expr {4 * $partition_h + 3 * $channel + 2 * $chip_margin_y}]

# Starting utilization
# Layout later adds 1,800 cells (clock tree, SRAM-pin hold repair, ties),
# reserved at the size of a buf_2. The band is the one that the utilization
# check accepts.
set partition_layout_reserve 16330.0

# Spare islands, placed later, at 461 um2 an island. Releases 1.3 and 1.3.1
# built 14 (6,249 um2), and the fit check reserves exactly that many.
set partition_spare_allowance 6454.0
set partition_utilization 0.53
set partition_utilization_band 0.01

# The synthesized partition, flops as scan flops, must fit the frozen core
# with both SRAM keep-outs taken off.
proc check_partition_fit {area_file} {
  global partition_w partition_margin_x partition_rows row_height
  global tail_sram_width tail_sram_height sram_halo
  global partition_layout_reserve partition_spare_allowance partition_utilization partition_utilization_band
  source $area_file
  set core_area [expr {($partition_w - 2 * $partition_margin_x) * $partition_rows * $row_height}]
  set keepout [expr {2 * ($tail_sram_width + $sram_halo) * ($tail_sram_height + $sram_halo)}]
  set free_area [expr {$core_area - $keepout}]
  set reserved [expr {$partition_layout_reserve + $partition_spare_allowance}]
  set utilization [expr {($partition_synth_area + $reserved) / $free_area}]
  set limit [expr {$partition_utilization + $partition_utilization_band}]
  puts [format "outline: %.0f um2 synthesized and %.0f um2 reserved for layout and spares in %.0f um2 free, %.1f%% (at most %.0f%%)" \
    $partition_synth_area $reserved $free_area [expr {100 * $utilization}] [expr {100 * $limit}]]
  # A miss that stands in signoff/pending (key outline_fit) passes at up to
  # the figure listed there, so that the layout can show whether it fits.
  set pending [expr {[info exists ::env(OUTLINE_FIT_PENDING)] ? $::env(OUTLINE_FIT_PENDING) : ""}]
  if {$utilization > $limit && $pending ne "" && [format %.2f [expr {100 * $utilization}]] <= $pending} {
    puts [format "outline: over the band, taken at %.2f%% while pending (signoff/pending, outline_fit, at most %s%%)" \
      [expr {100 * $utilization}] $pending]
    return
  }
  if {$utilization > $limit} {
    error [format "outline: the synthesized partition needs %.1f%% of the frozen %.2f x %.2f um outline, over %.0f%%; the outline is frozen and does not grow" \
      [expr {100 * $utilization}] $partition_w $::partition_h [expr {100 * $limit}]]
  }
}
