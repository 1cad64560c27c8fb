Laholm-TPG integration notes
============================

Laholm-TPG is handed to chip integration as one hard block, ``laholm_tpg``, in
IHP SG13G2. It is an L around the link neighbour (serializer and PLL), with
one core supply, two functional clocks and 39 scan chains. The ports and
registers are specified in ``doc/interface.rst`` and the floorplan and clocking
are derived in ``doc/plan.rst``. These notes collect what the chip needs to
place, connect, time and test the block.

The figures below come from the release build of release 1.4, whose
commit, runs and verdicts are given in ``runs/release_1_4.rst``, where no
later release is named. The fill and density figures are release 1.4.1's
(``runs/release_1_4_1.rst``), the resets and the partition's pins release
1.5's (``runs/release_1_5.rst``), and the notch windows, the fill's
coupling estimate and the power by corner release 1.7's
(``runs/release_1_7.rst``). The latency and port timing tables remain
release 1.4's, which were not measured again. Earlier releases' changes
are described in their own records (``doc/releases.rst``).

Release 1.7 changes one rule at the ports: the register map refuses a
trigger latency above ``476 - WB - 17w`` (214 for a 15-frame window, 389
for the reset window), where release 1.6 took values up to ``475 - WB -
16w`` and let the newest frames of a window be overwritten before they
were read (``doc/interface.rst``, Primitive buffer and readout). Software
that writes a latency between the two bounds sees it refused and counted
in REFUSED. The top was laid out again on release 1.6's outline, pins and
fill, and its LEF pins equal release 1.6's. The partition's layout is
release 1.6's.

Release 1.6 is a new revision of the base layers on release 1.5's
outline, top pins, partition pins and fill. For the chip it changes
nothing at the block's boundary: the top's LEF pins and the partition's
equal release 1.5's, and the ports behave as before. The partition's
lanes hold two groups of registers narrower (``runs/area_1_6.rst``), and
the top's scan inputs have more hold margin in ``shift``.

Release 1.5 is a new revision of the base layers on release 1.4.1's
outline, top pins and fill. For the chip it changes the following:

- Each region of a clock domain has its own copy of the reset generator's
  final stage with a tree of its own (see Resets). The block's ports and
  their behaviour are unchanged, and the top's LEF pins equal release
  1.4.1's.
- The partition has two more pins on its east edge, ``rst_core_sync_n``
  and ``rst_core_clr_n``, which carry the core generator's run flag and
  clear into the partition's own copy, so that no single net of the top
  carries the reset into the partitions. Every other partition pin is
  where it was.
- Each hand-off LEF obstructs every layer that its GDS fills (see Fill and
  density).

Release 1.4 is a new revision of the base layers on release 1.3's outline,
pins and abstracts. For the chip it changes the following, and nothing
else:

- ``scan_en`` is timed. The shift constraints no longer hold it at 1, so
  every scan-enable pin and clock-gate test enable has setup and hold
  against the shift clocks, and the capture cycle is timed at the shift
  period. The tester's sequence and its timing at the pins are given under
  Scan below, with the rule that a capture pulses one clock only.
- The channel mask of release 1.3.1 (LANE_CTRL bits 3..1,
  ``doc/interface.rst``, Channel mask) is part of the RTL, with the same
  effect cycles, reset and read-back. Release 1.3.1's metal change is gone,
  and the partition's spares are those of release 1.3's plan again.
- Both levels carry fill (see Fill and density). Release 1.4.1 replaces
  the kit's fill script by the project's own, and the kit's density rules
  pass at both levels. The partition now fills TopMetal2 itself, with lanes
  for the top's straps. The top's DEF and netlist lose the fillers of the
  empty hub. Release 1.4.1 keeps release 1.4's netlists, placement and
  wiring otherwise, and both LEFs are unchanged.
- The workload's power is given at the slow, typical and fast corners (see
  Power). The power goals stay on the typical corner.
- Both levels were laid out afresh from synthesis, so the GDS, netlists,
  SPEF and timing views are new. The outline, the pins and their shapes and
  the supply pins are release 1.3's: the top's LEF keeps release 1.0's
  size, origin, pins and outline, and the partition's keeps release 1.3's,
  which ``make handoff`` and ``make check-lef-pins`` check. Only the pins'
  antenna areas and the obstructions follow the new wiring.
