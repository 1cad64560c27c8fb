Top clock trees and hold repair, first cut
==========================================

This run built the top's trees for clk_core and clk_dl on the placement of
``runs/place_top.rst`` (RTL ``1254b19``) and repaired hold at the slow and
fast corners in the functional and shift modes, as the partition's run does.
``make clock-top`` repeats it (``flow/laholm_tpg/clock.tcl``). The partitions
come in with their timing views from ``runs/clock_partition.rst``, which
carry their own tree's latency.

Balance with the partitions
---------------------------

The tree builder takes each partition's clock pin as a sink with the
partition's own latency, so the pins are reached early and the registers
behind them are clocked together with the top's. At the slow corner the
four partition pins are reached at 0.68 to 0.70 ns, and the partition's view
gives 1.13 to 1.25 ns inside it for the slews there, so its registers are
clocked at about 1.81 to 1.95 ns. The west strip's sample registers are at
1.88 ns, within the plan's 150 ps.

Frame memories
--------------

Their clocks are ungated, so each is moved up its own branch of the tree to
0.5 to 0.7 ns ahead of where it was: the 512x64 reached 0.59 ns and the
512x32 0.66 ns. The buffer's read path keeps 1.16 ns of setup slack, its data
inputs 6.2 ns and its address 6.6 ns.

Results
-------

=======================================  ======================
Figure (RTL 1254b19)                     Value
=======================================  ======================
clk_core tree, slow corner               0.64 to 1.84 ns (partition pins to registers)
clk_dl tree, slow corner                 0.96 to 0.98 ns
Insertion delay through both levels      about 1.9 to 2.0 ns (limit 5.1 ns)
Worst setup slack, func slow / fast      +0.424 / +2.977 ns
Worst hold slack, func slow / fast       +0.383 / +0.098 ns
Worst hold slack, shift slow / fast      +0.252 / +0.087 ns
Hold buffers                             1,589 (1,351 buf_2, 238 buf_4), 15,711 um2
Share of the top's standard-cell area    6.2% of 253,541 um2 (limit 8%)
=======================================  ======================

The worst setup path runs from ``u_readout.frame_word[1]`` through a string
of buffers that repair left on a high-fanout select to the buffer's read data
registers (``read_data[62]``). At the fast corner the functional hold misses
its 0.1 ns margin by 2 ps, at ``u_buffer.enable_high`` into ``read_data[74]``.

Most hold cells sit at the sample input registers in the west strip. The
sample ports have a minimum input delay of 0 against the mean clock arrival
of the top's registers, and the constraints' 5% derate on a tree of about
1.8 ns turns that into a miss of about 0.16 ns at the fast corner, which
costs several buffers a bit with the 0.1 ns margin. The memories' data
inputs come next. The figure moves from placement to placement: runs of the
same flow on earlier netlists gave 1,359 and 2,007 hold buffers (5.0% and
7.5%), so it stands close to the limit. Giving only the SRAM clock pins the
larger margin (0.07 ns more hold uncertainty there and 0.03 ns margin
elsewhere) was tried on the 2,007 run and saved nothing (2,050 buffers), so
it was not kept.

Across the chip the hold cells are 4 x 8,344 + 15,711 = 49,087 um2 of about
1.79 mm2 of standard cells, or 2.7%.

Not run
-------

No routing or extraction, and no equivalence run of the top's netlist after
this stage.
