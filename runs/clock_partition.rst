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
registers (DR-10). Each memory's clock pin is moved up its branch of the tree
toward that lead, but never past the branch's clock gate, and the gate sits
only about 0.27 ns above the leaves. So the memories get 0.28 ns (lane 0) and
0.26 ns (lane 1).

We also tried giving each memory a copy of its branch's clock gate, with the
same GATE and SCE nets, clocked higher up the tree. That reached 0.62 ns and
cut the hold buffers by a third on the first netlist (RTL ``0b1c8ed``), but
the equivalence check could not prove the result against the RTL: in strict
mode the copy is a register without a partner, and in settled mode the
search ran out of its 1,800 s budget after 28 minutes. The copy was
therefore dropped. The table gives the first netlist's figures from runs of
the same script:

=================================  ==============  ==============  =============
Figure (RTL 0b1c8ed)               No lead         Gate output     Gate copy
=================================  ==============  ==============  =============
SRAM clock lead (ns)               0               0.27            0.62
Hold buffers (functional mode)     1,297           1,003           633
Worst setup slack, slow (ns)       +1.118          +1.080          +1.079
Equivalence with the RTL           not run         not run         not proven
=================================  ==============  ==============  =============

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
Figure (RTL fb695e5)                     Value
=======================================  ======================
Tree latency, slow corner                1.12 to 1.19 ns, 70 ps of skew
SRAM clock lead                          0.28 ns (lane 0), 0.26 ns (lane 1)
Worst setup slack, func slow / fast      +1.219 / +2.716 ns
Worst hold slack, func slow / fast       +0.215 / +0.100 ns
Worst hold slack, shift slow / fast      +0.215 / +0.096 ns
Worst setup slack, shift slow            +17.108 ns
Hold buffers                             1,337 (1,252 buf_2, 85 buf_4), 12,592 um2
Share of standard-cell area              3.2% of 387,901 um2 (limit 8%)
Equivalence with the RTL (scan_en = 0)   EQUIVALENT, on 3_place.v and on 4_cts.v
=======================================  ======================

Most hold buffers drive the memories' data inputs. From the log::

    [INFO CTS-0901]  Latency 1118.5 - 1188.4 ps, skew 69.9 ps, largest slew at a register 93.4 ps, wire 57421 um
    g_lane\[0\].u_lane.u_tail.u_ram.u_macro: clock 0.278 ns ahead of its branch
    g_lane\[1\].u_lane.u_tail.u_ram.u_macro: clock 0.256 ns ahead of its branch

The equivalence figure is from the equivalence job of the placed partition,
run once on ``3_place.v`` and once on this stage's ``4_cts.v`` (with
PARTITION_PLACED_NETLIST pointing at it). Both were EQUIVALENT.

Not run
-------

Wires are estimated from placement: there is no global or detailed routing
and no extraction yet. A lead of 0.5 to 0.7 ns needs the memory's gate
placed higher in the tree, for example by building the tree with the
memories' clock pins taken off and hanging them back on afterwards, which
was not tried.
