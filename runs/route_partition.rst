Partition routing
=================

This run took ``tpg_partition`` from its clock tree stage to a routed database,
GDS and the views the top reads. The netlist is the one synthesized at RTL
``26c8974`` (TAIL_LEN 4, 19,079 cells, 2,573 registers). With the outline
computed from it, the partition is 1514.88 x 514.08 um.
``make route-partition gds-partition abstract-partition`` repeats it, with the
routing stages on eight threads. The whole partition flow, floorplan to
views, takes about half a minute.

Stages
------

Each stage reads the database of the one before and writes its own, so that a
change restarts at the stage it touches.

==============  ===================================  ==========================================
Stage           Script                               Database
==============  ===================================  ==========================================
Global route    ``flow/tpg_partition/groute.tcl``    ``5_grt.odb``: routes, repair, diodes, fill
Detailed route  ``flow/tpg_partition/droute.tcl``    ``6_route.odb``
Final           ``flow/tpg_partition/final.tcl``     ``final.odb``, ``final.def``, ``final.v``,
                                                     ``final.spef``
GDS             ``flow/lib/stream_gds.py``           ``final.gds``
Views           ``flow/tpg_partition/abstract.tcl``  ``tpg_partition.lef`` and one Liberty a
                                                     corner, each corner in a session of its own
==============  ===================================  ==========================================

Signals route on Metal2 to Metal5, with Metal1 left to the pins. The tracks
are the kit's pitches put on the cell grid (0.48 um in x, 0.42 um in y), and
the global router keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5. After global routing the constraints are read again with the
tree built, repair_design and setup repair run on the global routes, and hold
is repaired with the clock stage's margins (0.1 ns functional, 0.03 ns shift).
The antenna repair found nothing to mend at 10% margin. Fill is plain
``sg13g2_fill_1/2/4/8`` (31,350 cells), placed before detailed routing, since
the decap cells break Metal1 spacing. The GDS is the DEF streamed by KLayout
with the kit's cell and SRAM layouts merged in, pins on datatype 2 and their
labels on datatype 25, written without time stamps so that a rebuild gives
the same file. The timing views come from an SDC without the
``set_driving_cell`` lines.

SRAM clock and the fanout limit
-------------------------------

The first routed partition (at TAIL_LEN 5) failed sign-off's fanout check on
one pin:
``clkbuf_0_clk_core/X`` drove 9 loads against the kit's limit of 8. Lane 1's
copy of the SRAM clock gate had been hung on the tree's root net, which the
tree builder had already filled. The early-clock helpers now take a net only
while it drives fewer than 8 pins; a full net is reached through a twin of its
driver, fed from the same input and sized for the same arrival. At TAIL_LEN 5
lane 1's copy hung on such a twin of the root buffer.

=====================================  ================  ================
Figure (TAIL_LEN 5)                    Before            After
=====================================  ================  ================
Fanout of clkbuf_0_clk_core            9 (limit 8)       8
SRAM clock lead, lane 0 / 1            0.639 / 0.635 ns  0.639 / 0.581 ns
Hold buffers after routing             974               1,013
=====================================  ================  ================

In ``runs/runs.csv`` the failing sign-off run is
``signoff_partition_tail5_fanout``, and the After column is the layout of
``route_partition_tail5``, whose own checks counted the same 1,013 hold
buffers.

At TAIL_LEN 4 both copies found a net with room (leads 0.625 and 0.638 ns),
and no twin was built.

Excluding the full root net without the twin moved lane 1 to the clock port
itself (0.86 ns of lead, outside the plan's 0.5 to 0.7 ns), so that variant
was not kept.

Results
-------

Flow figures are the router's own estimates and extraction, at the slow
corner for setup and the fast corner for hold. Sign-off's figures are in
``runs/signoff_partition.rst``.

=======================================  ===========  ===========  ===========
Figure (TAIL_LEN 4)                      Clock tree   Global       Final
=======================================  ===========  ===========  ===========
Worst setup slack, slow (ns)             +1.122       +1.023       +1.690
Worst hold slack, fast (ns)              +0.082       +0.100       +0.051
Hold buffers                             946          1,006        1,006
Standard-cell and SRAM area (um2)        459,157      460,202      460,202
=======================================  ===========  ===========  ===========

From the logs::

    [INFO CTS-0901]  Latency 1150.2 - 1233.8 ps, skew 83.6 ps, largest slew at a register 82.2 ps, wire 54931 um
    [INFO GRT-9038] Overflow of the first routes: 74 tracks on 62 gcell edges, 0 edges short of tracks.
    Total           491035        134315           27.35%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1224.0, 288.0) (1252.8, 316.8) um: 81% of what detailed routing can fill
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 978804 um.

Global routing ends without overflow and detailed routing without a
violation, in about two seconds. The flow's extraction reads setup 0.7 ns
better and fast-corner hold 0.06 ns worse than sign-off's, whose slow corner
takes the RC rules' capacitance times 1.12. Its figures are the ones to go by.

Not run
-------

No timing repair runs on the extracted wires: routed timing met with margin
at every corner and mode in sign-off, so there was nothing for an ECO stage
to mend. The strict antenna deck was run on the top's GDS, which holds the
partition's (``runs/signoff_top.rst``).
