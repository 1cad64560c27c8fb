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
four partition pins are reached at 0.66 to 0.71 ns, and the partition's
view gives 1.07 to 1.19 ns inside it for the slews there, so its registers
are clocked near 1.8 ns, against 1.83 to 1.85 ns at the west strip's input
registers. The plan asks for 150 ps at most between these two.

Frame memories
--------------

Their clocks are ungated, so each is moved up its own branch of the tree to
0.5 to 0.7 ns ahead of where it was: the 512x64 reached 0.52 ns and the
512x32 0.48 ns, the most its branch allows. The buffer's read path keeps
1.13 ns of setup slack, its data inputs 6.0 ns and its address 5.6 ns.

Results
-------

=======================================  ======================
Figure (RTL fb695e5)                     Value
=======================================  ======================
clk_core tree, slow corner               0.63 to 1.77 ns (partition pins to registers)
clk_dl tree, slow corner                 0.96 to 1.00 ns
Insertion delay through both levels      about 2.0 ns (limit 5.1 ns)
Worst setup slack, func slow / fast      +0.579 / +2.889 ns
Worst hold slack, func slow / fast       +0.352 / +0.103 ns
Worst hold slack, shift slow / fast      +0.237 / +0.083 ns
Hold buffers                             2,007 (1,829 buf_2, 178 buf_4), 19,176 um2
Share of the top's standard-cell area    7.5% of 256,268 um2 (limit 8%)
=======================================  ======================

The hold cells are mostly at the sample input registers, about 690 of them,
and at the frame memories' data inputs, about 660. The sample ports have a
minimum input delay of 0 against the mean clock arrival of the top's
registers, while the input registers are clocked with the partitions, about
0.09 ns later, and the constraints' 5% derate on a 1.8 ns tree adds about
0.17 ns more. The fast corner then misses by 0.16 ns before repair, which
costs five to six buffers a bit with the 0.1 ns margin. Giving only the SRAM
clock pins the larger margin (by 0.07 ns more hold uncertainty there and
0.03 ns elsewhere) was tried and saved nothing (2,050 buffers), so it was not
kept. The downlink bytes, timed against the clk_dl pin, start 0.61 ns short.

Across the chip the hold cells are 4 x 8,838 + 19,176 = 54,528 um2 of about
1.79 mm2 of standard cells, or 3.0%.

Not run
-------

No routing or extraction. The check that the clock nets use only the clock
gate and buffers or inverters of drive 4 and up passed in the flow (the
partitions' own nets are checked in their run). Equivalence of the repaired
netlist has not been run.
