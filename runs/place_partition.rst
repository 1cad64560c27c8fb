Partition floorplan and placement at full size
==============================================

This run sized the partition from its first synthesis and placed it. The
figures below are from the netlist synthesized at RTL ``1254b19`` (TAIL_LEN 5,
20,883 cells, 2,729 registers) with ``constraints/tpg_partition.func.sdc``.
The first placement, at RTL ``0b1c8ed``, is kept in the last column of the
tables for comparison. ``make place-partition`` repeats the run (floorplan,
power grid, placement with scan, four threads), and ``make
check-floorplan-partition`` holds the result to the floorplan and scan plan.

Outline
-------

Before synthesis the outline was sized from the plan's estimate of 281,900 um2
of placed cells. The first synthesis gave 315,198 um2 of standard cells, and
353,890 um2 with every register swapped for an ``sg13g2_sdfrbpq`` flop. We
added a reserve of 16,330 um2 for what layout adds later (1,800 cells of
clock tree, SRAM-pin hold repair and ties, counted at the size of a
``buf_2``) and sized the partition for 53% of the area left by the two tail
memories and their 10 um halos. ``flow/outline.tcl`` holds these figures and
solves the column for the partition height. The later netlists come to
within 0.2% of that (353,441 um2 at ``fb695e5``), so the outline still holds.

===========================  =================  ======================
Figure                       Estimate           First synthesis
===========================  =================  ======================
Partition cells (um2)        281,900            370,220 with reserve
Partition area               0.650 mm2          0.817 mm2
Partition w x h (um)         1385.28 x 472.50   1562.40 x 529.20
Die W x H (um)               2526.24 x 1942.92  2820.96 x 2169.72
Inner corner (um)            1515.36, 1262.52   1692.48, 1409.94
===========================  =================  ======================

A change of TAIL_LEN changes the synthesized area, and with it
``partition_synth_area`` in the outline file. The floorplan check fails while
the starting utilization is more than 1.5 points off 53%, so a stale outline
cannot pass unnoticed.

Results
-------

=======================================  ==================  ==================
Figure                                   RTL 1254b19         RTL 0b1c8ed
=======================================  ==================  ==================
Starting utilization (reserve included)  53.2%               53.3%
Placed instances                         22,836              23,544
Placed standard-cell area                369,737 um2         369,994 um2
Worst setup slack, clk_core              +1.120 ns           +1.086 ns
Total negative slack                     0.000 ns            0.000 ns
Worst hold slack (ideal clocks)          -0.705 ns           -0.698 ns
Global-route overflow                    0 (27.1% used)      0 (27.2% used)
Scan chains (8)                          341 or 342 flops    331 or 332 flops
=======================================  ==================  ==================

Timing is at the slow corner (1.08 V, 125 C) with the constraints' 5% on-chip
variation, scan flops in, ideal clocks and wires estimated from placement.
The worst setup path now runs in lane 1's filter (``u_filter.product[0][2]``
to ``y[19]``). Timing-driven global placement sized and buffered the paths
that synthesis had left short (-1.12 ns with ideal clocks and wires by
fan-out), for 5.3% more cell area. The target of
-0.42 ns or better is met. The hold misses are at the tail memories' inputs
(``u_tail.ram_wdata[10]`` into lane 0's SRAM, -0.705 ns), as expected before
the clock tree takes each SRAM's clock early and hold is repaired (see
``runs/clock_partition.rst``).

From the reports::

    [INFO GPL-1013] Total timing-driven delta area: 18410.72 (+5.30%)
    Total           525883        142573           27.11%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (878.4, 288.0) (907.2, 316.8) um: 82% of what detailed routing can fill
    scan chains: 2729 flops, lengths 341 341 341 341 341 341 341 342

The floorplan check passed: both tail memories flush with their edges at the
east end and facing their lane, nothing in their 10 um keep-out, sample and
scan pins on the west edge, the other 69 pins low on the east edge, every
chain at most 400 flops on clk_core alone, supply pins on TopMetal1.

Early sign-off
--------------

``signoff run signoff/tpg_partition.toml --early build/pnr/tpg_partition/3_place.def``
gave SIGNOFF FAIL: lock, constrained (19 of 19) and exceptions (3 of 3) passed,
placement is not applicable on this kit, and sdc failed 8 of 20 items because
the configuration gives no ``[[timing.port]]`` budgets (input_ns, output_ns,
driver, load_ff) for the partition's ports in either mode.

A first try of that run stopped at reading the DEF, because the layout had
used the kit's technology LEF, whose via rules (``viaTop1Array``) the flow
platform's LEF, which sign-off reads, does not have. The flow now reads the
platform's technology and cell LEF.

Not run
-------

No routing or extraction. The partition's timing views for the top come from
its clock tree stage with wires estimated from placement.
