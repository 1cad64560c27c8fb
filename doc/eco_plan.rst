ECO plans
=========

Release 1.3.1: the channel mask
-------------------------------

Release 1.3.1 adds MASK to LANE_CTRL (bits 3..1, one bit for each channel of
the lane), as the interface specifies under the partition registers. A
masked channel is still filtered, decided and corrected, and only its report
leaves the lane as cand_found 0 and cand_energy 0. The chip is built on
release 1.3's base layers, so the change is made in metal and vias alone
from the spares that release 1.3 placed for it (``doc/plan.rst``, Spare
cells, the row for a bit of a lane's per-channel setting). Every cell of
release 1.3 stays where it is, fill included.

The change starts from release 1.3's routed partition (``final.odb`` of its
build), which ``make`` rebuilds from the frozen flow and holds to the hashes
in ``eco/release_1_3.sha256`` before the stage runs. The stage
(``flow/tpg_partition/mask_eco.tcl``) connects spares and moves wires only.
The top's own layout is release 1.3's, and its GDS is merged again with the
changed partition. The RTL, model and test changes are patches in ``eco/``
that ``make eco-sources`` applies to a copy under ``build/eco/src``.

The figures below come from the stage on the release build of release 1.3
(``make eco-layout``), timed by the stage's own extraction with both corners
loaded. Sign-off's figures are in ``runs/release_1_3_1.rst``.

Where the mask joins the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's output register takes ``keep = run & ~start & found_d`` as the D
input of ``found`` and as the select that passes ``energy_d``. Gating that
one term removes both the flag and the energy of a decision, while
``found_d`` itself, which selects the tail subtraction, is left alone. In
release 1.3's netlist the term exists three times:

=====  ============  ======================================  ==========================
Lane   Net           Driver                                  Loads
=====  ============  ======================================  ==========================
0      ``_16037_``   AND2 ``_32787_``                        found, energy 0, 1, 2, 9
0      ``_16036_``   AND2 ``_32786_``, same inputs           energy 3 to 8
1      ``_16048_``   AND2 ``_32798_``                        found, energy 6 to 9, and
                                                             the inverter that feeds
                                                             energy 0 to 5
=====  ============  ======================================  ==========================

Each copy's loads move to a NOR2 of the inverted term and the lane's masked
bit, so that no net drives more loads than before. The AND2 ``_32786_`` is
left with an open output.

A decision in ``found_d`` belongs to the phase that ``phase_c`` held one
cycle earlier. No register of the lane holds that phase for the output
stage, but the tail path's address register does: while the lane runs,
``ram_addr[5:4]`` is loaded with ``phase_c`` at every edge. ``keep`` is low
unless the lane ran in the cycle before (``start`` covers the first cycle),
so in every cycle in which the gate matters those two bits name the
decision's channel. The RTL patch names them ``decision_phase`` and selects
``mask[2]`` when bit 1 is set, else ``mask[1]`` when bit 0 is set, else
``mask[0]``, as the lane's other per-channel selects do. Two MUX2 build that
select.

Each mask bit is a spare scan flop whose D comes from a MUX2 that holds it.
The MUX2's select is the lane's write strobe of LANE_CTRL (the NAND3 that
selects RUN's new value, low for a write of offset 0 to this lane), its A0
is the nearest buffered copy of ``cfg_wdata_q[1+j]`` of the same polarity,
and its A1 is the flop's own Q. The flop keeps the clock leaf that the tree
gave it and takes its reset from the nearest leaf of ``rst_core_n``. It is
renamed to ``g_lane[l].u_lane.u_regs.mask[j]$_DFFE_PN0P_``, with its Q net
``g_lane[l].u_lane.u_regs.mask[j]``, the names that synthesis gives the
patched RTL, so that equivalence pairs them (SPR-14).

Read-back: in release 1.3 a read of offset 0 returns 0 in bits 3..1, so the D
input of ``cfg_rdata[k]`` (k = 1 to 3) is 0 in the cycle that loads such a
reply. The change passes the lane's ``mask[k-1]`` (chosen by
``cfg_addr_q[7]``) into that D input while ``cfg_read_q`` is set with
``cfg_addr_q[6:0]`` zero, and the released value otherwise. The offset
decode comes from two released nets, ``_00690_`` (bits 6..4 zero) and
``_01044_`` (bits 3..0 zero). The stage holds each to its gates two levels
deep, and the equivalence proof covers the whole function.
Bit 3 takes an AOI21 and an inverter (old value OR term), bit 2 two NAND2
and an inverter, and bit 1 a MUX2. Each equals the old value when the read
of offset 0 is absent and the mask bit when it is present, because the old
value is 0 then.

Pieces, spares and taps
~~~~~~~~~~~~~~~~~~~~~~~