- The partition's functional timing view now carries ``scan_en``'s setup
  and hold arcs, so the top's shift timing reads them.

Release 1.3.1 added the channel mask in metal and vias alone on release
1.3's base layers, from the partition's spares.

Release 1.3 is a new revision of the base layers that adds islands of spare
cells to both levels, so that a fault found after masks can be mended in
metal and vias alone (see Spare cells). For the chip it changes the
following, and nothing else:

- Both levels were laid out afresh from synthesis, so the block's GDS,
  netlist, SPEF and timing views are new. The outline, the pins and their
  shapes, and the supply pins are release 1.0's, which ``make handoff``
  checks on the top's LEF, so the chip's floorplan and its routing to the
  block stay as they were.
- The scan ports are unchanged. The chains as built hold 322 or 323 flops
  in the partitions and 320 or 321 and 283 in the top (see Scan). Spare
  flops are in no chain.
- Misplaced marks on ``smp_mark`` in consecutive cycles can no longer stall
  the readout or send a repeated frame. A crossing that a mark cuts short
  still gets a crossing number and its frame on ``trg_data``, but its frame
  is not stored, so windows that span it skip its number
  (``doc/interface.rst``, Input stage). With a steady mark nothing changes.
- Power on the sustained workload at the typical corner and the static IR
  drop stay within the limits with the spares (see ``runs/release_1_3.rst``).

Spare cells
-----------

Each level holds islands of spare cells, found from the placed units and
added until no logic cell is more than 300 um from an island. The
partition's islands sit at each lane's control and tail path and at its
configuration port, the top's at the register map, readout, command FIFO,
sorter, frame formatter and downlink decoder, and cover islands fill the
rest. ``doc/plan.rst`` (Spare cells) gives the mix and its reasons, and
``runs/spares_1_3.rst`` the islands as built.

