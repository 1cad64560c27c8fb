Laholm-TPG integration notes
============================

Laholm-TPG is handed to chip integration as one hard block, ``laholm_tpg``, in
IHP SG13G2. It is an L around the link neighbour (serializer and PLL), with
one core supply, two functional clocks and 39 scan chains. The ports and
registers are specified in ``doc/interface.rst`` and the floorplan and clocking
are derived in ``doc/plan.rst``. These notes collect what the chip needs to
place, connect, time and test the block.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The partition
``tpg_partition`` is inside the top's views and is not integrated on its own.

============  ==================================================================
View          Content
============  ==================================================================
GDS           top layout with the four partitions merged in
LEF           abstract of the top (outline, pins, obstructions)
Liberty       timing model of the top at the slow (1.08 V, 125 C), typical
              (1.20 V, 25 C) and fast corners, for the ``func`` mode only
Netlist       final Verilog netlist of the top and of the partition, with the
              scan chains stitched
SPEF          extracted parasitics of the top and of the partition, one
              nominal extraction that serves every corner
SDC           constraints of the top for the ``func`` and ``shift`` modes at
              each corner, which a plain OpenSTA session reads alone
Scan chains   order of every chain, traced on the final layout
Manifest      commit, sign-off version and verdicts, size and SHA-256 of each
              file
============  ==================================================================

Every instance in the netlists comes from the approved cell list, which the
build writes from the installed Liberty (``scripts/approved_cells.py``).
Measured figures are in runs/.

Outline and keep-out
--------------------

The bounding rectangle is W x H = 2,526.24 x 1,942.92 um (W = 1.3 H, rounded
to whole sites). These are the plan's figures from the estimated cell area.
The outline is fixed from the first synthesis, and the final figures are those
of the LEF.

The neighbour takes the northeast corner, x > 0.6 W and y > 0.65 H, that is
1,010.88 x 680.40 um above and east of (1,515.36, 1,262.52) um. The layout's
die area is the L itself, and the block puts no cell, no wire and no power
strap in the notch, on any layer. The chip places the neighbour there. The block's area is 4.220 mm2.

Pins
----

Signal pins are on the outline, on Metal3 along its vertical edges and on
Metal4 along its horizontal edges. The positions below follow the data flow, and the
exact pin shapes are in the LEF.

=====================================  ============================================
Pins                                   Edge
=====================================  ============================================
``smp_data``, ``smp_mark``             west, each partition's words beside it
``scan_in[31:0]``, ``scan_out[31:0]``  west (partition chains)
``trg_data``, ``trg_first``,           neighbour's south edge (y = 0.65 H), near
``clk_core``                           the inner corner
``ro_data``, ``ro_valid``,             foot of the neighbour's west edge
``ro_first``, ``dl_data``, ``clk_dl``  (x = 0.6 W), near the inner corner
``rst_core_n``, ``rst_dl_n``,          south, under the hub
``scan_en``, ``test_mode``,
``scan_in[38:32]``,
``scan_out[38:32]``
=====================================  ============================================

The trigger output, readout, downlink and clocks are thus on the two edges
that face the neighbour, so their wires to the serializer and the PLL stay
short.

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
The block's clock insertion delay is held under 5.1 ns at the slow corner.

Port timing
-----------

External delays are counted from the mean clock arrival at the block's port
registers, except ``dl_data``, which is counted from the ``clk_dl`` pin. The
block's Liberty model holds its insertion delay, so the chip should time the
block from that model rather than from the numbers below alone.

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
================================  =====  ======  ===============  ==========

Every input is assumed to be driven as strongly as ``sg13g2_buf_4``, and every
output to see at most 10 fF. The chip buffers its own longer wires near the
pins.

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
within four ``clk_core`` cycles after ``rst_core_n`` falls, and stay 0 until
the core runs again. The reasons for these lengths are given in
``doc/plan.rst``, "Resets", and the effect of each reset in
``doc/interface.rst``, "Resets".

Scan
----

The block has full scan with 39 chains of at most 400 flops each. Chains 0 to
31 are the partitions' (chain 8p+i is chain i of ``u_part<p>``), chains 32 to
37 hold the top's ``clk_core`` flops and chain 38 its ``clk_dl`` flops. No
chain mixes clocks. The chain order is in the final netlist, and the chain
lengths are reported in runs/.

For shift, ``test_mode`` and ``scan_en`` are high and both clocks run at
25 MHz. ``test_mode`` hands the domain resets to the reset ports, so the tester
holds ``rst_core_n`` and ``rst_dl_n`` high during shift and capture. Capture
uses the functional clocks with ``scan_en`` low. In functional operation
``scan_en`` and ``test_mode`` are held low.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal, timed at
1.08 V on the slow corner. The SRAMs' supplies are connected to the same
nets inside. The block's supply pins are its TopMetal2 straps (horizontal),
which cover the L. Inside, TopMetal1 and Metal5 straps and the Metal1 rails
carry the supply to the cells, and TopMetal1 and TopMetal2 carry no signals.

The block's static IR drop is held within 3% per rail from its TopMetal2
pins (2.0% inside the partitions and 1.0% in the top). The chip's own drop up to
those pins comes on top of that and is the chip's to budget.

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
