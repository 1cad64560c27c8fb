Laholm-TPG plan
===============

Laholm-TPG is the digital core of a front-end trigger ASIC for a calorimeter.
Every core cycle it takes eight 13-bit samples (a 12-bit ADC code and a gain
bit) from the ADC back-end, so that one crossing of all 24 channels arrives
every three cycles. It finds pulses with a 5-tap matched filter and a
local-maximum test, and it subtracts the tail of every pulse it finds from the
same channel's later filter outputs. Once per bunch crossing it sends a 96-bit
trigger frame with the four largest pulses, a 24-bit hit map and the crossing
number, and it keeps the last 512 frames so that an accept from the downlink
can read them out.

The block is built in IHP SG13G2 on the approved cell list, with ``clk_core``
at 120.24 MHz (8.3167 ns, three cycles a crossing) and ``clk_dl`` at
40.08 MHz, asynchronous to it. It has about 85,000 placed cells and ten SRAMs
on two levels. The partition ``tpg_partition`` is hardened once and placed
four times (``u_part0`` to ``u_part3``), and the top ``laholm_tpg`` holds
everything else, including the two largest SRAMs. The sign-off limits use
these names and the clock and mode names, so they must not change.

What is seen at the ports and registers is specified in
``doc/interface.rst``, and this document does not repeat it. The review of
this plan, with the cases that changed it, is in ``doc/design_review.rst``.
The integration notes are in ``doc/integration.rst``.

Units and pipelines
-------------------

Input stage
   ``smp_data`` and ``smp_mark`` are registered in a strip along the west
   edge. The phase counter turns the marker into a 2-bit phase, and each pair
   of words goes straight east with that phase to the input register of its
   partition.

Lane
   Each partition has two lanes, and each lane serves its three channels in
   rotation, one channel per cycle. All per-channel state sits in three-deep
   rotating registers. The pipeline is linearize (1 cycle), filter (2),
   correct (1) and decide (1), followed by the tail update of the pending
   corrections. The arithmetic is given in ``doc/interface.rst``, "Lane
   arithmetic".

Correction loop
   A found pulse must correct the same channel's next filter output before
   that channel's next decision, which comes three cycles later. Done
   directly, the loop would hold a read of the lane's 64x64 SRAM (5.15 ns
   clock-to-output at the slow corner), a multiply, a subtract and a compare.
   We read ahead instead. The tail address depends only on the candidate
   value (channel, gain bit and amplitude range), and that value is known one
   crossing before the decision. So a candidate's tail word is read and its
   products E times t_i are formed ahead, and the decision only selects
   whether they are added. What is left in the loop is a select, an add, a
   subtract and a compare, spread over three cycles. SRAM read data is
   registered next to the macro's pins. The pending corrections stay in
   flops, because every crossing rewrites them. Since release 1.2 only a
   value that can still become a pulse is read for (see Power).

Tail word
   The tail word holds TAIL_LEN coefficients of W = min(12, floor(64 /
   TAIL_LEN)) bits. That is 48, 60, 60 and 63 used bits for TAIL_LEN 4 to 7,
   so the size moves less with TAIL_LEN than it seems. TAIL_LEN was planned
   at 5 and is 4 as built (see Size budget). The first coefficient is
   unsigned, and the energy and tail address are taken from the value before
   its correction (design review DR-6).

Sorter
   Each cycle brings eight decisions, one from each lane. A network picks the
   top four of the eight, and the lists of the three phases are merged into
   the crossing's top four. Equal energies are ordered by the lower channel
   number. The hit map is the 24 found flags. The sorter sits at the inner
   corner of the L, where the partitions' buses meet.

Formatter
   The frame goes out as three 32-bit words. Word 0 holds the crossing number
   and 20 bits of the hit map, which need no sorting, so the sorter has one
   more cycle for the pulses in words 1 and 2.

Primitive buffer
   A 512x64 and a 512x32 SRAM hold the last 512 frames. Each frame is written
   once per crossing at a free-running pointer, the low 9 bits of an 11-bit
   frame count that a counter reset never loads, and the other two cycles of
   the crossing are free for reads. The input stage counts locked crossings
   with an 11-bit index that a counter reset does not touch either. An
   accept with delay d, applied at index Y, asks for the window that starts
   at index Y - L - d - WB (DR-11). The same index gives the buffer address
   and, against the frame count, the frame's age when it is read, which is
   how an overwritten frame is detected (DR-14). Crossings since the core
   reset are counted with a saturating counter, so that a window reaching
   back before the first frame is marked missing (DR-15). The header's
   crossing number is read from the requested frame itself. Read data
   (6.4 ns clock-to-output at the slow corner) is registered at the SRAM
   pins.

Readout
   Accepts wait in an eight-deep queue. An event packet is 3 + 6w words for
   a window of w frames, and register replies are sent as two-word packets
   between event packets, with at least one idle cycle after every packet.

Downlink and command FIFO
   The decoder runs on ``clk_dl``. Completed commands cross to the core
   through an eight-entry asynchronous FIFO with Gray-coded pointers. The
   core sees the write pointer through a two-flop synchronizer and three more
   stages, so that every command arrives a fixed five core cycles after its
   push. Apart from the FIFO, only two synchronized flags cross between the
   domains (the core's ready flag and the write side's open flag). The
   alignment offset for fast commands is described in ``doc/interface.rst``,
   "Command timing".

Register map
   Global registers are in the top. Per-lane and per-channel registers are in
   the partitions and are reached over the partition register bus
   (``cfg_*``). Each lane's LANE_CTRL holds RUN in bit 0 and the channel
   mask MASK in bits 3..1. Both sit in the lane's ungated control register,
   are written together and are cleared by the core reset. The mask acts at
   the lane's output register alone. The phase bits of the tail address
   register pick the mask bit of the decision that is about to be reported,
   and a masked decision leaves ``cand_found`` and ``cand_energy`` at 0
   while its tail is still added. Release 1.3.1 made this change in metal
   from spares, and release 1.4 has it in the RTL.

Latency budget
--------------

Latency is counted from the phase-0 words of the completing crossing at
``smp_data`` to word 0 of the frame at ``trg_data``. It does not depend on
the data. Channels of phase 0 see the whole budget, and channels of phases 1
and 2 see one or two cycles less, because their completing word arrives
later.

=============================================  ======
Stage                                          Cycles
=============================================  ======
Phase-2 word after the phase-0 word            2
Input register, partition input register       2
Linearize, filter (2), correct, decide         5
Partition output register, sorter capture      2
Sorter merge of the last phase                 2
Formatter and output register                  1
Total                                          14
=============================================  ======

The limit is 15 cycles, so one cycle is spare. The bench measures the figure
in its sustained workload run (``latency_cycles``).

Size budget
-----------

The figures below are estimates at TAIL_LEN 5, made before the first
synthesis. They count placed cells, with the clock tree, hold repair and ties.

==========================================================  =========
Unit                                                        Cells
==========================================================  =========
Lane, linearize and filter                                  2,500
Lane, tail products and pending corrections                 2,300
Lane, decision, energy, channel registers, SRAM control     2,800
Partition, boundary registers, port buffers, decode         600
Partition, read-back path and clock gates                   400
Partition, clock tree, SRAM-pin hold repair, ties           1,800
Partition total (two lanes and the rest)                    18,000
Top, input stage                                            700
Top, sorter                                                 4,000
Top, formatter                                              500
Top, primitive buffer and readout                           2,800
Top, downlink and command FIFO                              1,500
Top, register map and counters                              2,000
Top, clock tree and hold repair                             1,500
Top total                                                   13,000
Chip, four partitions and the top                           85,000
==========================================================  =========

Above TAIL_LEN 5 a step adds one pending correction per channel and little
else, about 300 to 400 cells a partition (DR-9). The partition is synthesized
once at each TAIL_LEN from 4 to 7, ``scripts/tail_table.py`` turns the four
netlists into a table of chip size, and TAIL_LEN is set from that table to
come nearest 85,000 placed cells. If the count is still off, the planned size
is corrected and reported. The design is never padded or cut to meet it.

As built, TAIL_LEN is 4, the length nearest 85,000 in that table
(``runs/synthesis.rst``). Every length lands above it: the partition
synthesizes to 19,079 cells at TAIL_LEN 4 against the 16,200 planned for its
logic. The routed layouts of release 1.0 hold 22,473 cells a partition and
15,024 at the top, fill cells and macros aside, so the chip has 104,916
placed cells. The planned size is corrected to that count, and nothing is
padded or cut.

Floorplan
---------

Outline
~~~~~~~

The block is an L. Its bounding rectangle is W wide and H high with W = 1.3 H,
and the link neighbour (serializer and PLL) takes the northeast corner, x >
0.6 W and y > 0.65 H. The inner corner of the L is at (0.6 W, 0.65 H).

The four partitions form a column along the west side, ``u_part0`` at the
south and ``u_part3`` at the top of the north arm, so that each partition
sits beside its own sample pins. Three gaps set the sizes:

- a strip of width e = 60 um along the west edge, with the sample pins, the
  input registers and the partitions' scan pins,
- channels of width g = 4 rows = 15.12 um between the partitions (the limit
  is 25 um), which carry no partition bus, and
- a strip of width s = 70 um between ``u_part3`` and the neighbour's west
  edge, which carries the 69 east-side nets of ``u_part3`` down to the hub.

