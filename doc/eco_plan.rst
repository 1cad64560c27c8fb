Release 1.1 ECO plan: the hit counter
=====================================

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
-------------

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
------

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
---------------------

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
---------------------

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
----------------------------------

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
-----

- The ECO netlist and the RTL patch are written separately. If they differ,
  the equivalence runs fail, and the bench runs on the ECO netlist show
  where.
- Hold repair on the new paths adds cells to a top that is already close to
  its hold-area ceiling.
- Fill removal and placement could let the legalizer move released cells.
  The lock and the ``[frozen]`` placement check guard against that.
