Top clock trees and hold repair, first cut
==========================================

This run built the top's trees for clk_core and clk_dl on the placement of
``runs/place_top.rst`` (RTL ``fb695e5``) and repaired hold at the slow and
fast corners in the functional and shift modes, as the partition's run does.
``make clock-top`` repeats it (``flow/laholm_tpg/clock.tcl``). The partitions
come in with their timing views from ``runs/clock_partition.rst``, which
carry their own tree's latency.

Balance with the partitions
---------------------------

The tree builder takes each partition's clock pin as a sink with the
partition's own latency, so the pins are reached early and the registers
behind them are clocked together with the top's. At the slow corner the
four partition pins are reached at 0.85 to 0.87 ns, and the partition's view
gives 1.07 to 1.19 ns inside it for the slews there, so its registers are
clocked at about 1.92 to 2.06 ns. The west strip's sample registers are at
2.08 to 2.10 ns, within the plan's 150 ps.

Frame memories
--------------

Their clocks are ungated, so each is moved up its own branch of the tree to
0.5 to 0.7 ns ahead of where it was: the 512x64 reached 0.59 ns and the
512x32 0.64 ns. The buffer's read path keeps 1.19 ns of setup slack, its data
inputs 6.2 ns and its address 6.5 ns.

Results
-------

=======================================  ======================
Figure (RTL fb695e5)                     Value
=======================================  ======================
clk_core tree, slow corner               0.81 to 2.03 ns (partition pins to registers)
clk_dl tree, slow corner                 0.87 to 0.93 ns
Insertion delay through both levels      about 2.0 to 2.1 ns (limit 5.1 ns)
Worst setup slack, func slow / fast      +0.217 / +2.932 ns
Worst hold slack, func slow / fast       +0.337 / +0.102 ns
Worst hold slack, shift slow / fast      +0.120 / +0.061 ns
Hold buffers                             1,359 (1,325 buf_2, 34 buf_4), 12,514 um2
Share of the top's standard-cell area    5.0% of 250,217 um2 (limit 8%)
=======================================  ======================

The worst setup path runs from ``u_readout.frame_word[2]``, on a late branch
of the tree (2.19 ns), through a string of 13 buffers that repair left on a
high-fanout select, to the buffer's read data registers (1.88 ns), so it
loses 0.31 ns to the tree.

Most hold cells sit at the sample input registers in the west strip. The
sample ports have a minimum input delay of 0 against the mean clock arrival
of the top's registers, and the constraints' 5% derate on a tree of about
1.8 ns turns that into a miss of about 0.16 ns at the fast corner, which
costs several buffers a bit with the 0.1 ns margin. On the previous run of
this flow the same cause gave 2,007 hold buffers (7.5% of the top's area),
so the figure moves from placement to placement and stands close to the
limit. The memories' data inputs come next. Giving only the SRAM clock pins
the larger margin (0.07 ns more hold uncertainty there and 0.03 ns margin
elsewhere) was tried on that run and saved nothing (2,050 buffers), so it
was not kept.

Across the chip the hold cells are 4 x 12,592 + 12,514 = 62,882 um2 of about
1.80 mm2 of standard cells, or 3.5%.

Not run
-------

No routing or extraction, and no equivalence run of the top's netlist after
this stage.