The hub is the rest of the top. It is the south bar east of the column plus
strip s. The die and each partition also keep a margin of one row (3.78 um)
at their south and north edges and of two sites (0.96 um) at their west and
east edges. The sizes are computed in ``flow/outline.tcl``, which both levels
read.

Partition area
~~~~~~~~~~~~~~

The partition area follows from the starting utilization u = 53% and the
two lane SRAMs:

   A_p = A_cells / u + 2 A_m

Before the first synthesis we took 18,000 placed cells at an average of
15.7 um2, scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2) and the SRAM-pin hold
buffers included, so A_cells = 281,900 um2 (estimate), which needs
531,900 um2 at 53%. The outline script holds the current figure, and the
example below keeps this one. Each 64x64 SRAM is 784.48 x 64.36 um, and with
a 10 um halo on the two sides that face the lane it takes A_m = 794.48 x
74.36 = 59,080 um2. So A_p = 650,000 um2, or 0.650 mm2 (estimate).

Die size
~~~~~~~~

The column fixes the partition's shape. Its height is a quarter of the column
less the channels, and its width is what the north arm leaves (margins
aside):

   H = 4 h + 3 g

   w = 0.6 W - e - s = 0.78 H - e - s = 3.12 h + 2.34 g - e - s

Setting w h = A_p gives a quadratic in h:

   3.12 h^2 + (2.34 g - e - s) h - A_p = 0

With g = 15.12 um, e = 60 um, s = 70 um and A_p = 650,000 um2, this is
3.12 h^2 - 94.62 h - 650,000 = 0, so h = 471.9 um. The partition's rows are
then rounded up (123 rows and the two margins make h = 472.5 um), the die
width is rounded up to whole sites and the inner corner down to the grid,
and the rest follows:

================================  =============================  ===================
Size                              Formula                        Value
================================  =============================  ===================
Partition height h                123 rows and two margins       472.50 um
Die height H                      4 h + 3 g + two margins        1,942.92 um
Die width W                       1.3 H, in sites                2,526.24 um
Inner corner x                    0.6 W, in sites                1,515.36 um
Inner corner y                    0.65 H, on the row grid        1,262.52 um
Partition width w                 0.6 W - e - s, in sites        1,385.28 um
Partition area                    w h                            0.655 mm2
Partition utilization             A_cells / (w h - 2 A_m)        52.6%
Neighbour                         W - 0.6 W by H - 0.65 H        1,010.88 x 680.40 um
Block area (the L)                W H less the neighbour         4.220 mm2
================================  =============================  ===================

Partition p starts at y = 3.78 + p (h + g), that is at 3.78, 491.40, 979.02
and 1,466.64 um. ``u_part2`` straddles the inner corner. The lower 283 um of
its east side face the south bar, so its east pins, which sit low on the edge,
open directly into the hub. ``u_part3`` lies wholly in the north arm, and its
east nets run about 290 to 410 um down strip s to the inner corner.

The example above shows the method with the estimate made before synthesis.

Outline as built
~~~~~~~~~~~~~~~~

The outline was redone with the synthesized cell area of the frozen RTL
(commit ``26c8974``, TAIL_LEN 4). The synthesized partition has 326,890 um2
of standard cells with every register as a scan flop, and the 1,800 cells of
clock tree, SRAM-pin hold repair and ties are reserved at the size of a
``sg13g2_buf_2`` (16,330 um2), so A_cells = 343,220 um2 and A_p = 765,739 um2.
The quadratic then gives h = 510.8 um, and ``flow/outline.tcl`` rounds it as
above. The figures below are the ones that the floorplans of both levels
were built with from commit ``6e5b2d1`` on, release 1.0 included:

================================  ===================
Size                              Value
================================  ===================
Partition rows                    134
Partition height h                514.08 um
Partition width w                 1,514.88 um
Partition area                    0.779 mm2
Die height H                      2,109.24 um
Die width W                       2,742.24 um
W / H                             1.300
Bounding rectangle W H            5.784 mm2
Inner corner (x, y)               (1,644.96, 1,368.36) um
Neighbour                         1,097.28 x 740.88 um (40.0% of W, 35.1% of H)
Block area (the L)                4.971 mm2
================================  ===================

The partition's starting utilization, with the cells placed after the scan
swap and before the clock tree, is measured by the project's own check
(``runs/own_checks.rst``).

The outline is the specification's from RTL freeze on. The limits hold it as
a goal on ``die_area_um2`` at each level (at most 5,784,100 um2 for the top's
bounding rectangle and 778,800 um2 for the partition), and sign-off compares
it in its goals check. ``flow/outline.tcl`` states the frozen figures from
the table above as fixed numbers (134 rows, w, W, and the inner corner), and
the derivation above is kept only as the record of how they were found. The
partition's floorplan no longer sizes anything from the netlist. It checks
instead that the synthesized cells, flops as scan flops, plus the layout
reserve fit the frozen core less both SRAM keep-outs at the starting
utilization of 53% within the one point that the utilization check accepts,
and stops with a message when they do not (``runs/outline.rst``). At RTL
freeze the figure is 53.0%, so a synthesis change of about 2% more area
stops the flow and needs a decision, because the outline does not grow.

Hub and top area
~~~~~~~~~~~~~~~~

The south bar east of the column is W - e - w = 1,081.0 um wide and
1,262.5 um high, and the hub, strip s included, is 1.41 mm2. The top needs
far less (about 0.20 mm2 of cells at the same average cell area, estimate,
and 0.23 mm2 of buffer SRAMs), so its cell density stays near 16%. We accept
this, because the north arm sets the partitions' width, and the sample bus and
the sorter want the column on the west side.

The buffer SRAMs are 784.48 x 191.34 um (512x64) and 416.64 x 191.34 um
(512x32). Side by side they need 1,201.1 um, more than the 1,081.0 um of the
bar, and every signal pin of each is on one long edge (DR-7). The 512x64 is
placed flush with the hub's south edge at its east end, mirrored so that its
pins face north. The 512x32 sits above its west end with its pins facing south. The band
of 60 to 80 um between them holds the shared address, the write and read
registers and the hold buffers, and the 512x64's east pins open north to the
readout logic. The stack is about 453 um high, a little over a third of the
bar.

Strip s carries only the 71 east nets of ``u_part3`` (clock and reset 4,
candidates 22, register bus 26 in and 17 out, scan controls 2). The review's
estimate of about 99 nets of global-router capacity in 40 um (DR-8) scales to
about 173 nets in 70 um, so the strip is about 40% full. The readout,
downlink and ``clk_dl`` pins sit at the foot of the neighbour's west edge, so
their nets leave strip s at once.

Partition interior
~~~~~~~~~~~~~~~~~~

Lane 0 fills the south half of the partition and lane 1 the north half. Each
lane's SRAM is flush with the partition's south or north edge at its east end,
with its pins facing the lane, so that it sits beside the correction logic.
The east pins sit in one group on Metal3 at a pitch of 1.68 um, starting just
above the lane 0 SRAM's halo, about 90 to 200 um above the partition's south
edge. The sample and scan pins are on the west edge, each lane's sample word
beside its half of the rows.

Pins
~~~~

===================================================  ==================================
Pins                                                 Edge
===================================================  ==================================
``smp_data``, ``smp_mark``, partition scan chains    west
``trg_data``, ``trg_first``, ``clk_core``            neighbour's south edge, near the
                                                     inner corner
``ro_data``, ``ro_valid``, ``ro_first``,             foot of the neighbour's west edge
``dl_data``, ``clk_dl``
resets, ``scan_en``, ``test_mode``, top scan chains  south, under the hub
===================================================  ==================================

Port budgets
------------

Partition ports
~~~~~~~~~~~~~~~

Every partition data port is registered at the partition boundary, and so is
the top's end of each of these nets. The wire between the two registers is
shared evenly, so each side gets half a period. Port budgets count from the
mean clock arrival at the port registers, which the sign-off command's SDC
procedure takes care of after the clock tree is built.

With T = 8.3167 ns, half a period is 4.16 ns. The partition's SDC sets
``-max`` input and output delays of 4.16 ns on every port but the clock and
the test controls, and the partition keeps the rest of the period less the
250 ps setup uncertainty. That is 3.91 ns for the input buffer, the wire and
the register's setup, or for clock-to-output, the wire and the output buffer.
The ``-min`` delays are 0 ns, so each side repairs its own hold.
``rst_core_sync_n`` (the generator's run flag) and ``rst_core_clr_n`` (its
clear) arrive from top registers and are timed the same way, the clear with
recovery and removal in place of setup and hold. ``rst_core_n``, the chip's
reset port, reaches the partition's reset pins only in ``shift``, through
the bypass. In the shift mode the same split applies to the 40 ns shift
period.

================================================  =====  ===========  ============
Ports                                             Dir    func         shift
================================================  =====  ===========  ============
``smp_data``, ``smp_phase``, ``cfg_addr``,        in     4.16 ns      20.0 ns
``cfg_wdata``, ``cfg_write``, ``cfg_read``,
``rst_core_sync_n``, ``rst_core_clr_n``,
``scan_in``
``rst_core_n``                                    in     held         20.0 ns
``cand_found``, ``cand_energy``, ``cfg_rdata``,   out    4.16 ns      20.0 ns
``cfg_rvalid``, ``scan_out``
``scan_en``                                       in     held at 0    20.0 ns
Left inside the partition                                3.91 ns      19.75 ns
================================================  =====  ===========  ============

