# Chip outline and partition size, shared by both levels

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

set row_height 3.78
set site_width 0.48

# Standard-cell area of one partition: the synthesized cells with their
# flops as scan flops, plus what layout adds later but must fit from the
# start (clock tree, SRAM-pin hold repair and ties, 1,800 cells at the
# size of a buf_2). The flow writes the first figure from the synthesized
# netlist into build/pnr (flow/lib/synth_area.py), so the outline follows
# the RTL.
source build/pnr/partition_area.tcl
set partition_layout_reserve 16330.0
set partition_cell_area [expr {$partition_synth_area + $partition_layout_reserve}]
set partition_utilization 0.53

# SRAM keep-out and the partition's own edge margin
set tail_sram_width 784.48
set tail_sram_height 64.36
set sram_halo 10.0
set partition_margin_y 3.78
set partition_margin_x 0.96

# Column of four partitions
set channel [expr {4 * $row_height}]
set west_strip 60.0
set east_strip 70.0
set aspect 1.3
set neighbour_x 0.6
set neighbour_y 0.65
set chip_margin_y 3.78
set chip_margin_x 0.96

# Partition area A = cells / utilization + two SRAMs with their halos.
# With H = 4 h + 3 g and w = 0.6 W - e - s = 0.78 H - e - s, the height h
# solves 3.12 h^2 + (2.34 g - e - s) h - A = 0.
set sram_keepout [expr {($tail_sram_width + $sram_halo) * ($tail_sram_height + $sram_halo)}]
set partition_area [expr {$partition_cell_area / $partition_utilization + 2 * $sram_keepout}]
set column_a [expr {4 * $neighbour_x * $aspect}]
set column_b [expr {3 * $neighbour_x * $aspect * $channel - $west_strip - $east_strip}]
set partition_h_raw [expr {(-$column_b + sqrt($column_b ** 2 + 4 * $column_a * $partition_area)) / (2 * $column_a)}]

set partition_rows [expr {int([snap_up [expr {$partition_h_raw - 2 * $partition_margin_y}] $row_height] / $row_height)}]
set partition_h [expr {$partition_rows * $row_height + 2 * $partition_margin_y}]

# Rounding h up to whole rows makes the column taller, so the width from
# the column is then a little more than the area needs.
set chip_h [expr {4 * $partition_h + 3 * $channel + 2 * $chip_margin_y}]
set chip_w [snap_up [expr {$aspect * $chip_h}] $site_width]
set corner_x [snap_down [expr {$neighbour_x * $chip_w}] $site_width]
set corner_y [expr {$chip_margin_y + [snap_down [expr {$neighbour_y * $chip_h - $chip_margin_y}] $row_height]}]
set partition_w [snap_down [expr {$corner_x - $west_strip - $east_strip}] $site_width]
