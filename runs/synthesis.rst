Synthesis of both levels and the tail length
============================================

Both levels were synthesized at full size from the RTL as committed at
``26c8974``, on the slow corner (1.08 V, 125 C) and the approved cell list, with
the functional constraints of each level. The partition is synthesized by
itself. The top is synthesized with the partition as a black box, so its
netlist instantiates ``u_part0`` to ``u_part3`` as macros, and its count
leaves the partitions out. Registers keep their names and polarity, which
costs some percent of cells but lets sign-off check the netlist against the
RTL register by register. ``make synth-partition``, ``make synth-top`` and
``make synth-tail-table`` repeat the runs.

Cell counts
-----------

=============  ======  =======  ========================  =========  ===========  ====  ======  ===============  =====================
Netlist        Cells   Buffers  Without buffers and ties  Registers  Clock gates  Ties  Macros  Cell area (um2)  With scan flops (um2)
=============  ======  =======  ========================  =========  ===========  ====  ======  ===============  =====================
tpg_partition  19,079  457      18,620                    2,573      12           2     2       289,346          326,890              
laholm_tpg     10,163  428      9,733                     2,182      24           2     6       183,100          214,997              
=============  ======  =======  ========================  =========  ===========  ====  ======  ===============  =====================

Both netlists pass the approved-list check (``make check-approved``). Cell
area counts standard cells only, once with the registers as synthesized and
once with every register swapped for its scan flop, as the floorplan step
does. The plan's estimate before synthesis was 281,900 um2 of placed cells in
a partition at TAIL_LEN 5, scan flops and hold buffers included. The
synthesized partition takes 352,899 um2 at TAIL_LEN 5 and 326,890 um2 at the
chosen TAIL_LEN 4 (below), before hold repair, so the outline must be redone with
the synthesized area, as the plan says.

Tail length
-----------

The partition was synthesized at each TAIL_LEN from 4 to 7 (DR-9). The chip
figure adds four partitions and the top. The placed estimate adds the plan's
allowance for the clock tree, SRAM-pin hold repair and ties, 1,800 cells a
partition and 1,500 at the top.

========  ===============  ========================  =========  ===============  ================  ======================  ===========
TAIL_LEN  Partition cells  Without buffers and ties  Registers  Cell area (um2)  Chip synthesized  Chip placed (estimate)  From 85,000
========  ===============  ========================  =========  ===============  ================  ======================  ===========
4         19,079           18,620                    2,573      326,890          86,479            95,179                  +10,179    
5         20,881           20,366                    2,729      352,899          93,687            102,387                 +17,387    
6         21,610           21,047                    2,885      368,706          96,603            105,303                 +20,303    
7         22,893           22,273                    3,041      387,496          101,735           110,435                 +25,435    
========  ===============  ========================  =========  ===============  ================  ======================  ===========

Every tail length lands above the planned 85,000 placed cells, and
TAIL_LEN = 4 comes nearest, at 95,179 (estimate). The partition is the
cause: it synthesizes to about 20,881 cells at TAIL_LEN 5 against
the 16,200 that the plan left for its logic, while the top is below its
estimate (10,163 cells against 11,500). A step of TAIL_LEN adds
729 to 1,802 cells a partition. The planned size is therefore corrected
upward, to the routed count below, and nothing is padded or cut.
The RTL and the model take TAIL_LEN 4 from commit ``26c8974`` on, and the
cell counts above are at that length.