The longest partition wire in the top is from ``u_part0``'s east pins to the
sorter at the inner corner, about 1.2 mm, which takes well under 4.16 ns when
buffered with drive-4 buffers. The real check is flat timing across the
hierarchy, which our own script runs on the routed top.

Top ports
~~~~~~~~~

The top's budgets come from the specification's limits. The figure left
inside is the period less the outside delay and the setup uncertainty.

===================================  =====  ======  =========  ========================
Ports                                Dir    Mode    Outside    Inside
===================================  =====  ======  =========  ========================
``smp_data``, ``smp_mark``           in     func    3.3 ns     4.77 ns
``dl_data``                          in     func    10.0 ns    14.20 ns, from the pin
``trg_data``, ``trg_first``          out    func    3.7 ns     4.37 ns
``ro_data``, ``ro_valid``,           out    func    4.2 ns     3.87 ns
``ro_first``
``scan_in``, ``scan_out``,           both   shift   10.0 ns    29.75 ns
``scan_en``
===================================  =====  ======  =========  ========================

Inputs are driven by ``sg13g2_buf_4`` and outputs see 10 fF. The sample
registers sit at the west pins, so their setup margin is large and the care
goes into hold (see the clock tree below). ``dl_data`` is timed against the
``clk_dl`` pin rather than the mean arrival, so its 14.20 ns include the
``clk_dl`` insertion delay, and its 0 ns minimum delay has to be paid back in
hold buffers that match that insertion delay.

Clocks and clock tree
---------------------

There are two modes. In ``func``, ``clk_core`` runs at 120.24 MHz and
``clk_dl`` at 40.08 MHz with 250 ps and 750 ps of setup uncertainty and 50 ps
of hold uncertainty. In ``shift`` the tester drives both clock ports at
25 MHz, so no clock multiplexer is needed. This matters because only the
clock gate and buffers or inverters of drive 4 and up may sit on a clock
net. Scan capture uses the functional clocks.

``clk_core`` enters near the inner corner. The top's tree reaches each
partition's clock pin, the hub's flops and SRAMs, and the west strip through
the channels between the partitions, which are kept clear of other logic. It is balanced to the
partitions' internal latency from their timing views, so that the strip's
sample registers and the partitions' input registers are clocked within
about 150 ps of each other. The data path between them is short, and this
balance is what keeps hold repair on the 104-bit sample bus to about one
buffer a bit.

Insertion delay must stay under 5.1 ns through both levels at the slow
corner. We budget up to 2.0 ns inside the partition and up to 3.1 ns in the
top from the ``clk_core`` pin to the partitions' clock pins. Both figures are
estimates. The top's own leaves are balanced to the sum. Measured figures
are in runs/.

Clock nets use only the clock gate ``sg13g2_slgcp_1`` (in its wrapper) and
buffers or inverters of drive 4 and up (``sg13g2_buf_4``, ``_8``, ``_16`` and
``sg13g2_inv_4``, ``_8``, ``_16``). A clock gate's output is buffered with
these before it fans out.

The larger hold cost is at the SRAM inputs (DR-10). Their hold time is about
1.0 ns at the slow corner (``A_DIN``), against 0.3 ns of clock-to-output
from the driving flop and 0.13 ns per ``sg13g2_buf_2``. Repairing that with
buffers alone would take six or seven on every SRAM input pin. Each SRAM's
clock pin is therefore taken from the tree 0.5 to 0.7 ns before its port
registers, which leaves 0.05 to 0.25 ns, one or two buffers a pin. The short
paths from the port registers into the SRAM lose the same 0.5 to 0.7 ns of
setup slack, and the read path gains it. Hold is repaired at both the slow
and the fast corner.

As built, the top's 512x32 leads its port registers by 0.641 ns and the
512x64 by 0.765 ns, above that range. The 512x64 takes its clock from a
trunk net, and the trunk's driver was sized back to the arrival it had
before that pin was added, so that the registers under the same buffer keep
their skew (``runs/closure.rst``). The extra 65 ps of lead costs the short
paths into the 512x64 the same setup slack, and they still pass at both
corners.

``clk_dl`` clocks about 330 flops (estimate) near the foot of the
neighbour's west edge. We keep its tree short, because every 100 ps of its
insertion delay costs about one buffer on each of the eight ``dl_data`` bits.

The FIFO's Gray pointers and data, and the flags that cross between the
domains, are bounded with a maximum delay of one ``clk_core`` period,
ignoring clock latency, and have no hold check. The reset ports go to the
reset generators and, for ``test_mode`` alone, to the copies' bypasses, and
are bounded to half a core period from the pin, with no hold check.

Resets
------

The effect of each reset at the ports is given in ``doc/interface.rst``,
"Resets". This section gives the sequence inside and where the minimum
lengths come from.

Each domain has its own reset generator. A reset of one domain alone is
synchronized on assertion as well as on release (DR-12). The port passes a
two-flop synchronizer, whose output is the domain's run flag. When the run
flag falls, the domain's FIFO pointer stops, because its enable is blocked
from that flop. One edge later a held copy of the run flag clears the rest of
the domain asynchronously. The pointers themselves, and their synchronizers,
are cleared only while both reset ports are low, from a signal that is low
only then. That signal also clears both reset generators at once, so a reset
of both acts immediately. In ``test_mode`` the generators are bypassed and
the tester drives the domain resets directly.

Between the domains there is one handshake. The core's ready flag, seen
through a synchronizer on the ``clk_dl`` side, lets the write side push. The
write side's open flag, seen through a synchronizer on the core side, tells
the core when no push can come any more. After a core reset the core discards
the FIFO's entries one per cycle until the write side is closed and the read
pointer has caught up, and only then raises ready.

An asynchronous input is seen by a two-flop synchronizer within three of its
clock cycles (up to one for the next edge and two for the stages). One
``clk_dl`` period is exactly three ``clk_core`` periods.

Core reset alone, 16 ``clk_core`` cycles
   The run flag falls within 3 cycles, the ready flag one cycle later, and
   the held copy clears the rest of the core at the same edge. The write side
   sees ready low within three ``clk_dl`` cycles (9 core cycles) and pushes
   no more, and its open flag, which tells the core so, falls one ``clk_dl``
   cycle (3 core cycles) later. That is 3 + 1 + 9 + 3 = 16 cycles. A reset
   this long ends with the write side closed, so that the discard starts as
   soon as the release has passed the synchronizer.

Downlink reset alone, 8 ``clk_dl`` cycles
   The run flag falls within 3 cycles, which closes the write side, and the
   held copy clears the decoder and the command register one cycle later.
   The sequence needs 4 cycles, and the specification's 8 leave 4 cycles of
   margin. Nothing on the core side has to change, because commands already
   in the FIFO are still executed.

Both resets, 8 ``clk_dl`` cycles of overlap
   While both ports are low, both reset generators, the FIFO pointers and
   their synchronizers are cleared asynchronously. A very short overlap would
   make that clear a runt pulse that reaches some pointer flops and not
   others. An overlap of 8 ``clk_dl`` cycles is also 24 ``clk_core`` cycles,
   so it meets both one-domain minimums on its own.

After the later release, the first command that completes more than 8
``clk_dl`` cycles later is taken. After a core release the run flag rises
within 3 core cycles and the copies one edge later, up to 7 entries are
discarded one per cycle, and the ready flag rises in the next cycle, 12 core
cycles or 4 ``clk_dl`` cycles in all. The write side sees it within 3 ``clk_dl`` cycles and can push at the
edge after that, 4 + 3 + 1 = 8 ``clk_dl`` cycles after the release. After a
downlink release the write side opens after 4 ``clk_dl`` cycles. The FIFO
cannot overflow during a core reset. In normal running the core takes an
entry every cycle and the write side pushes at most one every three, so the
FIFO holds at most two entries, and at most five more are pushed before the
write side closes.

Reset distribution
~~~~~~~~~~~~~~~~~~

Up to release 1.4.1 each generator's last flop drove its whole domain on one
net, through the partitions' ``rst_core_n`` port as well. Repair strung
about forty buffers on that net at the top, and both levels' worst setup
paths were the core reset (recovery at ``u_frame_path.u_buffer`` from
``u_reset_core.hold_n``, +0.958 ns, and ``rst_core_n`` into a lane's
datapath gate, +1.065 ns). The reset is now a designed network.

The generator keeps its two synchronizers and gives two signals: the run
flag (``run``) and the clear (``fifo_rst_n``, low while both ports are low,
and equal to ``both_n`` in ``test_mode``). The final stage is copied into
every region as a ``reset_stage``. Each copy is a flop that takes ``run`` on
the domain's clock edge and is cleared by ``fifo_rst_n``, followed by the
``test_mode`` bypass to the domain's reset port. All copies see the same
input and the same clear, so they assert and release at the same edge, and
each region's reset equals the single reset of release 1.4.1 at every edge.

==================  ======================  ======================================  ======
Region              Copy                    Reset pins                              Domain
==================  ======================  ======================================  ======
Input stage         ``u_reset_input``       ``u_frame_path.u_input``, west strip    core
Frame path          ``u_reset_frame``       rest of ``u_frame_path``, hub           core
Register map        ``u_reset_regs``        ``u_regs``                              core
Partition (each)    ``u_partN.u_reset``     every flop of the partition             core
Decoder             ``u_reset_decoder``     ``u_decoder``                           dl
==================  ======================  ======================================  ======