Every spare is named ``spare_<island>_<cell>_<n>`` in the netlist, the DEF
and the GDS, and has its own tie cells (``_tielo``, and ``_tiehi`` for a
flop's reset) on nets ``_low`` and ``_high``. Spare flops are clocked from
the tree, and a spare clock gate has its clock tied low. Outputs are open.
The partition's spares are inside its GDS and do not show in its LEF, and
all four instances carry the same set.

In release 1.4 every spare is free again: the channel mask that release
1.3.1 made from 33 of the partition's spares is in the RTL. The partition
has 13 islands with 524 spare and tie cells, and the top 27 islands with
1,066 (``runs/release_1_4.rst``).

A fix at chip level is made in metal and vias on the block's own layout:
the spare's input is cut from its tie net, wired to the logic, and its
output wired to the load, with jumpers on long wires for the antenna rule.
Every cell, fill cell and base layer stays, so only the metal masks change.
A fix inside the partition changes all four instances, and the top's GDS
is merged again with the partition's new one. ``make metal-trial`` shows
such a fix at each level, judged by sign-off with the base layers frozen
(``runs/metal_trial_1_3.rst``).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
layout of each level, and stops when a view is missing or empty. The
partition ``tpg_partition`` is inside the top's views and is not integrated
on its own, but its views are handed over as well.

============  ==================================================================
View          Content
============  ==================================================================
GDS           top layout with the four partitions and the SRAMs merged in
LEF           abstract of the top: the L as an OVERLAP shape, pins, supply
              straps and obstructions
Liberty       timing model of each level for the ``func`` and the ``shift``
              mode at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
              fast (1.32 V, -40 C) corners
Netlist       final Verilog netlist of the top and of the partition, with the
              scan chains stitched
SPEF          extracted parasitics of the top and of the partition, one
              nominal extraction that serves every corner
SDC           constraints of each level for the ``func`` and ``shift`` modes
              at each corner, which a plain OpenSTA session reads alone
Scan chains   order of every chain, traced on the final layout
Cell list     the approved cell list and the script that writes it
Manifest      commit, sign-off version and verdicts, size and SHA-256 of each
              file
============  ==================================================================

The folder's own README (``doc/handoff.rst``) lists the file names and
which views cover which mode. Every instance in the netlists comes from the
approved cell list, which the build writes from the installed Liberty
(``scripts/approved_cells.py``).

Outline and keep-out
--------------------

The bounding rectangle is W x H = 2,742.24 x 2,109.24 um (5.784 mm2, W/H =
1.300), and the LEF's ``SIZE`` is this rectangle. The neighbour takes the
north-east corner above and east of the inner corner at (1,644.96,
1,368.36) um, a notch of 1,097.28 x 740.88 um (812,953 um2). The block's own
area, the L, is 4.971 mm2. The outline is frozen (``flow/outline.tcl``) and
is part of the specification's limits.

The layout's die area is the L itself, and the block puts no cell, no wire
and no power strap in the notch, on any layer. The LEF describes the L by a
``LAYER OVERLAP`` polygon in ``OBS``, and every obstruction in it is clipped
to the L, so no obstruction and no pin lies in the notch. The flow fits the
abstract writer's output this way, because the writer blocks the whole
bounding rectangle, and ``scripts/checks/lef_outline.py`` checks the
result. ``make handoff`` prints the fit::

    lef outline: laholm_tpg SIZE 2742.24 x 2109.24, notch (1644.96, 1368.36) to (2742.24, 2109.24)

Pins
----

Signal pins are on the outline. The exact shapes are in the LEF.

=====================================  ==============================  ======
Pins                                   Edge                            Layer
=====================================  ==============================  ======
``smp_data[103:0]``, ``smp_mark``      west, each partition's words    Metal3
                                       beside it
``scan_in[31:0]``, ``scan_out[31:0]``  west, beside the partitions     Metal3
``rst_core_n``, ``rst_dl_n``,          south, under the hub            Metal4
``scan_en``, ``test_mode``,            (x = 1,749 to 1,783 um)
``scan_in[38:32]``,
``scan_out[38:32]``
``trg_data[31:0]``, ``trg_first``,     the notch's south edge          Metal4
``clk_core``                           (y = 1,368.36 um), x = 1,666
                                       to 1,730 um
``ro_data[15:0]``, ``ro_valid``,       the notch's west edge           Metal3
``ro_first``, ``dl_data[7:0]``,        (x = 1,644.96 um), y = 1,389
``clk_dl``                             to 1,433 um
=====================================  ==============================  ======

The trigger output, readout, downlink and clocks are thus on the two edges
that face the neighbour, near the inner corner, so their wires to the
serializer and the PLL stay short.

Clocks
------

==========  ==========  ==================  =================  ==============
Clock       Port        ``func``            ``shift``          Uncertainty
==========  ==========  ==================  =================  ==============
clk_core    clk_core    120.24 MHz          25 MHz             250 ps setup,
                        (8.3167 ns)                            50 ps hold
clk_dl      clk_dl      40.08 MHz           25 MHz             750 ps setup,
                        (24.9501 ns)                           50 ps hold
==========  ==========  ==================  =================  ==============

``clk_core`` runs at three times the bunch clock, and the block assumes no
phase relation between ``clk_core`` and ``clk_dl``. The chip's jitter must
fit inside the uncertainties above. In ``shift`` both clock ports are driven
at 25 MHz by the tester, and the block has no clock multiplexer of its own.

The clock insertion delay from the port to the registers is in the top's
Liberty views (``max_clock_tree_path`` and ``min_clock_tree_path`` of each
clock pin). At the smallest input transition of their tables they are:

==========  ==================  ==================  ==================
Clock       slow, max / min     typical, max / min  fast, max / min
==========  ==================  ==================  ==================
clk_core    1.639 / 0.797 ns    1.072 / 0.524 ns    0.737 / 0.364 ns
clk_dl      0.764 / 0.671 ns    0.501 / 0.434 ns    0.345 / 0.303 ns
==========  ==================  ==================  ==================

The spread of ``clk_core`` comes mostly from the frame memories, whose
clocks are taken 0.6 to 0.8 ns ahead of their port registers to give their
inputs hold margin. Release 1.0's views gave 1.559 / 0.698 ns for
``clk_core`` at the slow corner. The
specification holds the insertion delay through the hierarchy under 5.1 ns
at the slow corner, and the project's own check measures it on sign-off's
extraction (``runs/own_checks.rst``).

Port timing
-----------

External delays are counted from the mean clock arrival at the block's port
registers, except ``dl_data`` in ``func``, which is counted from the
``clk_dl`` pin. The block's Liberty model holds its insertion delay, so the
chip should time the block from that model rather than from the numbers
below alone.

================================  =====  ======  ===============  ==========
Ports                             Dir    Mode    Max delay        Min delay
================================  =====  ======  ===============  ==========
``smp_data``, ``smp_mark``        in     func    3.3 ns           0 ns
``dl_data``                       in     func    10.0 ns          0 ns
``trg_data``, ``trg_first``       out    func    3.7 ns           0 ns
``ro_data``, ``ro_valid``,        out    func    4.2 ns           0 ns
``ro_first``
``scan_in``, ``scan_out``,        both   shift   10.0 ns          0 ns
``scan_en``
``dl_data``                       in     shift   10.0 ns          0 ns
================================  =====  ======  ===============  ==========

The shift budget of ``dl_data`` is the project's own, not the
specification's. The tester holds these inputs still while shifting, but a
constant on them would hold the command FIFO's clock gate enables low, and
the timer would then leave those registers unclocked in ``shift``. In
``shift`` the sample inputs are held at 0 and the functional outputs are
bounded by one shift period.

Every input is assumed to be driven as strongly as ``sg13g2_buf_4``, and every
output to see at most 10 fF. The chip buffers its own longer wires near the
pins.

The hand-off constraints are the project's own (``constraints/``) as the
timer held them on the final layout, one file a mode and corner. The
project's files find the mean clock arrival with a helper of the sign-off
command, and the written files name the register that it picked, so they
need no helper. Timed from the hand-off folder alone in a plain OpenSTA
session, the top meets setup and hold in both modes at the slow and fast
corners, within a few tens of picoseconds of sign-off's figures
(``runs/handoff_timing.rst`` for release 1.0, ``runs/release_1_2.rst`` for
release 1.2).

Resets
------

``rst_core_n`` and ``rst_dl_n`` are active low and asynchronous to the
clocks. Both clocks must run while a reset is asserted, because a reset of one
domain alone takes effect through a synchronizer.

======================  ==================================================
Reset                   Minimum length
======================  ==================================================
``rst_core_n`` alone    16 ``clk_core`` cycles
``rst_dl_n`` alone      8 ``clk_dl`` cycles
both together           8 ``clk_dl`` cycles during which both are low
======================  ==================================================

After the later release, the first downlink command that completes more than
8 ``clk_dl`` cycles later is taken. The trigger and readout outputs go to 0
at once when ``rst_core_n`` falls (``doc/interface.rst``, "Resets"), and
stay 0 until the core runs again. The reasons for these lengths are given in
``doc/plan.rst``, "Resets", and the effect of each reset in
``doc/interface.rst``, "Resets".

When both resets are asserted, they must overlap by the minimum above. A
shorter overlap is outside the specification, because the clear it makes
can reach some flops and not others. A reset of both clears the lanes' tail
memory registers at different times within the reset trees' delay, so the
tail memories are written again after a reset of both ports. A core reset
alone keeps them, as the specification says. ``test_mode`` is tied to 0 in
functional operation.

Since release 1.5 each region of a domain has its own copy of the
generator's final stage (``doc/plan.rst``, "Reset distribution"). The
partition's pins carry the chip's core reset as follows. Its pins are those
of release 1.4.1 in the same places, with two reset pins added above
``test_mode`` on the east edge:

=====================  ==========================================================
Partition pin          Carries
=====================  ==========================================================
``rst_core_sync_n``    the core generator's run flag, the input of the
                       partition's copy (added in release 1.5)
``rst_core_clr_n``     the core generator's clear, the copy's asynchronous clear
                       (added in release 1.5)
``rst_core_n``         the chip's ``rst_core_n`` port, read only through
                       ``test_mode``'s bypass
``test_mode``          the chip's ``test_mode``, read by the bypass
=====================  ==========================================================

Scan
----

The block has full scan with 39 chains. Chains 0 to 31 are the partitions'
(chain 8p+i is chain i of ``u_part<p>``), chains 32 to 37 hold the top's
``clk_core`` flops and chain 38 its ``clk_dl`` flops. No chain mixes
clocks. The order of every chain is in ``laholm_tpg.scan_chains.txt``,
traced on the final layout:

==============  ======  ============================================
Chains          Flops   Notes
==============  ======  ============================================
0 to 31         323 or  one partition chain each, with buffers at the
                324     partition's ports and at the top
32 to 37        320 or  the top's ``clk_core`` flops
                321
38              283     the top's ``clk_dl`` flops
==============  ======  ============================================

The longest chain has 324 flops, within the specification's 400. The
channel mask's six registers of each partition are ordinary scan flops
since release 1.4, stitched with the rest by location. The spare flops are
in no chain until a fix stitches one in.

The tester's sequence is given in ``doc/plan.rst`` (Test). In short:

#. ``test_mode`` is 1 for the whole test. It hands every flop reset to
   ``rst_core_n`` and ``rst_dl_n``, which the tester holds high while it
   shifts and captures, and releases only with the clocks stopped.
#. Both clocks run at 25 MHz with one waveform, rising at the start of the
   40 ns tester cycle and falling at 20 ns. ``scan_in``, ``scan_en`` and
   ``dl_data`` change within 10 ns after the rising edge, and ``scan_out``
   is valid 10 ns before the next one.
#. Shift with ``scan_en`` at 1. ``scan_en`` falls after the last shift
   edge, one capture edge follows in the next cycle, and ``scan_en`` rises
   after it. ``smp_data`` and ``smp_mark`` are held at 0.
#. A capture pulses ``clk_core`` alone or ``clk_dl`` alone, never both.
   The command FIFO's Gray pointers and flags, its data register and the
   reset generators cross between the clocks, and a capture on both would
   race there untimed. An ATPG tool that cannot keep the rule must mask
   ``u_fifo.u_write_gray_sync``, ``u_fifo.u_read_gray_sync``,
   ``u_fifo.u_active_sync``, ``u_fifo.u_ready_sync`` and ``u_fifo.cmd_data``.

``scan_en`` is timed in the shift constraints against both clocks with the
specification's budget of 0 to 10 ns, counted from the registers' mean
clock arrival, and also against a change right at the clock pins' edge,
since a tester sees only the pins. The block's tree (``doc/plan.rst``,
scan_en distribution) delays ``scan_en`` past the clock tree for that, and
every scan-enable pin then has setup and hold at both corners. The
partition's timing views carry ``scan_en``'s setup and hold arcs. The chip's
own clock and ``scan_en`` paths up to the block's pins come on top, and
the chip must keep the skew between them within the block's hold margin
at the fast corner (``runs/release_1_4.rst``).

