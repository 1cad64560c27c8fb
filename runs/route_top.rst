Top routing
===========

This run took ``laholm_tpg`` from synthesis to a routed database and GDS
around four copies of the routed partition. The netlist is the one
synthesized at RTL ``26c8974`` (TAIL_LEN 4, 10,169 cells), and the die is the
L of 2742.24 x 2109.24 um that the outline gives with the smaller partition.
The partition comes in as its LEF
abstract and one Liberty view a corner, all from the routed partition of
``runs/route_partition.rst``. ``make route-top gds-top`` repeats it, with the
routing stages on eight threads, in about 45 seconds from the floorplan on.

The stages and their settings are the partition's (``flow/laholm_tpg/groute.tcl``,
``droute.tcl``, ``final.tcl``), with three additions at the top.

- Port buffers. Sign-off wants a buffer between every port that switches and
  the logic or block behind it. The placement now runs ``buffer_ports``, and
  gives the inputs under case analysis in functional mode (``scan_in`` and
  ``test_mode``), which it passes over, a buffer each with ``insert_buffer``.
  That took the electrical check from 106 ports without a buffer to none.
- Diodes at the partition pins. The partition's abstract has no antenna
  values, so a ``sg13g2_antennanp`` is placed beside each partition input and
  beside each gate that a partition output drives, before global routing
  (456 diodes).
- The GDS merges the partition's own GDS into the top's, with the kit's cell
  and SRAM layouts.

Clock tree and SRAM clocks
--------------------------

The tree is balanced to the partitions' latency from their routed views, as
in ``runs/clock_top.rst``. clk_core reaches its sinks between 0.63 ns (the
partition clock pins) and 1.55 ns, and clk_dl between 0.90 and 0.92 ns.
Through both levels the latest clk_core register is clocked at 1.93 ns
(the project's insertion-delay check, limit 5.1 ns).

The frame memories' clock pins are moved up their branch, as before, but each
net up the branch is now tried with the pin on it, straight and behind a
``sg13g2_buf_4`` of its own. A routed run at TAIL_LEN 5 that chose by the
arrival at each driver got 0.43 and 0.46 ns of lead, below the plan's 0.5 to
0.7 ns, because the wire from a far driver takes back part of the lead. With
the pin tried on each net the same placement got 0.68 and 0.59 ns. At
TAIL_LEN 4 the 512x32 still came out at 0.76 ns, one level of the tree too
early, and the extra buffer brought it back into the range.

=======================================  ===============  ===============
Lead, 512x64 / 512x32 (ns)               Before           After
=======================================  ===============  ===============
TAIL_LEN 5, driver arrival / pin tried   0.434 / 0.459    0.680 / 0.588
TAIL_LEN 4, without / with the buffer    0.574 / 0.762    0.582 / 0.637
=======================================  ===============  ===============

Strip s (DR-8)
--------------

Strip s is the 70.08 um between ``u_part3``'s east edge (x = 1574.88 um) and
the neighbour's west edge (x = 1644.96 um), from the inner corner
(y = 1368.36 um) to the north edge. The global routes were counted on its two
upright layers at every gcell row (``5_grt_strip_s.rpt``), against 146 tracks
a layer less the global router's cut (65% on Metal2, 15% on Metal4), 175
tracks in all.

==================  ==========  ==========  ==========  ==========
Row of strip s      Metal2      Metal4      Nets        Use
==================  ==========  ==========  ==========  ==========
y = 1375.2 um       31          61          92          52.5%
y = 1440.0 um       32          51          83          47.4%
y = 1576.8 um       26          45          71          40.5%
==================  ==========  ==========  ==========  ==========

The busiest row is at the foot of the strip, where the 27 readout and
downlink nets join the east nets of ``u_part3``. Nothing in the strip
overflowed, and the die's tightest place is in the hub above the 512x32
(84% of what detailed routing can fill)::

    strip s: busiest row at y = 1375.2 um, 92 nets, 52.5% of 175 tracks
    Total          1168395        136916           11.72%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1857.6, 676.8) (1886.4, 705.6) um: 84% of what detailed routing can fill; 0.0% of the die is above 100%.

Results
-------

Flow figures, slow corner for setup and fast for hold. Sign-off's are in
``runs/signoff_top.rst``.

======================================  ==========  ==========  ==========  ==========
Figure                                  Placement   Clock tree  Global      Final
======================================  ==========  ==========  ==========  ==========
Worst setup slack (ns)                  +0.740      +0.401      +1.421      +1.245
Worst hold slack, func fast (ns)        ideal       +0.101      +0.109      +0.041
Worst hold slack, shift fast (ns)       ideal       -0.044      +0.006      +0.037
Hold buffers                            0           877         1,008       1,008
======================================  ==========  ==========  ==========  ==========

The top's worst placed clk_core path is now the 512x64's read into
``u_frame_path.u_buffer.read_data[58]`` (+0.74 ns placed, +1.25 ns routed).
The path from the readout's ``frame_word`` through the high-fanout select
into ``read_data`` is no longer among the worst, since the RTL at ``5114a26``
registers that select. The reset's recovery check from
``u_reset_core.hold_n`` into the sample input registers runs through a
string of ``rebuffer`` cells that placement repair left on the reset net. It
was the worst path at the clock stage and has over 3 ns to spare once
routed.

Detailed routing ends with 61 markers of the router's own checker, all of
them shorts between a pin on the neighbour's south or west edge (the frame,
readout, downlink and clock pins) and the obstruction that stands for the
area outside the L-shaped die, 2 nm wide at the die edge. Sign-off's routing
check, which runs the checker afresh with the technology LEF's rules, passes
with no marker. The first sign-off run of this layout is
``signoff_top_untimed_scan`` in ``runs/runs.csv``.

Not run
-------

No timing repair runs on the extracted wires. Hold in the shift mode at the
fast corner is the closest figure, and sign-off's is given in
``runs/signoff_top.rst``.