The FIFO pointers, their synchronizers and the copies themselves keep their
clear from ``fifo_rst_n``, and the output blanking keeps its own
synchronizer on the port, as before.

A partition gets ``run`` and the clear on two new ports,
``rst_core_sync_n`` and ``rst_core_clr_n``. Its existing ``rst_core_n``
port now carries the chip's core reset port itself, which only the bypass
reads, so the partition reads ``test_mode`` too. Both new ports are timed
like the other partition ports, with half a core period on each side of
the boundary (4.158 ns), and they follow the east pins of release 1.4.1
without moving one. Every copy, the partition's included, is placed at the
centre of its region's loads and drives its tree's root beside it. The
generator's ``run``, its clear and the reset port reach the copies through
trees of their own, and a partition's three reset pins reach its copy
through ``buf_8`` repeaters every 400 um, which also give hold and removal
at the copy a margin at the fast corner without repair.

When a clear releases, every flop on it holds D = Q = 0, the synchronizers'
first stages aside, and those are the synchronizers. The time at which a
clear releases therefore has no effect on the state, and recovery on the
clears is a bound rather than a need for correctness.

How a release travels. A release reaches the port, passes the two
synchronizer stages, and ``run`` rises at the second ``clk_core`` edge. At
the next edge every copy rises, and the release then spreads through each
region's tree within that cycle. Assertion of a core reset alone goes the
same way, a cycle behind ``run`` (DR-12). An overlap of both resets clears
the synchronizers, ``fifo_rst_n`` and every copy at once, so the assertion
reaches every leaf within the trees' delay, without a clock.

The trees are built by a scripted flow step after the clock tree, as the
``scan_en`` tree is. For each region the step finds the copy's output net
by query and groups its loads by recursive bisection: leaves of at most six
loads within 80 um, which leaves two of the kit's eight for a spare flop,
branches of at most eight, each buffer at its group's centre of gravity.
The tree's cells and nets are kept from timing repair and sizing, and
repair never buffers a reset net. The nets into the copies are built the
same way from the generators.

Budgets, at the slow corner in ``func`` unless given otherwise:

=================================  ==============================================
Item                               Budget
=================================  ==============================================
Release arrival at a reset pin     at most 3.8 ns after the copy's clock edge
                                   (about 2.3 ns expected)
Recovery slack at a pin that a     at least 3.5 ns, at each level and flat
copy's tree drives
Recovery slack at a clear pin      at least 3.5 ns flat, and within the port
                                   budget at the partition alone
Slew at a reset pin                at most 0.6 ns, so that the kit's flops need
                                   at most 0.4 ns of recovery time
Removal at the fast corner         met in ``func``
Tree depth, copy to flop           at most 5 buffer levels
Leaf fanout                        at most 6 loads within 80 um
Branch fanout                      at most 8
Partition reset ports              half a core period (4.158 ns) on each side,
                                   as every partition port
Reset ports to the generators      half a core period (half a shift period in
                                   ``shift``), no hold check
=================================  ==============================================

The release budget is the period less the uncertainty, the recovery time,
the skew between a copy and its leaves (0.15 ns, the clock tree's bound),
5% on-chip variation of a 4 ns path and the target: 8.317 - 0.25 - 0.4 -
0.15 - 0.2 - 3.5 = 3.8 ns. A partition's tree has about 2,600 loads, so
434 leaves, 55, 7 and one root, four levels. Each level costs about 0.3 ns
with its wire, and the copy's clock-to-output and bypass about 0.6 ns, so a
release arrives about 2 ns after its edge. At the partition alone the
copy's clear comes from a port whose input delay is half a period, so the
3.5 ns target cannot hold there, and the flat run holds it instead.
Removal holds because the path from a copy, at least 0.5 ns at the fast
corner, exceeds the flops' removal time (below 0.03 ns) and the skew. In
``shift`` the copies are bypassed and each reset pin is reached from the
ports alone, which the constraints bound without a hold check, so no
removal check remains there.

Trigger-latency bounds
----------------------

``doc/interface.rst`` gives the bounds on the trigger latency L (in crossings)
for a window of WB frames before and WA frames after the requested crossing,
w = WB + WA + 1:

   WA + 8 <= L <= 476 - WB - 17 w

An accept with delay d, applied at crossing Y, requests crossing R = Y - L -
d and reads frames R - WB to R + WA.

Lower bound
~~~~~~~~~~~

The newest frame of the window, R + WA, must already be in the buffer when
the accept applies. With an empty queue the packet starts at once, the first
frame is read while the header goes out, within the crossing in which the
accept applies, and with WB = 0 the newest frame is that first one. The
frame of crossing N is complete when the samples of crossing N+1 arrive, and
its word 0 leaves 14 cycles after the phase-0 words of crossing N+1, which is
17 cycles after crossing N begins. Words 1 and 2 follow in
cycles 18 and 19, and the frame is written in the write slot of crossing N+7
at the latest. So the frame of crossing N can be read from crossing N+8 on,
and R + WA + 8 <= Y. With d = 0 this is L >= WA + 8. A larger d only makes
the frames older.

Upper bound
~~~~~~~~~~~

A frame is overwritten 512 frames after it is written, so every frame of the
window must be read at an age of at most 511 crossings. The frames are read
oldest first, one every 6 cycles, while the buffer takes one frame a
crossing. The newest frame, R + WA, is read 6 (w - 1) cycles or 2 (w - 1)
crossings after the oldest, R - WB, but is only w - 1 crossings younger, so
it is read at an age w - 1 crossings above the oldest frame's and sets the
bound. When the accept applies the oldest frame is already L + d + WB
crossings old, with d up to 15. The longest wait before it is read comes
when the accept is the eighth in a full queue and the packet in progress has
just started. Eight packets are then ahead of it, and each takes, in
cycles:

=======================================  ==========
Part                                     Cycles
=======================================  ==========
Event packet, header and w frames        3 + 6 w
Idle cycle                               1
One register reply                       2
Idle cycle                               1
Each packet ahead                        6 w + 7
=======================================  ==========

After the eight packets, 48 w + 56 cycles, come the accept's own header
(3 cycles) and the read pipeline (4 cycles, for the accept's entry into the
queue, the wait for a free read slot in the crossing and the registered
read). The wait is 48 w + 63 cycles, or 16 w + 21 crossings, and the newest
frame is read w - 1 crossings older than the oldest, so

   L + 15 + WB + 16 w + 21 + (w - 1) <= 511, that is, L <= 476 - WB - 17 w.

Example
~~~~~~~

With WB = WA = 2 (the reset value of ``WINDOW``), w = 5 and L may range from
10 to 389 crossings. The reset value L = 100 lies inside. At L = 389 an accept
with d = 15 requests a frame whose oldest neighbour is 406 crossings old.
After 16 x 5 + 21 = 101 crossings of waiting that frame is read at age 507,
and the newest frame of the window, read 8 crossings later and 4 crossings
younger, at age 511. With the largest window, WB = WA = 7, the bound is
L = 214, and the newest frame is read 14 crossings older than the oldest
(DR-13).

The derivation is a bound, not the exact worst case. The model of the frame
path, run for every one of the 64 windows at its bound with an accept of
delay 15 on every crossing and a reply between packets
(``tests/unit/frame_path_bound_sweep.py``), flags no packet and loses no
frame, and the overwritten flag's prediction (the oldest present frame's age
when the window leaves the queue, plus w + 2) reaches 503 at most.

Power
-----

The chip is built in several thousand copies, so its power is the front
end's heat load. The specification's limits are 30.0 mW for a partition and
137.0 mW for the top with its four partitions, on the bench's sustained
workload at the typical corner. Release 1.1 drew 34.94 mW a partition and
157.0 mW at the top (its ECO layout). The top of the folded design, with the
hit counter in the RTL and laid out afresh, draws 156.8 mW.

Where it went
~~~~~~~~~~~~~

The table groups the sign-off's power by instance of the folded release 1.1
design (hit counter in the RTL) by unit, as ``make power-table`` does
(``runs/power_1_2.rst``). Figures are mW on the workload at the typical
corner.

=========================================  ========  =================================
Group                                      mW        Note
=========================================  ========  =================================
Partition, filter                          10.75     rewritten every cycle
Partition, tail SRAMs (two)                9.47      read every cycle, 39 pJ a read
Partition, tail products and registers     5.36      read data, energy stages, ``corr``
Partition, pending corrections             3.47      pending and stored values
Partition, clock tree                      3.66      buffers from ``clk_core`` to leaves
Partition, correct and decide              1.30
Partition, the rest                        0.94      ports, configuration, gates, hold
Partition, total                           34.94
Top, own logic and frame SRAMs             17.04     sorter 4.2, tree 3.3, SRAMs 3.0
Top, total with four partitions            156.78
=========================================  ========  =================================