Reset-network faults (the ``test_mode`` multiplexers, the reset trees and
the flops' reset pins) are not covered by capture patterns, because the
resets stay high in every capture. The reset pattern covers them: with
``test_mode`` at 1, every chain is loaded with the opposite of each flop's
reset value, one domain's reset port is pulsed low with the clocks stopped,
and the chains are unloaded. Every flop of that domain must read its reset
value and every other flop its loaded value (``make check-reset-pattern``).
In functional operation ``scan_en`` and ``test_mode`` are held low.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal, timed at
1.08 V on the slow corner. The SRAMs' supplies are connected to the same
nets inside. The block's supply pins are its TopMetal2 straps (horizontal),
28 for each net, which cover the L. Inside, TopMetal1 and Metal5 straps and
the Metal1 rails carry the supply to the cells, and TopMetal1 and TopMetal2
carry no signals.

The block's static IR drop is held within 3% per rail from its TopMetal2
pins (2.0% inside the partitions and 1.0% in the top). The chip's own drop up to
those pins comes on top of that and is the chip's to budget.

The workload's power (the bench's sustained traffic) by corner, from the
release build of release 1.7 (``make power-corners``,
``runs/release_1_7.rst``):

=================================  ===========  ===========  ===========
Level                              slow         typical      fast
=================================  ===========  ===========  ===========
One partition                      19.63 mW     23.53 mW     28.74 mW
Top with its four partitions       92.94 mW     111.73 mW    136.67 mW
=================================  ===========  ===========  ===========