Distances run along the axes from the spare to the nearest pin of the tapped
net. Lengths are routed. Slacks are the worst setup slack at the path's
end, release 1.3 and then 1.3.1, at the slow corner.

=====================  ======================  ==================================  ======================  ====================
Piece                  Spares (island)         Nets tapped (distance)              New wires (routed)      Setup slack (ns)
=====================  ======================  ==================================  ======================  ====================
Mask flops and hold,   3 sdfrbpq_1, 3 mux2_1   write strobe ``_16510_`` (202 um),  D nets 8 to 22 um       mask D: 3.950 to
lane 0                 (lane0_control)         ``cfg_wdata_q[1..3]`` copies                                3.964
                                               (93 to 123 um), reset leaf
                                               ``net4740`` (47 um)
Mask flops and hold,   3 sdfrbpq_1, 3 mux2_1   ``_16505_`` (246 um), data copies   D nets 10 to 25 um      mask D: 3.921 to
lane 1                 (lane1_control)         (96 to 180 um), reset leaf                                  3.945
                                               ``net1609`` (40 um)
Channel select,        2 mux2_1 (lane0_tail)   ``ram_addr[4]``, ``[5]`` (166,      mask Q 518 to 694 um,   found and energy:
lane 0                                         177 um)                             masked 349 um           3.576-3.941 to
                                                                                                           2.962-3.316
Channel select,        2 mux2_1                ``ram_addr[4]``, ``[5]`` (70 um)    mask Q 320 to 429 um,   found and energy:
lane 1                 (lane1_control)                                             masked 383 um           4.566-4.910 to
                                                                                                           3.723-4.100
Report gate, lane 0    inv_2, 2 nor2_1         ``_16037_`` (57 um), ``_16036_``    341 and 123 um          as above
                       (config)                (97 um)
Report gate, lane 1    inv_2, nor2_1 (config)  ``_16048_`` (202 um)                347 um                  as above
Read decode            nand2_1, inv_2, nor2_1  ``_00690_`` (132 um), ``_01044_``   read select 500 um      as below
                       (cover8)                (181 um), ``cfg_read_q`` (74 um)
Read-back bit 3        mux2_1, a21oi_1, inv_2  ``cfg_addr_q[7]`` (62 um), old D    91 um                   2.098 to 1.651
                       (cover8)                ``_01958_`` (95 um)
Read-back bit 2        mux2_1, 2 nand2_1,      ``cfg_addr_q[7]``, old D            147 um                  2.744 to 2.490
                       inv_2 (cover8)          ``_01691_`` (143 um)
Read-back bit 1        2 mux2_1 (config)       ``cfg_addr_q[7]``, old D            54 um                   2.529 to 2.215
                                               ``_01603_`` (50 um)
Scan, lane 0           none                    chain link ``u_correct.r_d[7]`` to  3.5 um longer           shift hold through
                                               ``stored[1][4]``, scan_en leaf                              ``r_d[7]``: 0.192
                                               ``net282`` (48 um)                                          to 0.163
Scan, lane 1           none                    link ``r_d[2]`` to ``r_d[6]``,      0 um longer             0.256 to 0.248
                                               scan_en leaf ``net518`` (64 um)
=====================  ======================  ==================================  ======================  ====================

Every piece takes its taps within the plan's reach of 300 um of its island.
The wires that join pieces are longer, because a lane's registers lie next
to the configuration decode and its output register some 500 um to the
east: each mask bit goes from its control island to the select and to the
read-back. They carry quasi-static register values, and the paths that end
through them keep 1.6 ns or more. The partition's worst slacks are unchanged
(setup 1.042 to 1.041 ns, hold 0.089 ns, stage extraction).