The tail memory and the tail products are 42% of the partition, and the
memory alone is two thirds of what the tail path can save. Its read costs
39.05 pJ when enabled and nothing when the enable, read and write pins are
low (the macro's typical Liberty), and in release 1.1 every corrected value
was read for, although only a found pulse uses its tail.

Savings
~~~~~~~

================================  ===================  =================  ======================
Change                            Estimate             Timing cost        Test
================================  ===================  =================  ======================
Tail read only for a candidate    -9 mW a partition    about 1.5 ns of    every bench run, Z3
(enable, read and clock off)                           8.3 ns, off the    proof against 1.1's
                                                       loop               lane, model assertion
Product operands and product      -1 to -2 mW a        none (enable of    as above
register held between candidates  partition            clock gates)
================================  ===================  =================  ======================

One cycle after a corrected value r is formed, the lane flags it as a
candidate when r is not negative, r rises above the channel's previous
stored value, and r clears the threshold of the phase that its decision will
use. The decision two cycles later compares the stored value m = r - c0 (c0,
the first tail coefficient's correction, is never negative) with the same
previous value and the same threshold, and m is signed, so a negative m never
passes. Since m is never above r, a value that is not a candidate can never
be found.

Only the threshold can change between the two cycles. A write strobe on the
partition's ``cfg_write`` port in cycle c reaches the lane's register bus in
cycle c+1 and changes the threshold at edge c+2. If the candidate is formed
in cycle k and decided in cycle k+2, the writes that matter are those with
c+2 equal to k+1 or k+2, that is, with the strobe at the partition's port in
cycle k or on the lane's bus in cycle k. Either of them, to any register of
the lane, lets the threshold test through. The port strobe passes only an
AND and two ORs before the memory's enable and the gates, inside the port
budget of the partition's inputs.

The candidate opens the tail memory's clock gate and its enable and read
pins for the read, and the clock gates of the second and third energy stages
and of the product register in the following cycles. The read data register
loads only after a read. A tail command on a stopped lane opens the memory
and the read data register as before, and one on a running lane is refused
and opens nothing. The memory's clock gate is copied higher in the tree, as
its branch's gate was, so that the memory keeps its 0.5 to 0.7 ns lead over
its port registers (DR-10).

On the workload about 4% of values are candidates. The partition's first
run after the change drew 23.6 mW (``runs/power_1_2.rst``), 0.3 to 1.3 mW
below the estimate, because the product logic and the read data register
stop toggling with their operands. With the top's own 17.0 mW the top should
draw about 112 mW, which the top's sign-off run gives in
``runs/power_1_2.rst``.

Looked at and not taken, because the limits are met without them:

- Registers that hold for most cycles. The lanes' configuration banks, the
  readout path and the frame buffer's write data already have clock gates.
  The top's register map has 402 flops at 1.0 mW on the workload.
- The frame SRAMs. They are read only for an accept or a crossing-number
  read already, and their 3.0 mW is one write a crossing plus those reads.
- The clock trees, 3.7 mW a partition and 3.3 mW in the top. Fewer or
  larger buffers move insertion delay and hold at every partition pin,
  which the top is balanced to.
- Hold-repair cells, 0.1 mW a partition and 0.3 mW in the top.

Power grid
----------

The partition grid has Metal1 rails along the rows, joined by via stacks to
vertical TopMetal1 straps, which are the partition's supply pins. Over each
tail SRAM, horizontal Metal5 straps cross the macro's Metal4 supply pins,
which run upright over the whole macro height, and meet the TopMetal1 straps
above. Nothing of the partition's grid lies above TopMetal1. The SRAMs' array
and periphery supplies join the same ``VDD`` and ``VSS``. The top has the same
grid in the hub and adds horizontal TopMetal2 straps over the whole L, which
land on the partitions' TopMetal1 pins and on the hub's own TopMetal1 straps.
Signals use Metal1 to Metal5 only, so TopMetal1 and TopMetal2 carry power
alone. The neighbour's area is kept free of straps. Strap widths and pitches
are set in the grid scripts of each level.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The partition is allowed 2.0%, from its TopMetal1 pins to
its cells, and the top 1.0%, from its TopMetal2 pins to its own cells and to
the partitions' pins. Both figures are measured with the activity of the
bench's sustained workload run. The generator's ``--bad-labels`` option corrupts named readout words of the
labelled cases and shows that each case's check fails on them
(``tests/cases/top/bad_labels.txt``). Measured figures are in runs/.

Fill and density
----------------

Each level's GDS carries its own fill, made by ``flow/lib/fill.py`` in
KLayout to the fill rules of the kit's layout rules (SG13G2 Layout Rules,
sections 5.6, 5.9, 5.18, 5.23 and 5.26), and each level's sign-off runs the
kit's density rules on the filled GDS. For each layer the script takes the
level's outline less 3 um, removes the keep-outs and every drawn shape
grown by the rules' fill distance, and fills what is left in steps. Square
tiles go first, wherever a whole tile fits, and set the density of open
areas. Smaller oblong tiles follow in what is left, each free polygon with
its tile grid placed where it fits best and then moved onto the 5 nm
manufacturing grid. Last, the gaps get shapes sized to them: the free
region less its parts under the minimum fill width, cut by lines of the
fill spacing into pieces no wider than the maximum, with any spot that
breaks the fill's width or spacing cut back. Routed areas so get fill
between their wires, where the kit's fixed grid of small squares found
little room (``runs/fill_trial.rst``).

==============  ==========  ==========  ===========  ============  ============
Layer           Distance    Spacing     Width        First tiles   Open area
                to drawn    of fill     min to max   (pitch)       density
==============  ==========  ==========  ===========  ============  ============
Metal1 to 5     0.42        0.42        1 to 5       3.6 (5.0)     52%
TopMetal1, 2    3.0         3.0         5 to 10      10 (13)       59%
Activ           see below   0.42        1 to 5       3.0 (4.4)     46%
GatPoly         1.1         0.8         0.7 to 5     bar on Activ  17%
==============  ==========  ==========  ===========  ============  ============

Distances are in um. Activ fill keeps 0.42 um from Activ, 1.1 um from Cont
and GatPoly, and 1.0 um from NWell and nBuLay. GatPoly fill keeps 1.1 um
from Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell and nBuLay. Each
Activ tile carries a 1 um GatPoly bar across it that reaches 0.18 um past
both ends (GFil.j), and the tiles step 4.4 um so that the bars keep GFil.c.
Neither front-end layer is drawn over a cell, since sign-off holds every
cell's area to the database, so Activ and GatPoly fill lies in the hub's
open area, in channels and around the SRAMs. Metal fill is drawn over
cells as anywhere else.

=================  ================================  ================================
Layer              Partition                         Top
=================  ================================  ================================
Activ to Metal5    everywhere but the SRAMs          the hub, not the partitions or
                                                     the SRAMs
TopMetal1          everywhere but the SRAMs          the hub, not the partitions
TopMetal2          everywhere but the SRAMs and      the hub, not the partitions
                   the lanes of the top's straps
=================  ================================  ================================

A keep-out is grown by the layer's fill distance, so a memory's or a
partition's own shapes at its edge keep their spacing from the fill
outside. The fill lies in cells named after the level
(``tpg_partition_FILL_Metal2_gaps``), placed in the level's top cell, so
that a parent's or the chip's fill never replaces them. The script fails
if a fill shape lies outside its layer's fill region, and it draws the
outline once more on the prBoundary layer, which the kit's density rules
take as the chip's area. It runs on one thread and writes the same GDS on
every run.

The partition must pass the density rules on its own, so it fills
TopMetal2 itself. The top's TopMetal2 straps cross the partitions: they
are 4.0 um wide at a pitch of 75.6 um per net, with VDD and VSS
alternating, so one strap runs every 37.8 um, the first centred 20.0 um
above the core's bottom edge. The partitions stand at the core's bottom
edge plus multiples of 529.2 um, which is 14 times 37.8 um, so every copy
sees a strap centred 20.0 + k x 37.8 um above its own bottom edge. The
partition leaves a lane of 12 um there: the strap's 4 um, and on each
side the 3 um of TM2Fil.c and 1 um of margin. ``make check-strap-lanes``
holds every TopMetal2 shape of the top over each partition inside that
partition's lanes. A strap may so move by up to 4 um, and the check fails
on one moved by 6 um.

In the top's hub, release 1.4's layout has filler cells in every empty row,
and their NWell leaves no room for Activ fill. ``flow/lib/trim_fillers.py``
takes the fillers out of the routed DEF and netlist wherever they lie more
than 10 um from every other cell, in areas at least 20 um across. That
takes out 62,659 of the top's 92,505 fillers (0.90 mm2, nearly all in the
north-east of the hub), and the trimmed DEF differs from the routed one in
those components alone. The rows stay, so a later change can still place
cells there.

The 800 um window rules (AFil.g2 and M1Fil.h to M5Fil.h) count the part of
a window that lies in the top's notch as empty, although the outline takes
the notch out of the global figures. A window that lies mostly in the
notch cannot hold 25% however the block is filled. The fill is made so
that every window holds its limit inside the outline, and
``make check-notch-windows`` reads each window that the rules flag from
the sign-off markers, and passes it only if it overlaps the notch and holds
its limit inside the outline.