The slow and fast figures are estimates: the activity was recorded once,
at the typical corner, and used as it is, and the SRAMs' power comes from
their Liberty views. The chip's worst case is the fast corner (1.32 V,
-40 C), about 136.7 mW, just under the 137.0 mW that the power goal sets
at the typical corner, where sign-off judges it (112.02 mW). The chip's
supply and thermal budget should take the fast figure.

Fill and density
----------------

The block's GDS carries its own fill on Activ, GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2, made by the project's fill script to the kit's
fill rules in each level's top cell (``doc/plan.rst``, Fill and density).
Each partition fills every layer itself, with lanes on TopMetal2 where the
top's straps cross it, and the top fills its hub. The chip need not fill
the block's L: its fill must stay out of the block's outline on every
layer, as it stays out of the ten SRAMs inside. The block's fill keeps 3 um
inside its outline, which leaves that band for the chip's wiring to the
pins. The fill cells are named after the level, so a chip-level fill run
never replaces them. The notch belongs to the neighbour and is not filled
by the block.

The kit's density rules pass on each level's own GDS, the global ones on
the level's outline (``runs/fill_1_4_1.rst`` gives every layer's figure).
The top's hub holds no filler cells where no cell needs them, since their
NWell leaves no room for Activ fill. Rows stay there for later changes.

