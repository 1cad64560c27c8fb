Partition clock tree and hold repair, first cut
===============================================

This run built the partition's clock tree on the placement of
``runs/place_partition.rst`` and repaired hold at the slow and fast corners
together. ``make clock-partition`` repeats it (``flow/tpg_partition/clock.tcl``).

The tree uses only ``sg13g2_buf_4/8/16`` and ``sg13g2_inv_4/8/16`` with
clusters of at most 8 sinks, because the kit's fanout limit of 8 binds clock
nets too. The flow checks after repair that every net reached from clk_core
through buffers, inverters and gates is driven by one of these or by a clock
gate (505 nets).

Early SRAM clocks
-----------------

The plan takes each tail memory's clock 0.5 to 0.7 ns ahead of its port
registers (DR-10). On the tree as built, the memory's clock gate sits only
0.27 ns above its leaves, so hanging the memory on the gate's output gained
0.27 ns and still took 1,003 hold buffers. We therefore gave each memory a
copy of its branch's clock gate, with the same GATE and SCE nets, clocked
from the earliest tree net that leaves the copy's output at least 0.6 ns
ahead. The registers stay on the original gate, so gating is unchanged. The
first two columns below are from runs of the same script with the memory left
on its leaf and hung on the gate's output, before the copy was written. The
copies are named ``u_ram_gate.u_cell_early``, and equivalence must prove them
(they are copies of a gate that the netlist already has).

=================================  ==============  ==============  =============
Figure                             No lead         Gate output     Gate copy
=================================  ==============  ==============  =============
SRAM clock lead (ns)               0               0.27            0.62
Hold buffers                       1,297           1,003           633
Worst setup slack, slow (ns)       +1.118          +1.080          +1.079
=================================  ==============  ==============  =============

With the copy, the memories' write inputs keep 7.05 ns of setup slack, the
read data reaches its registers with 2.42 ns to spare, and the copy's enable
meets its gating check by 2.95 ns.

Results
-------

=======================================  ======================
Figure                                   Value
=======================================  ======================
Insertion delay, slow corner             1.14 to 1.19 ns (tree), 1.31 ns at the worst register
Worst setup slack, slow corner           +1.079 ns
Worst hold slack, slow / fast            +0.206 / +0.100 ns (margin 0.1 ns)
Hold buffers                             633 (592 buf_2, 41 buf_4), 5,966 um2
Share of standard-cell area              1.6% (limit 8%)
=======================================  ======================

From the log::

    [INFO CTS-0901]  Latency 1144.1 - 1194.6 ps, skew 50.5 ps, largest slew at a register 91.8 ps, wire 55916 um
    g_lane\[0\].u_lane.u_tail.u_ram.u_macro: clock 0.622 ns ahead of its branch
    [INFO RSZ-0032] Inserted 633 hold buffers.

The same database timed with the shift-mode constraints in a separate session
meets hold at both corners (+0.206 ns slow, +0.100 ns fast) and setup by
16.96 ns.

Not run
-------

Wires are estimated from placement: there is no global or detailed routing
and no extraction yet. The partition's timing views for the top still come
from the placement, without this tree's latency, and the top's tree is not
built. Equivalence of the netlist with the gate copies has not been run.
