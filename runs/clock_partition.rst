Partition clock tree and hold repair, first cut
===============================================

This run built the partition's clock tree on the placement of
``runs/place_partition.rst`` (RTL ``1254b19``) and repaired hold at the slow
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
gains too little. Each memory therefore gets a copy of its branch's clock
gate, with the same GATE and SCE nets, clocked from the tree net above the
gate that puts the copy's output nearest 0.6 ns ahead. The registers stay on
the original gate, so gating is unchanged, and the copies are named
``u_ram_gate.u_cell_early``.

The choice was made on the first netlist (RTL ``0b1c8ed``), with runs of the
same script:

=================================  ==============  ==============  =============
Figure (RTL 0b1c8ed)               No lead         Gate output     Gate copy
=================================  ==============  ==============  =============
SRAM clock lead (ns)               0               0.27            0.62
Hold buffers (functional mode)     1,297           1,003           633
Worst setup slack, slow (ns)       +1.118          +1.080          +1.079
=================================  ==============  ==============  =============

The equivalence job first could not prove the copies: in strict mode each is
a register without a partner, and in settled mode the search ran out of its
1,800 s budget. For a while the flow hung the memories on the gate's output
instead (0.26 to 0.28 ns of lead and 1,337 hold buffers at RTL ``fb695e5``).
Once the job allowed copies of clock gates, the netlist with the copies
proved equivalent, and the copies came back.

Shift mode
----------

The functional constraints hold scan_en at 0, so they leave the shift paths
from each Q to the next SCD untimed. After the functional repair the flow
adds the shift constraints as a second mode with scenes at both corners and
repairs hold again. The functional repair keeps 0.1 ns in hand for the SRAM
inputs. Applied to the shift paths too, that margin nearly doubled their hold
cells, so the shift repair keeps 0.03 ns. The shift paths run register to
register on a 40 ns clock.

Results
-------

=======================================  ======================
Figure (RTL 1254b19)                     Value
=======================================  ======================
Tree latency, slow corner                1.21 to 1.28 ns, 75 ps of skew
SRAM clock lead                          0.64 ns (both lanes)
Worst setup slack, func slow / fast      +1.015 / +2.669 ns
Worst hold slack, func slow / fast       +0.211 / +0.100 ns
Worst hold slack, shift slow / fast      +0.211 / +0.100 ns
Worst setup slack, shift slow            +16.871 ns
Hold buffers                             879 (811 buf_2, 68 buf_4), 8,344 um2
Share of standard-cell area              2.2% of 384,372 um2 (limit 8%)
Equivalence with the RTL (scan_en = 0)   EQUIVALENT, on 3_place.v and on 4_cts.v
=======================================  ======================

Most hold buffers drive the memories' data inputs. From the log::

    [INFO CTS-0901]  Latency 1208.1 - 1283.4 ps, skew 75.4 ps, largest slew at a register 88.8 ps, wire 57678 um
    g_lane\[0\].u_lane.u_tail.u_ram.u_macro: clock 0.639 ns ahead of its branch
    g_lane\[1\].u_lane.u_tail.u_ram.u_macro: clock 0.635 ns ahead of its branch

The equivalence figure is from the equivalence job of the placed partition,
run once on ``3_place.v`` and once on this stage's ``4_cts.v`` (with
PARTITION_PLACED_NETLIST pointing at it).

Not run
-------

Wires are estimated from placement: there is no global or detailed routing
and no extraction yet.