Since release 1.5 each level's hand-off LEF obstructs every layer that its
GDS fills and that the technology LEF names (GatPoly, Metal1 to Metal5,
TopMetal1 and TopMetal2), with each pin cut out by its layer's spacing and
the partition's TopMetal2 lanes left open for the top's straps. Activ fill
has no LEF layer. ``make check-lef-fill`` holds every fill shape inside the
obstructions. The top's own layout reads the partition's abstract as
written, whose obstructions cover its pins as before, and its only
TopMetal2 over a partition is the straps, which ``make check-strap-lanes``
holds inside the lanes.

The 800 um window rules count a window's part in the notch as empty. The
windows that the block's run flags all lie over the notch and hold their
limits inside the block's outline. In the chip the neighbour's area
completes them, and each needs the density that the table below gives in
its part of the notch.

=================================  ==========  ======  =================
Window (um, lower left to upper    Share in    Activ   Metal1 to Metal5
right)                             the notch
=================================  ==========  ======  =================
(1200, 1200) to (2000, 2000)       35%         0.2%    none flagged
(1200, 1309) to (2000, 2109)       41%         6.1%    0.5 to 2.0%
                                                       (Metal2, Metal3)
(1600, 1200) to (2400, 2000)       75%         18.4%   10.9 to 16.9%
(1600, 1309) to (2400, 2109)       87%         22.2%   19.2 to 21.8%
(1942, 1200) to (2742, 2000)       79%         19.3%   13.4 to 17.5%
(1942, 1309) to (2742, 2109)       93%         23.3%   21.7 to 22.9%
=================================  ==========  ======  =================

A layer left out of a row is not flagged in that window. Each figure is
the density that the notch's part must hold for the whole window to reach
the kit's 25%, so a neighbour that meets the 25% window minimum over its
own area completes every one of them (``make check-notch-windows`` on
release 1.5's layouts, ``runs/release_1_5.rst``; release 1.7 flags 28
windows over the notch and passes the same check).

The block's timing figures leave the fill's coupling out, because the
sign-off extraction does not read fill. An estimate on release 1.7's
layouts with the fill drawn as grounded metal, which overstates the
coupling of floating fill, takes the worst setup slack at the slow corner
from +1.178 to +0.864 ns in the partition, on its configuration read-back,
and from +1.436 to +1.456 ns at the top. The top's worst hold slack at the
fast corner falls from +0.117 to +0.109 ns in functional mode and from
+0.122 to +0.109 ns in ``shift``. The figures above include no fill; with
it at least 0.86 ns of setup margin and 0.109 ns of hold margin are left
(``runs/release_1_7.rst``, Coupling).

What the block expects of the chip
----------------------------------

- ``clk_core`` at 120.24 MHz and ``clk_dl`` at 40.08 MHz, with jitter inside
  the uncertainties above, and both at 25 MHz in shift.
- Samples on ``smp_data`` and the phase marker on ``smp_mark`` within the
  port budgets, with no stall, as ``doc/interface.rst`` specifies.
- One downlink byte per ``clk_dl`` cycle on ``dl_data``, sampled on the rising
  edge.
- Resets of at least the minimum lengths above, with both clocks running.
- Input drivers at least as strong as ``sg13g2_buf_4``, and at most 10 fF on
  each output.
- The neighbour placed in the notch, and no chip wiring or straps over the
  block other than connections to its pins.
- The supply connected to the block's TopMetal2 straps.
- Fill outside the block's outline, and the density rules at chip level, as above.