The first routed layouts of that RTL (``build/pnr/*/final.v``, written at
00:02 and 00:03) hold 22,473 cells in the partition and 13,917 at the top,
fill cells and macros aside, so the chip has 103,809 placed cells. Layout
added 3,394 cells to the partition and 3,754 to the top, about twice the
plan's allowance, so the estimate in the table is low by about 8,600. Every
other tail length would be further still from 85,000, so the choice stands.

Timing after synthesis
----------------------

Synthesis estimates the layout (wires, clock tree, buffers at the ports) and
reports the worst setup slack at the slow corner under the functional
constraints. It also times the netlist with ideal clocks and wire loads by
fan-out alone, before any repair, which is the more pessimistic figure. The
paths below are the ones that placement has to hold.

=============  ==========================  =======================================
Level          Layout estimate (ns)        Ideal clocks, wires by fan-out (ns)
=============  ==========================  =======================================
tpg_partition  +0.005                      -1.113 (total -116.26)
laholm_tpg     +0.80                       +0.681 (total 0.00)
=============  ==========================  =======================================

The worst paths of each kind, by the timing with ideal clocks:

=============  ==========  ============================================  =============================================
Level          Slack (ns)  Start register                                End register                                 
=============  ==========  ============================================  =============================================
tpg_partition  -1.113      ``g_lane[1].u_lane.u_filter.coeff_l[1]``      ``g_lane[1].u_lane.u_filter.product[0][22]``
tpg_partition  -1.061      ``g_lane[1].u_lane.u_correct.found_d``        ``g_lane[1].u_lane.u_correct.stored[1][7]``
tpg_partition  -1.012      ``g_lane[1].u_lane.u_filter.product[2][2]``   ``g_lane[1].u_lane.u_filter.y[19]``
tpg_partition  -0.993      ``g_lane[0].u_lane.u_tail.energy_s[3][3]``    ``g_lane[0].u_lane.u_tail.corr[68]``
laholm_tpg     +0.681      ``u_frame_path.u_queue.read_ptr[1]``          ``u_frame_path.u_readout.header_overwritten``
laholm_tpg     +0.731      ``u_frame_path.u_queue.read_ptr[1]``          ``u_frame_path.u_readout.marked``
laholm_tpg     +0.948      ``u_frame_path.u_buffer.u_ram_low.u_macro``   ``u_frame_path.u_buffer.read_data[1]``
laholm_tpg     +0.964      ``u_frame_path.u_buffer.u_ram_high.u_macro``  ``u_frame_path.u_buffer.read_data[86]``
=============  ==========  ============================================  =============================================

A reading of both netlists in OpenSTA with the committed constraints (ideal
clocks, no wires) fails only on paths through nets of more than 64 loads,
which synthesis leaves unbuffered for placement: at RTL ``1254b19`` every
failing endpoint (2,733 in the partition, 1,840 at the top) lay behind one of
them. This count was not repeated on the final netlists. The nets are
the synchronized core reset, which drives every flop of its level in one
net, and the clock-gate enables that it also reaches, since the gates are
held open in reset. Placement builds these trees.

Constraints
-----------

The constraints of both levels were read by an early sign-off run on these
netlists, in both modes (lock, sdc, constrained and exceptions). The top
passes. The partition passes constrained and exceptions, and fails sdc only
because its sign-off configuration gives no port budgets yet: every partition
port is registered, so the constraints give each side half a cycle, and the
configuration needs port entries of 0 to 4.158 ns in the functional mode and
0 to 20 ns in shift, with the ``sg13g2_buf_4`` driver and a 10 fF load. With
those entries, in a configuration of our own under ``build/``, the partition
passes too.

Equivalence
-----------

``make equiv-partition`` compares the partition's netlist with its RTL
register by register, with the SRAMs compared at their pins. On these
netlists it passed. ``make equiv-top`` compares the top's netlist with the
partitions and SRAMs as boxes, and it passed. At the top, registers that
reset to 1 are held inverted behind a clear, because the approved list has no flop with an asynchronous
set, so that job pairs registers by behaviour instead of by name.

``make equiv-partition-placed`` was also run on the layout's routed
partition (``build/pnr/tpg_partition/final.v`` written at 00:02, from the
partition netlist of the RTL named above), with its scan chains stitched. It
passed register by register with the scan enable held low. The two clock
gates that the layout adds to clock the lane SRAMs early are taken as copies
of the RTL's gates, and the 31,350 fill cells, which have no function, are
left out. The same netlist passes the approved-list check (53,825 instances,
fill included). An earlier run on the netlist after clock tree synthesis, of
RTL ``fb695e5``, had passed too.

The checks were seen to fail on bad inputs. The approved-list check fails on
``tests/cases/netlist_and4.v`` (exit 1, "sg13g2_and4_1: 1 instances,
removed"). The equivalence check of the partition fails (exit 1,
not equivalent, at the address of a tail SRAM) on the synthesized netlist
edited by ``tests/cases/netlist_swapped_gate.sed``, which turns one NAND into
a NOR.

Not run or not checked
----------------------

- The placed counts in the tail table are estimates from the plan's
  allowances, not from a placement.
- The shift-mode constraints were read by the early sign-off run only. No
  timing of either netlist in shift mode was looked at beyond that.