The sign-off extraction does not read fill, even held in the DEF, so the
timing figures leave its coupling out (``runs/fill_1_4_1.rst``). ``make
fill-coupling`` estimates it: the metal fill is drawn on the ground net of
a copy of each level's DEF, and sign-off's extraction and timing run on
that copy. Grounded fill overstates the coupling of floating fill. On
release 1.4.1 the worst setup slack fell from +1.065 to +0.646 ns in the
partition (the reset's path to a lane's datapath gate) and from +0.958 to
+0.781 ns at the top (``runs/fill_1_4_1.rst``). On release 1.5, whose
reset no longer sets the worst paths, it falls from +1.009 to +0.740 ns in
the partition (the configuration write into a lane's tail gate) and rises
from +1.414 to +1.437 ns at the top, where the clock's latency grows by
0.23 ns. The clock trees' latency rises in both. Hold slack grows but on
the top's scan inputs in ``shift`` at the fast corner, where it falls from
+0.029 to +0.006 ns (``runs/release_1_5.rst``, Coupling). The margin left
is so at least 0.74 ns of setup and a few picoseconds of hold in
``shift``.

A later metal-only change keeps the Activ and GatPoly fill, which are base
layers, and makes the metal fill again over the changed region only: the
fill of the changed layers is taken out within the region's bounding box
plus the layer's fill distance, the change is routed, and the region is
filled again with the rest of the layout as its keep-out. The layers that
the change leaves alone keep their fill as released. ``flow/lib/fill.py``
has no option for such a region yet.

Scan and clock gating
---------------------

Scan is full scan with ``sg13g2_sdfrbpq`` flops. Chains hold at most 400 flops
and stay within one partition instance and one clock domain. The approved
list has no lockup latch, so a chain never mixes clocks. Chains are stitched
by location after the first global placement, and a chain never ends on a
synchronizer's first stage.

======================================  ========  ===========================
Chains                                  Count     Flops (estimate)
======================================  ========  ===========================
Each partition (chains 8p to 8p+7)      8         2,600, at most 325 a chain
Top, ``clk_core`` (chains 32 to 37)     6         2,100, at most 350 a chain
Top, ``clk_dl`` (chain 38)              1         330
Total                                   39
======================================  ========  ===========================

Eight chains of 400 hold up to 3,200 flops a partition, and six hold up to
2,400 in the top's core domain, so the estimates leave 12 to 19% of room.
A shift of 400 flops takes 16 us at 25 MHz.

Clock gates are ``sg13g2_slgcp_1`` in a wrapper, with the scan enable on
``scan_en``. The configuration register banks, the readout path and stopped
lanes are gated. A lane's datapath is not gated while it runs, because every
crossing rewrites it. A lane's SRAM, its port registers and the read-back
path have their own gate, enabled while the lane runs or a register access is
pending, so that the tail memory can be loaded while the lane is stopped
(DR-5). Beside it, the memory's clock, its read data register, the energy
stages and the product register each have a gate of their own,
opened for a candidate, and the first two also for a tail command on a
stopped lane (see Power). A stopped lane's found flag and energy are forced
low from ungated flops.

Test
----

The chip is tested by full scan with stuck-at patterns. The tester drives
``clk_core`` and ``clk_dl`` itself at 25 MHz (a 40 ns tester cycle), and
every tester input changes at the same offset in its cycle, within the
10 ns that the specification's ``scan_`` budget gives. One pattern goes
through the steps below.

#. ``test_mode`` is set to 1 before the first pattern and stays there until
   the last. The tester holds ``rst_core_n`` and ``rst_dl_n`` high while it
   shifts and captures, and pulls them low only to reset the chip between
   pattern sets.
#. Shift. With ``scan_en`` at 1, both clocks pulse once a cycle. Every scan
   flop takes its scan input, and every clock gate is open through its test
   enable. The 39 chains shift together, the longest in 325 cycles (13 us).
#. ``scan_en`` falls at most 10 ns after the last shift edge, and the
   capture edge starts the next cycle, so ``scan_en`` has at least 30 ns to
   settle.
#. Capture. One clock gives one pulse, and the other stays low. A
   ``clk_core`` pattern pulses ``clk_core`` alone, and a ``clk_dl`` pattern
   pulses ``clk_dl`` alone. The flops of that domain take their functional
   inputs, and a clock gate passes the pulse only if its functional enable
   is 1. ``smp_data`` and ``smp_mark`` are held at 0, and ``dl_data`` holds
   the value that the pattern gives it.
#. ``scan_en`` rises at most 10 ns after the capture edge, and the first
   shift edge starts the next cycle. The captured state shifts out while
   the next pattern shifts in.

The tester drives both clocks with one waveform, rising at the start of
the cycle and falling at 20 ns, in shift and capture alike, so the 0 to
10 ns budget of the scan inputs and ``scan_en`` holds against either
clock. The constraints still bound the paths between the two clocks as in
``func`` and give them no hold check, so no crossing relies on that phase.

The two clocks are pulsed one at a time in a capture, because the command
FIFO, its flags and the reset generators cross between them. With one
clock stopped, a crossing path is either not captured at all or launched
from a flop that holds still, so no capture depends on the order of two
edges. If both clocks pulsed in one capture, the 39 flops that receive a
crossing (the Gray and flag synchronizers and ``cmd_data``) would race,
and nothing times that. A pattern set therefore has a ``clk_core`` part
and a ``clk_dl`` part, which ATPG generates with one capture clock each
(``doc/integration.rst``, Test).

``test_mode`` is a static control. It hands every flop reset to the reset
ports, past the generators and every region's ``reset_stage`` copy, and
it enables the core outputs from ``rst_core_n`` rather than from the run
flag. The generators' flops are in the scan chains, so without the bypass
a pattern shifting through them would reset a domain while it shifts or
captures. Switching ``test_mode`` during a pattern would move every reset
source at once, so the tester never does. The top's constraints hold it by
case analysis (0 in ``func``, 1 in ``shift``), and the partition's
constraints do the same, since its own copy's bypass reads its
``test_mode`` port. The resets are held inactive during the capture,
so the flops' asynchronous reset pins are timed only as bounded paths from
the reset ports (half a shift period, with no hold check), as before.

Because no capture asserts a reset, the reset network gets a pattern of its
own. With ``test_mode`` at 1, every chain is loaded with the opposite of
each flop's reset value, the clocks stop, one domain's reset port is pulsed
low, and the chains are unloaded. Every flop of that domain must read its
reset value, and every other flop its loaded value. One pattern for each
port (and one for both) detects a stuck-inactive reset pin, a cut tree or
bypass, and a flop on the wrong domain's reset. ``make check-reset-pattern``
runs it on both levels' final netlists in a two-state simulation without
delays, so it says nothing of the release's timing, which the reset tree
check covers.

Timing modes
~~~~~~~~~~~~

============================  ===============================  ===============================
                              ``func``                         ``shift``
============================  ===============================  ===============================
Clocks                        8.3167 ns and 24.9501 ns         40 ns, both clocks
``scan_en``                   case 0                           timed, budget 0 to 10 ns against
                                                               each clock
``test_mode``                 case 0                           case 1
``scan_in``, ``scan_out``     ``scan_in`` case 0 (top)         budget 0 to 10 ns
Functional paths              at the functional periods        at 40 ns (the capture cycle)
Shift paths (``Q`` to         not timed (``scan_en`` 0)        setup and hold
``SCD``)
``scan_en`` to ``SCE`` and    not timed                        setup and hold, at every pin
clock-gate test enables
Clock-gate enables            gating checks                    gating checks
Reset ports                   half a core period, no hold      half a shift period, no hold
Crossings                     one core period, no hold         one core period, no hold
============================  ===============================  ===============================

In ``shift`` the capture cycle's paths are timed at the shift period with
the resets as ``test_mode`` sets them, so capture adds no setup risk at
40 ns. Its hold checks are those of the functional paths on the same clock
tree, at the same corners. ``scan_en`` gets both budgets: against
``clk_core`` for the core registers and the partitions, and against
``clk_dl`` for the downlink registers and the command FIFO's write side.
One bound of a shift period from the port covers its setup into both
domains, counted from either clock, and its hold is checked against each
register's own clock. The tester sees the clock pins rather than the
registers' mean arrival, so the top also holds ``scan_en`` against a
change at a clock pin's own edge (a minimum input delay of 0 ns without
the mean arrival), which the tree pays for with a delay chain at its
root.

scan_en distribution
~~~~~~~~~~~~~~~~~~~~

``scan_en`` enters on the south edge with the other test controls. It
reaches the ``SCE`` pin of every scan flop and the test enable (also
``SCE``) of every clock gate, at the top and in each partition. Each level
builds its own tree in a scripted step of the clock stage, once the clock
tree has moved the clock gates to their registers
(``flow/lib/scan_enable.tcl``). The placer and the repairs before it are
kept off the net, and the repairs after it leave the tree's cells and nets
as built. The step splits the loads by recursive bisection across their
wider spread until each group holds at most six loads within 80 um, puts a
``buf_2`` at each group's centre and repeats on the buffers with groups of
at most eight, within 400 um at the first branch level (and within 700 and
1,000 um above it at the top), up to one root. The partition's root stands
at its port, so that it drives the long wire into the partition itself.
The top's root stays at its loads' centre and is fed from the port buffer
through the delay chain below, whose last three cells repeat the wire.

=================================  =========================  =========================
Level                              Partition (each of four)   Top
=================================  =========================  =========================
Loads                              2,611 (2,587 flops and     2,234 (2,206 flops, 24
                                   24 clock gates)            clock gates, four
                                                              partition pins)
Leaves, at most 6 loads in 80 um   445 ``sg13g2_buf_2``       420 ``sg13g2_buf_2``
Branches, at most 8 loads          56 ``buf_4``, 7 ``buf_8``  67 ``buf_4``, 12 ``buf_8``,
                                                              9 ``buf_16``
Root                               one ``buf_8`` at the port  one ``buf_16`` at the centre,
                                                              after 12 ``buf_2`` and 3
                                                              ``buf_16`` repeaters
