Top floorplan and placement with the partition abstract
=======================================================

This run placed ``laholm_tpg`` around four copies of the partition. The
netlist is ``build/synth/laholm_tpg/synth.v`` from RTL ``1254b19``, with
``tpg_partition`` as a block, and the constraints are
``constraints/laholm_tpg.func.sdc``. The partition comes in as its abstract:
its LEF and one timing view a corner, each written in a session of its own
from the partition's clock tree stage with wires estimated from placement, so
the views carry the partition's clock latency. Paths through the partition
ports are estimates until the partition is routed. The first placement, at
RTL ``0b1c8ed`` with views from the placed partition and ideal clocks, is kept
in the last column for comparison. ``make place-top`` repeats the run.

Floorplan
---------

The die is an L of 2820.96 x 2169.72 um with the neighbour above y = 1409.94
and east of x = 1692.48 (0.60 W and 0.65 H, on the site and row grid). The
partitions stand in a column at x = 60 um with channels of 15.12 um, and strip
s between ``u_part3`` and the neighbour is 70.08 um wide. The 512x64 frame
memory is flush with the south edge at the east end, mirrored so that its pins
face north, and the 512x32 stands above its west end with its pins facing
south and a band of 75.6 um between them. Each sample bit is level with the
partition pin that its input register drives, and each partition scan pin
level with its own pin on the partition.

Results
-------

=======================================  ==================  ==================
Figure                                   RTL 1254b19         RTL 0b1c8ed
=======================================  ==================  ==================
Top's own placed cells                   11,934              11,880
Top's standard-cell area                 230,570 um2         229,514 um2
Worst setup slack                        +0.530 ns           +0.614 ns
Total negative slack                     0.000 ns            0.000 ns
Worst hold slack (ideal clocks)          -0.217 ns           -0.547 ns
Global-route overflow                    0 (10.3% used)      0 (10.1% used)
Scan chains 32 to 37 (clk_core)          316 or 317 flops    316 or 317 flops
Scan chain 38 (clk_dl)                   283 flops           283 flops
=======================================  ==================  ==================

Timing is at the slow corner with the constraints' 5% on-chip variation, scan
flops in, ideal clocks at the top and wires estimated from placement. The
worst setup path runs from ``u_frame_path.u_readout.frame_word[1]`` to the
buffer's read data register ``read_data[62]``. In the first run it was the
512x32's read (6.79 ns clock to output) into ``read_data[95]``. The worst
hold miss is at the 512x64's inputs (from ``u_sorter.frame_list[17]``), to
be repaired with the clock tree (see ``runs/clock_top.rst``). The target of
-0.42 ns or better is met.

Strip s (DR-8). From the global routes, 71 nets cross strip s at y = 1500 um
(25 on Metal2, 46 on Metal4) and 69 at y = 1700 um, which is the 69 east
nets of ``u_part3`` and two others. The strip has 146 tracks a vertical layer, 175
on Metal2 and Metal4 after the global router's derating, so it is about 41%
full, and nothing crosses it above ``u_part3``'s east pins. The tightest
place of the whole die is in the hub above the 512x32, at 90% of what
detailed routing can fill::

    Total          1244311        127853           10.28%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (2030.4, 820.8) (2059.2, 849.6) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.
    scan chains: 15 synchronizer first stages, lengths 316 317 316 317 316 317 283

The 15 first stages of the synchronizers (``*_sync.meta``) are in the chains
but end none of them. Their D inputs, two of which come straight from the
reset ports, are untimed in the constraints, and the flow lets exactly these
through its check for unconstrained endpoints and names them in the log.

The floorplan check passed. The early sign-off run of the top on this DEF
(``signoff run signoff/laholm_tpg.toml --early``) gave SIGNOFF PARTIAL, with
lock, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) passed.

Not run
-------

No routing or extraction. The partition's timing views are from its clock
tree stage, not from a routed partition. The top's hub logic sits mostly in
a band east of ``u_part0`` to ``u_part2``, which routing still has to
confirm.