Every reset and scan-enable leaf that the change uses has room: the stage
takes the nearest leaf within 100 um whose loads stay at eight or under
(4 and 5 loads before, 7 and 8 after), and it would split a leaf with the
island's spare buffer only where none has room (SPR-7). Both lanes' mask
flops join the chain whose link passes nearest to their island, so each of
two chains grows by three flops. Long wires are held to the antenna rule by
the global router's antenna repair, which may only add jumpers; on this
change it found no violation and added none, and no diode is inserted.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The change takes 33 of the partition's 270 spares: 14 in the two lane
control islands (their three flops each, three MUX2 of lane 0's and all
five of lane 1's), 2 MUX2 of lane 0's tail island, 7 of the configuration
island and 10 of cover8. Each island keeps
the rest of its mix, and the spare check holds the unused spares to the plan
and the used ones to the change's list.

Sign-off configuration and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/tpg_partition_1_3_1.toml`` and ``signoff/laholm_tpg_1_3_1.toml``
include the specification's limits, read the patched design and bench, and
take the patched RTL as synthesized as ``files.synth``. Their ``[frozen]``
tables start from release 1.3's routed DEF. The partition keeps its base
layers, pins and outline; the top keeps its netlist as well. The goals:

===========================  ==================  ============================================
Figure                       Target              Reason
===========================  ==================  ============================================
cells_moved, cells_resized   0 at both levels    a metal-only change
cells_added, cells_removed   partition <= 6,     the six spare flops renamed to the mask
                             top 0               registers, which sign-off counts as removed
                                                 under their spare names and added under
                                                 the new ones
nets_rerouted                partition <= 150,   about 60 new and tapped nets, the 39 tie
                             top 0               nets that lose a spare, and room for
                                                 neighbours that the router moves
===========================  ==================  ============================================

The ``base_layers`` check holds every cell, the renamed flops included, in
its place. Sign-off refuses a frozen start that is the final file itself,
and the top's layout is release 1.3's, so its DEF carries a header line
naming release 1.3.1 in front of release 1.3's file, which make compares
byte for byte with the release's.

Equivalence is shown by sign-off's ``equiv`` against the patched RTL
synthesized, by its ``rtl`` check against the patched RTL, and by the
project's own run (``make equiv-eco``), which fails on a copy with lane 0's
select fed the wrong mask bit and on release 1.3's partition.

Risks
~~~~~

- The channel select relies on ``ram_addr[5:4]`` holding the decided phase
  whenever ``keep`` can be 1. The RTL patch states the same select, so the
  equivalence proof cannot catch an error in that reasoning; the bench cases
  at the mask's effect cycle and after a start do.
- The mask bits ride long wires from weak flops. Their paths keep over
  1.6 ns at the slow corner, but a further fix on the same paths would have
  less room.
- The leaf split for SPR-7 is written but not used by this change, so it
  has not run on a real database.

Release 1.1: the hit counter
----------------------------

This is the plan of release 1.1's ECO, kept as its record. The ECO's
patches, stage and configuration are in that release's commit, ``7cfb59a``,
which rebuilds it. Since release 1.2 the hit counter is part of the RTL.

Release 1.1 adds HIT_SELECT (8'h0E) and HIT_COUNT (8'h0F) to the top's
register map, as the interface specifies under "Hit counter".
The change is made on the signed-off layout of release 1.0, so the partition
and every released cell of the top stay where they are. This plan says where
the new logic joins the released netlist, how it is clocked, scanned, reset,
placed and routed, and which figures the ECO must meet.

The released sources stay unchanged. The RTL, model and testbench changes are
patches in ``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco/src``. The released layout is rebuilt by ``make`` exactly as for
release 1.0, and the ECO stage starts from its database after the post-route
repair (``7_eco.odb`` of the top).

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so the inserted logic is written as a
small module of its own, ``eco/netlist/hit_counter_patch.v``, and synthesized
alone on the approved list (162 cells, 21 of them flops, 2,390 um2 before
scan). Its inputs are nets of the released netlist, and its 16 outputs replace
the D inputs of the reply register ``u_regs.reply_top_data``. The RTL patch
describes the same function inside ``reg_map``, and equivalence of the ECO
netlist with the patched RTL is what ties the two together.

The read path needs no change inside the released read mux. In release 1.0 a
read of 8'h0E or 8'h0F decodes to the mux's default, so the D input of
``reply_top_data`` is 0 in the cycle that loads such a reply. The patch ORs
the new register's value into that D input only when the staged read
(``u_regs.stage_read``) is set for its address. That flop is set only for a
read that was accepted at its arrival, and an accepted top read always loads
``reply_top_data``; a refused read is staged as a refusal and leaves the OR
off. For every other access the patch passes the released value through
unchanged.

Cut points in the released netlist (loads counted on ``7_eco.odb`` of the
release 1.0 build, Liberty's fanout limit being 8):

======================================  ============================  =====  =======================
Patch input                             Released net (driver)         Loads  Role
======================================  ============================  =====  =======================
frame_sent                              ``u_frame_path.tag[12][3]``   5      frame start at the
                                        (flop)                               output tap
frame_hits[23:0]                        ``u_frame_path.u_formatter.   4      hit map of that frame
                                        head_hits[*]`` (flops)
stage_write, stage_read                 ``u_regs.stage_write``,       5, 2   staged command
                                        ``u_regs.stage_read``
stage_address[10:0]                     ``u_regs.stage_address[*]``   2-6    staged address
stage_data[4:0]                         ``u_regs.stage_data[4:0]``    2-5    staged write data
released_next[15:0]                     D nets of                     1      released reply value
                                        ``u_regs.reply_top_data[*]``
rst_n                                   a reset net of ``u_regs``     3-7    core reset
                                        with room
clk_core                                three new leaf buffers        \-     clock
======================================  ============================  =====  =======================

Each released net takes exactly one new load. Where the patch reads an input
on several pins, a new buffer (``sg13g2_buf_2``) fans it out. No released net
then goes over the fanout limit, and the released drivers see one pin more
at most. The frame start and hit map are taken at the output tap, one cycle
before word 0 is on ``trg_data``, which is the counting edge that the
interface gives. A HIT_SELECT write, CLEAR and a read are decoded from the
same staged command registers that the released map decodes, so their
timing follows the released table for top registers.

Timing
~~~~~~

The longest new path runs from a ``head_hits`` flop through the 24-to-1
select, the increment and the saturation test into ``hit_count``. The hit map
flops stand about 600 um from the register map (at about x = 2,000 to 2,190
um, y = 490 to 590 um, against x = 1,640 to 1,740 um, y = 810 to 1,220 um),
so the select is placed beside the hit map and only the one-bit hit crosses
that distance. The patch alone estimates 1.87 ns of slack at the slow corner
before wires; a 600 um wire with a buffer adds about 0.5 ns. The read path
adds one AND-OR level ahead of the ``reply_top_data`` D pins, whose released
setup slack is measured in the ECO run. Hold paths from the staged command
and hit map registers into the new flops are short and get repair buffers
where needed. Every hold cell that the ECO adds counts towards the top's
hold-repair area, which release 1.0 left at 7.24% of the 8% ceiling, a
margin of about 1,980 um2 of cell area.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The 21 new flops are clocked from three new leaf buffers (``sg13g2_buf_4``,
the drive of the neighbouring leaves), driven from level-6 nets of the
``clk_core`` tree near the register map that drive fewer than 8 pins today.
The stage follows each feed back to the ``clk_core`` port and stops unless
every driver on the way is a buffer or inverter, since a leaf below a clock
gate would miss edges whenever that gate is closed.
Each new buffer drives at most 8 flops, and the leaves they join end at the
same depth as the released leaves around them, so insertion delay and skew
stay close to the released ones. No clock gate is added. The clock rule
(clock gate, buffers and inverters of drive 4 and up) is checked on the ECO
database as on the released one.

The new flops reset with the register map. Their reset comes from a net of
the ``u_regs`` reset tree with room for one more pin, through a new buffer
tree where the patch's fanout needs one.

Every new flop is the scan twin ``sg13g2_sdfrbpq_1`` of the synthesized
``sg13g2_dfrbpq_1``. Its scan enable is taken from the nearest scan-enable
net of the released tree that drives fewer than 8 pins, so no new buffer is
needed and no net goes over the fanout limit. The 21
flops are stitched, in order of distance, into the ``clk_core`` chain 33
between ``u_regs.reply_top_data[4]`` and the flop after it, so chain 33 grows
from 317 to 338 flops, under the limit of 400 and within the top. The
hand-off's scan chain file is traced again from the ECO layout.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The ECO stage places new cells only. Every released cell is locked during
legalization and keeps its place. Each new cell first goes to the centre of
the pins it connects to, and detailed placement then moves it into free
sites. The top's free rows are full of fill cells, so fill is taken out
before legalization and placed again afterwards; fill is the only exception
to the frozen placement, with that reason.

Timing repair runs with every released cell and net held (dont_touch), so
that sizing and buffering act on new cells and nets only. Routing is
incremental: the wires of the new nets, and of the released nets whose pins
changed (cut points, the 16 reply D nets, the clock nets with new buffers,
the chain link, the reset and scan-enable nets that take a pin) are taken up
and routed again. Every other wire stays.

Sign-off configuration and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/laholm_tpg_eco.toml`` includes the same locked limits as the
released top, reads the patched design and bench, and reads release 1.0's
partition views and GDS. Its ``[frozen]`` table starts from the released
``7_eco`` database and keeps the ports, pin shapes, pin order, outline and the
placement of every released cell. Its goals, set here before the first run:

===========================  ========  ===========================================
Figure                       Target    Reason
===========================  ========  ===========================================
cells_added                  <= 350    162 patch cells, 3 clock and up to 10
                                       fan-out buffers, the rest hold and setup
                                       repair
cells_moved                  0         released cells are locked
cells_removed                0         fill aside
nets_rerouted                <= 400    about 200 new nets, 60 cut-point and
                                       reply nets, clock, reset, scan-enable
                                       and chain nets, with room for repair
===========================  ========  ===========================================

Equivalence is shown three ways: sign-off's ``equiv`` against the patched RTL
synthesized whole, sign-off's ``rtl`` against the patched RTL, and the
project's own equivalence run of the ECO netlist against the patched RTL.

Risks
~~~~~

- The ECO netlist and the RTL patch are written separately. If they differ,
  the equivalence runs fail, and the bench runs on the ECO netlist show
  where.
- Hold repair on the new paths adds cells to a top that is already close to
  its hold-area ceiling.
- Fill removal and placement could let the legalizer move released cells.
  The lock and the ``[frozen]`` placement check guard against that.