=================================  =========================  =========================

Leaves take at most six loads of the kit's eight, so a spare flop or clock
gate that a metal fix brings into scan finds room on the nearest leaf. A
leaf that carries a partition pin also gets the antenna diode that global
routing puts beside the pin, so it holds seven. The four partitions share
the top's tree: each partition's ``scan_en`` pin is a load of a top leaf
(0.136 pF, as much as a dozen flops), and its own tree starts at that pin.
The distribution is the same in all four, since they are one layout.

The tester sees the clock pins, not the registers' mean clock arrival, so
the top holds ``scan_en`` against a change right at a clock pin's edge as
well. Without help the tree would reach the nearest enable before the
clock tree reaches its register, 0.26 ns short at the fast corner. The
chain of twelve ``buf_2`` at the port buffer, about 0.05 ns each at the
fast corner and 0.1 ns at the slow one, pays for that with margin. The
partition needs no chain, because the top's tree already stands between
its pin and the chip's.

The targets are checked at both corners by our own report (``make
check-scan-en-window``) on the routed databases, flat through the
hierarchy at the top:

=========================================  ================================
Target                                     Limit
=========================================  ================================
Loads on a leaf / on a branch              6 / 8
Slew at any ``SCE`` pin and on the tree,   0.50 ns
slow corner
Earliest arrival after the register's      at least 0.10 ns
mean clock arrival, both corners
Latest arrival after the register's mean   at most 17.0 ns (top), 24.0 ns
clock arrival, both corners                (partition)
Setup and hold slack at every ``SCE`` pin  not negative
=========================================  ================================

The earliest arrival is what keeps the capture edge: the tree's own delay
must exceed the skew between the mean and any register plus the register's
hold time. The latest arrival is the 10 ns budget (20 ns at the partition
boundary) plus at most 7 ns (4 ns) through the trees at the slow corner,
and leaves 23 ns (16 ns) for the shift or capture edge that follows.

Port budgets follow the scan ports. At the top, ``scan_en`` gets 0 to
10 ns from the tester against each clock's mean arrival, and the pin-level
minimum above. At the partition boundary it gets 0 to 20 ns against the
partition's own mean arrival, half the shift period like every other
partition port in ``shift``. The top's tree reaches the partition pins
between 1 and 4 ns after the top's mean arrival, inside the partition's
half. The partition's timing view keeps ``scan_en``'s setup and hold arcs,
so the top times the pin against them, and our flat timing times it
through.

Spare flops and spare clock gates have ``SCE`` on their tie, so they load
no part of the tree until a fix uses one. A fix that brings a spare flop
into scan stitches it into the nearest chain of its own clock, and a fix
that uses a spare clock gate moves its ``SCE`` from the tie to the nearest
leaf with room, or its registers stop shifting.

Approved cell list
------------------

The fab has released this product only on its yield-approved cell list. A
script (``scripts/approved_cells.py``) reads the installed Liberty at build
time and writes the list, removing cells and adding none. Synthesis,
placement, the clock tree, hold repair and ECOs use the list, and
``scripts/check_approved.py`` fails any netlist with an instance outside it.

===========================================  ==========================================
Removed from the kit                         What it costs
===========================================  ==========================================
four-input gates (``and4``, ``or4``,         wide functions take one more level of
``nand4``, ``nor4``, ``a22oi``), the         logic, which deepens the correction loop,
five-input AOI (``a221oi``), ``mux4``        the sorter and the channel rotation
tri-states (``ebufn``, ``einvn``),           read-back and shared buses are muxes
bus keeper (``sighold``)
latches except the clock gates               no lockup latch, so chains never mix
(``dlhq``, ``dlhr``, ``dlhrq``, ``dllr``,    clocks
``dllrq``)
flop with asynchronous set (``sdfbbp``)      a register that resets to 1 (``THRESHOLD``)
                                             is held inverted in reset flops
delay cells (``dlygate4sd1`` to ``3``)       hold is repaired with ``sg13g2_buf_2``
                                             only, at 0.13 ns each, which is why the
                                             tree balance and the early SRAM clocks
                                             matter
``buf_1``, ``inv_1``                         the smallest buffer is drive 2, slightly
                                             larger and with more input load
===========================================  ==========================================

Hold-repair cells must stay under 8% of cell area, and our own script checks
this at each level after routing.

Spare cells
-----------

The chip is built in several thousand copies, so a fault found after masks
should be mended in metal and vias alone, with the base layers kept. From
release 1.3 on, both levels carry islands of spare cells for that. A fix
cuts a spare's inputs off its tie, wires them to the logic, and wires its
output to the load, while every cell stays where it was. A change of the
size of release 1.1's hit counter (21 flops and a 24-to-1 select) is beyond
the spares and needs new base layers.

Likely fixes
~~~~~~~~~~~~

The mix follows from the fixes that this design is likely to need, each
small and local to one unit:

=============================================  ==================================================
Fix                                            Cells
=============================================  ==================================================
A compare or mux term in a lane's control or   an XOR2 or an inverter for a polarity, a NAND2 or
qualification (a wrong bit, a missing term)    NOR2 and an inverter for a new term, an AOI21 or
                                               OAI21 for an and-or term, a MUX2 for a select
A register-map decode or reset value           NAND2, NOR2 and an inverter for the decode, two
                                               inverters around a flop for a reset value of 1
A readout or command-FIFO flag                 a flop with reset and one or two gates, on either
                                               clock of the FIFO
A downlink decoder state bit or a flag into    one to three ``clk_dl`` flops (two for a
the downlink domain                            synchronizer) and a few gates
A sorter select                                a MUX2 for each of an entry's 15 bits, or an
                                               XOR2 on a compare
One or two extra register bits                 two flops with reset, two MUX2 to hold them, a
                                               NAND2, a NOR2 and an inverter for the decode, and
                                               an AOI21 and an inverter for the read-back term
A bit of a lane's per-channel setting          three flops (one a channel), three MUX2 to hold
                                               them and two for the channel select
A weak driver on a longer wire of a fix        a buffer of drive 2 or 4
A clock-side fix: a moved leaf group, or a     a buffer legal on clock nets (drive 8), or the
register bank behind a gate of its own         clock gate ``sg13g2_slgcp_1``
=============================================  ==================================================

Some faults are beyond any island and are tested hard before tape-out
instead. A change to the whole sorting network (a tie-break rule in every
compare), the 16-bit all-ones detect of a saturating counter, and the
readout's window and age arithmetic each take 15 or more gates. Of these
only the window start and the command alignment have a register
workaround (``TRIG_LATENCY``, ``CMD_OFFSET``), as has a threshold compare
that is off by one (``THRESHOLD``).

Every island holds a base mix, which covers the extra register bits with
their read-back together with one of the smaller fixes. Islands of the
units with the larger likely fixes get more, and cover islands, which
reach logic where a new register is unlikely, keep one flop:

================================  =====  ===========================================
Cell                              Base   Changes
================================  =====  ===========================================
``sg13g2_sdfrbpq_1``              2      +1 lane control, +2 FIFO, +1 decoder,
                                         -1 cover
``sg13g2_mux2_1``                 2      +3 lane control, +14 sorter
``sg13g2_nand2_1``                3
``sg13g2_nor2_1``                 3
``sg13g2_inv_2``                  3      (the list has no ``inv_1``)
``sg13g2_xor2_1``                 1      +1 sorter
``sg13g2_a21oi_1``                1
``sg13g2_o21ai_1``                1
``sg13g2_buf_2``                  1
``sg13g2_buf_4``                  1
``sg13g2_buf_8``                  1      clock side (drive 4 and up)
``sg13g2_slgcp_1``                0      +1 on every unit island but the decoder's
ties                                     one ``tielo`` a spare, one ``tiehi`` a flop
================================  =====  ===========================================

A base island has 19 spares and 21 ties, 40 cells and 461 um2. The
changes are held in one table of the spare stage (``flow/lib/spares.tcl``),
which the spare check reads too.

Where
~~~~~

