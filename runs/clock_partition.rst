Partition clock tree and hold repair, first cut
===============================================

This run built the partition's clock tree on the placement of
``runs/place_partition.rst`` (RTL ``fb695e5``) and repaired hold at the slow
and fast corners, in the functional and the scan shift mode. ``make
clock-partition`` repeats it (``flow/tpg_partition/clock.tcl``).

The tree uses only ``sg13g2_buf_4/8/16`` and ``sg13g2_inv_4/8/16`` with
clusters of at most 8 sinks, because the kit's fanout limit of 8 binds clock
nets too. The flow checks after repair that every net reached from clk_core
through buffers, inverters and gates is driven by one of these or by a clock
gate.

Early SRAM clocks
-----------------

The plan takes each tail memory's clock 0.5 to 0.7 ns ahead of its port
registers (DR-10). On the tree as built, the memory's clock gate sits only
about 0.27 ns above its leaves, so hanging the memory on the gate's output
gains too little. We therefore give each memory a copy of its branch's clock
gate, with the same GATE and SCE nets, clocked from the tree net above the
gate that puts the copy's output nearest 0.6 ns ahead, within 0.5 to
0.7 ns. The registers stay on the original gate, so gating is unchanged. The copies are named
``u_ram_gate.u_cell_early``, and equivalence must prove them (they are copies
of a gate that the netlist already has).

The choice was made on the first netlist (RTL ``0b1c8ed``), with runs of the
same script that left the memory on its leaf or hung it on the gate's output:

=================================  ==============  ==============  =============
Figure (RTL 0b1c8ed)               No lead         Gate output     Gate copy
=================================  ==============  ==============  =============
SRAM clock lead (ns)               0               0.27            0.62
Hold buffers                       1,297           1,003           633
Worst setup slack, slow (ns)       +1.118          +1.080          +1.079
=================================  ==============  ==============  =============

Shift mode
----------

The functional constraints hold scan_en at 0, so they leave the shift paths
from each Q to the next SCD untimed. After the functional repair the flow
adds the shift constraints as a second mode with scenes at both corners and
repairs hold again. With the functional margin of 0.1 ns on these paths too,
the partition took 1,212 hold buffers in all and the top 2,192. With a
margin of 0.03 ns for the second repair they take 940 and 2,007. The shift
paths run register to register on a 40 ns clock and need no SRAM margin.

Results
-------

=======================================  ======================
Figure (RTL fb695e5)                     Value
=======================================  ======================
Tree latency, slow corner                1.12 to 1.19 ns, 70 ps of skew
SRAM clock lead                          0.59 ns (lane 0), 0.61 ns (lane 1)
Worst setup slack, func slow / fast      +0.875 / +2.606 ns
Worst hold slack, func slow / fast       +0.268 / +0.101 ns
Worst hold slack, shift slow / fast      +0.268 / +0.090 ns
Worst setup slack, shift slow            +16.725 ns
Hold buffers                             940 (883 buf_2, 57 buf_4), 8,838 um2
Share of standard-cell area              2.3% of 384,386 um2 (limit 8%)
=======================================  ======================

From the log::

    [INFO CTS-0901]  Latency 1118.5 - 1188.4 ps, skew 69.9 ps, largest slew at a register 93.4 ps, wire 57421 um
    g_lane\[0\].u_lane.u_tail.u_ram.u_macro: clock 0.591 ns ahead of its branch
    g_lane\[1\].u_lane.u_tail.u_ram.u_macro: clock 0.612 ns ahead of its branch

Not run
-------

Wires are estimated from placement: there is no global or detailed routing
and no extraction yet. Equivalence of the netlist with the gate copies has
not been run.