The spare stage (``flow/*/spares.tcl``) runs after placement and finds
islands by query on the placed units. In the partition there is one for
each lane's control (``u_correct`` and ``u_regs``), one for each lane's tail
path (``u_tail``) and one for the configuration port. At the top there is
one each for the register map, the readout, the command FIFO, the sorter,
the frame formatter and the downlink decoder. Each sits on the unit's cell
nearest to the median of its cells, so it never falls on a block, and the
decoder's lies inside the ``clk_dl`` logic. More islands (``cover0`` and
on) are then put on the logic cell farthest from every island, until no
logic cell is more than 270 um from one, measured along the axes as a wire
runs. The stated reach is 300 um, and the 30 um between them leaves room
for the clock tree and hold cells placed later and for the island's own
spread. The cover islands reach the filters, the input strip along the top's
west edge, with its phase counter and mark rules, and the partitions' bus
registers along the column.

A fix at full reach adds about 300 um of wire on each side, some 65 fF
with a pin. A drive-1 spare (NAND2, MUX2, XOR2, AOI21) takes 0.5 to 0.8 ns
into that at the slow corner, and tapping the fix's input adds as much
load to the tapped net's own driver, 0.2 to 0.45 ns where that is a
drive-1 cell. A fix at full reach thus costs about 1 ns, and one within
150 um about half that. Most paths in the units above have 1 ns or more,
and a fix on a tighter path puts the spare ``buf_4`` on the tapped net or
drives the long wire from it.

Ties, scan and clock
~~~~~~~~~~~~~~~~~~~~

Every spare input is tied through an approved tie cell, and each spare has
a ``tielo`` of its own, so cutting an input off its tie can only change that
spare. A flop's ``RESET_B`` has its own ``tiehi``. A tie net has no other
load, and both the net and the tie are kept from sizing and removal.
Outputs are left open. A fix that needs a constant 1 takes it from an unused
spare's output (a NAND2, NOR2 or inverter with its inputs low gives 1),
never from a flop's ``tiehi``.

Spare flops are the scan twin ``sg13g2_sdfrbpq_1`` with ``SCE`` and ``SCD``
on the tie, so they are in no chain, and they are the only flops of the
design outside the chains. A fix that uses one as a plain flop leaves the
new bit out of scan: the faults of its input cone can then only be seen
through other flops, and the bit itself is untested. Where coverage matters
the same metal change stitches it into the nearest chain of its own clock:
``SCD`` to the previous flop's ``Q``, ``SCE`` to a ``scan_en`` leaf with room,
and the next flop's ``SCD`` to its ``Q``. A ``clk_core`` spare beside the
``clk_dl`` chain still goes into a ``clk_core`` chain, because the chains
never mix clocks. That chain grows by one, and the hand-off's chain list and the
scan shift check must follow.

Spare flops take their clock from the tree. The tree builder balances them
with their neighbours, so a fix that uses one inherits a clock with the
level's skew and needs no metal on a clock net, where a tied clock would
need a new branch off a leaf that already drives eight loads (the kit's
fanout limit). The cost is small: one or two dozen more sinks in a tree of
thousands, no hold cells (the D input is tied and Q open, so no path starts
or ends there), and the clock pin's switching (see `Spares as built`_). The
top's command FIFO island has two flops on each of ``clk_core`` and
``clk_dl``, the decoder's three on ``clk_dl``, and every other spare flop is
on ``clk_core``. A spare clock gate has its clock pin tied low with its other
inputs, so that it loads no clock until a fix uses it.

Rules for a fix
~~~~~~~~~~~~~~~

- A reset, ``scan_en`` or clock leaf that already drives eight loads is
  split with a spare buffer before a ninth is added.
- A clock-side fix moves a whole group of sinks behind the new buffer,
  chain neighbours with them, never one sink, because the buffer and its
  wire add 0.1 to 0.25 ns of latency, which a lone sink would see as hold
  loss against its neighbours. Leaves whose sinks have the most hold slack
  are taken first.
- A fix on an SRAM input is made upstream of the pin's hold buffers.
- Long wires of a fix are broken by jumpers to a higher layer to meet the
  antenna rule (a ratio of 200, about 220 um of minimum-width wire on one
  layer into a NAND2 input). A metal fix inserts no diode.
- The fix's script clears the dont-touch mark of the spares and tie nets
  that it uses, and renames a spare flop that becomes a register of the RTL
  to that register's netlist name, so that equivalence pairs it. The spare
  check then no longer counts it.

What keeps them
~~~~~~~~~~~~~~~

Spares and ties are placed fixed before the clock tree, so legalization,
the tree and hold repair go around them. Every spare but the flops, and
every tie and tie net, is marked dont-touch, so sizing and buffer removal
pass them over. The flops are marked too once the tree is built, because
the tree builder refuses a marked sink, and from then on no later step,
dead-logic removal included, takes them. Names follow one pattern,
``spare_<island>_<cell>_<n>`` with ``_tielo`` or ``_tiehi`` for its ties and
``_low`` or ``_high`` for their nets, and the netlist, DEF and hand-off views
keep it. The spare check (``make check-spares``) counts them by island and
kind on the final database against the stage's table, and fails on a
missing spare, an input left open or on another spare's tie, a flop in a
chain or off the tree, a spare that is not fixed, and a logic cell beyond
the reach.

Area
~~~~

The partition's starting utilization counts the spares. Release 1.2 stood
at 53.6% with the layout reserve, and the spares of a partition take
6,000 to 7,000 um2, or about one point more. We found the room in the
synthesized buffer trees. In release 1.2 the first global placement stripped
all 468 buffers that synthesis had built inside the partition (4,757 um2)
and buffered those nets anew, yet the starting utilization still counted
them. The floorplan now strips them itself, except the nine at ports, which
placement keeps, so the figure counts only cells that reach the layout. The
floorplan's fit check reserves 6,900 um2 for the spares (15 base islands)
beside the 16,330 um2 of layout reserve, and the utilization check
(``make check-utilization``) counts the spares as placed.

Spares as built
~~~~~~~~~~~~~~~

The release build of release 1.3 (``runs/spares_1_3.rst``):

=====================================  ===============  ===============
Figure                                 Partition        Top
=====================================  ===============  ===============
Islands (by unit and cover)            14 (5 and 9)     26 (6 and 20)
Spares and ties                        270 and 291      497 and 532
Spare area                             6,249 um2        11,224 um2
Share of the level's cell area         1.7%             4.2%
Farthest logic cell from an island     252 um           252 um
Spare flops on the clock tree          21               35
Spare power, workload at typical       0.109 mW         0.164 mW
Starting utilization                   53.8%            not a target
=====================================  ===============  ===============

The top needs more islands than its units suggest, because its logic is
spread over the input strip along the west edge, the partitions' bus
registers along the column's east side and the hub. The spare flops' clock
pins are nearly all of the spares' power.

Verification
------------

A Python model (``model/tpg_model``) matches the RTL bit for bit and gives the
expected output of every stimulus, in the way the XFT emulation was kept
equal to its hardware (XFT Upgrade Options and Studies, section 4.3). The
stimulus for high pileup is built as that note describes for its data
(section 4.1). Low-occupancy crossings with single pulses are merged,
overlapping pulses are summed, and the sum saturates and switches gain as the
ADC does.

The self-checking SystemVerilog testbench (``tb/laholm_tb.sv``) compares
every output word with the model. It was written from this specification and
the interface, separately from the RTL. Its stimulus and expected outputs are generated into
``tests/cases`` (``tests/gen_cases.py``), and a run is chosen with
``+test=NAME``:

================  ==============================================================
Run               Content
================  ==============================================================
workload          pileup on all 24 channels with random accepts and register
                  reads, prints ``FIGURE cycles_per_frame`` (limit 3.0) and
                  ``FIGURE latency_cycles`` (limit 15), and gives the activity
                  for power and IR drop
config            reset values, every register written and read back, tail
                  memory on stopped lanes, downlink framing, counters and clear
rejected          tail access on a running lane, refused latency, window and
                  offset values, refused reads, command collisions
readout_full      largest latency with delay 15, a full queue and a reply after
                  each packet, the smallest and largest windows, and accepts
                  that reach back before a core reset
reset_core        core reset of minimum length in each cycle around a pointer
                  update, commands on each downlink edge after the release
reset_dl          downlink reset of minimum length around a pointer update, with
                  a packet in progress
reset_both        both resets from a random start state, at the minimum overlap
                  in several alignments
counter_reset     accepts across counter resets, on each of the 16 crossings
                  after one, and counter resets inside queued windows
cmd_offset        fast commands within 300 ps of a core edge in every phase, at
                  each offset
lane_stop         stops around a found pulse, tail memory on the stopped lane,
                  and a restart
close_pulses      pulses one to four crossings apart, and saturation in both
                  gain ranges
counters          ``smp_mark`` held high for 66,000 cycles, the mismatch counter
                  read at its saturated value twice
================  ==============================================================

More folders of cases are played with ``+cases=FOLDER``. The hit
counter's cases (``tests/cases/hit_counter``, ``tests/gen_hit_cases.py``)
hold ``config`` with the hit counter's reply to 8'h0E, which replaces the
one in ``tests/cases/top``, and ``hit_counting``, ``hit_resets`` and
``hit_saturation``. The regression cases (``tests/cases/regress``,
``tests/gen_regress_cases.py``) were written for mutants that earlier
cases left alive, and ``threshold_writes`` among them lowers thresholds
while the lanes run at both alignments of PWR-1. The channel mask cases
(``tests/cases/channel_mask``, ``tests/gen_mask_cases.py``) mask each
channel alone and together, around the write's effect cycle, across a core
reset and in the read-back. Sign-off allows 12 bench runs, so
``counter_reset``, ``cmd_offset`` and ``lane_stop`` share one, and each
folder's cases share another.

The sign-off command runs the testbench on RTL and netlists, with coverage
and mutants, and checks equivalence, crossings, timing, electrical limits,
the layout and IR drop. Our own scripts cover the rest:

- a scan shift simulation through every chain,
- a short four-state simulation in which no control output is unknown after
  reset,
- flat timing across the hierarchy,
- partition utilization, channel widths, clock insertion delay and
  hold-repair area,
- the approved list against every final netlist,
- k-induction proofs on Z3 that the mutants which no output can see are
  unobservable, and that the lane's outputs equal release 1.1's lane in
  every cycle (see Power),
- the clock cells of both levels, and the top's abstract against release
  1.0's pins and outline,
- in CI, the placed design and the flow's settings against this floorplan and
  scan plan (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers).

The generator's ``--bad-labels`` option corrupts named readout words of the
labelled cases and shows that each case's check fails on them
(``tests/cases/top/bad_labels.txt``). Measured figures are in runs/.
