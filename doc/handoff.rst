Laholm-TPG hand-off folder
==========================

The folder holds the routed top, ``laholm_tpg``, for placement on the chip,
and the partition, ``tpg_partition``, of which the top holds four instances
(``u_part0`` to ``u_part3``). ``make handoff`` writes it into
``build/handoff`` from the final layout of each level, and
``MANIFEST.txt`` gives the commit, the sign-off command's version, each
level's sign-off verdict and the size and SHA-256 of every file.

Contents
--------

Each level has a folder of its own, with these files.

=====================================  =========================================================
File                                   Contents
=====================================  =========================================================
``LEVEL.gds``                          Layout, with the cells, memories and (at the top) the
                                       partitions merged in
``LEVEL.lef``                          Abstract: pins, supply pins and obstructions
``LEVEL_CORNER.lib``                   Timing view of the functional mode at ``slow_1p08V_125C``,
                                       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``LEVEL_shift_CORNER.lib``             Timing view of the scan shift mode at the same corners
``LEVEL.v``                            Final netlist, without supply connections
``LEVEL.spef``                         Extracted wires of the final layout
``LEVEL.MODE.CORNER.sdc``              Constraints of the functional (``func``) and scan shift
                                       (``shift``) modes at each corner
``LEVEL.scan_chains.txt``              Scan chains in shift order
=====================================  =========================================================

``approved/`` holds the list of approved standard cells and the script that
wrote it from the kit's Liberty files.

This folder is release 1.5's, a new revision of the base layers on release
1.4.1's outline, pins and fill. Its changes for the chip:

- Each region of a clock domain has its own copy of the reset generator's
  final stage. The partition has two more pins, ``rst_core_sync_n`` and
  ``rst_core_clr_n``, above ``test_mode`` on its east edge, and its
  ``rst_core_n`` carries the chip's reset port for ``test_mode``'s bypass
  alone (``doc/integration.rst``, Resets). Every other pin is where it was.
- Each ``LEVEL.lef`` obstructs every layer that its GDS fills, with the
  pins cut out and the partition's TopMetal2 lanes open.

Release 1.4 was a new revision of the base layers on release 1.3's
outline, pins and abstracts. Its changes for the chip:

- ``LEVEL.gds`` carries the level's fill on Activ, GatPoly, Metal1 to
  Metal5, TopMetal1 and TopMetal2, made by the project's fill script in the
  level's top cell. The top's GDS holds the partitions with their own fill.
  The chip's fill stays out of the block's outline.
- The top's netlist and GDS leave out the filler cells of the hub's empty
  area, as the DEF that sign-off read does.
- The shift constraints (``LEVEL.shift.CORNER.sdc``) time ``scan_en``
  instead of holding it at 1: against both clocks' mean arrival with the
  specification's 0 to 10 ns, and at the top also against a change at the
  clock pins' edge. The capture cycle is timed at the 40 ns shift period.
- The partition's functional views carry ``scan_en``'s setup and hold arcs,
  which the top's shift timing reads.
- The channel mask (LANE_CTRL bits 3..1) is part of the RTL, so the netlists
  hold it as logic of their own, not as release 1.3.1's former spares.
- Both LEFs keep release 1.3's size, origin, pins and outline, which ``make
  handoff`` checks against references written from release 1.0's top and
  release 1.3's partition (``tests/cases/checks/lef_pins``), the
  partition's two pins of release 1.5 aside. Only their obstructions and
  the pins' antenna areas follow the new wiring.

Release 1.3.1 added the channel mask in metal and vias alone on release
1.3's base layers.

Release 1.3 was a new base-layer revision of release 1.2 with islands of
spare cells in both levels for fixes in metal only. Both levels were laid
out afresh from synthesis on the frozen outline, floorplan and pins. ``make handoff`` checks that the top's LEF keeps release 1.0's
size, origin, pins and outline against a reference written from release
1.0's build (``tests/cases/checks/lef_pins``), and only its obstructions and
the pins' antenna areas follow the new cells and wires. The folders of
earlier releases are rebuilt from their commits (``doc/releases.rst``).

The top's outline
-----------------

The top is an L. The die's bounding box is 2742.24 x 2109.24 um, and the
north-east corner above y = 1368.36 um and east of x = 1644.96 um is left
to the chip for the link serializer and PLL. The LEF's ``SIZE`` is the
bounding box, as LEF requires. The outline itself is given by a
``LAYER OVERLAP`` polygon in ``OBS``, and every obstruction is clipped to
it, so the notch is free on every layer. No pin lies in the notch. The
trigger frame pins and ``clk_core`` sit on the notch's south edge, and the
readout and downlink pins with ``clk_dl`` on its west edge, facing the
neighbours in the notch. The router's abstract writer blocks the whole
bounding box, so the flow fits its output to the die area of the final
DEF, and ``scripts/checks/lef_outline.py`` checks the result.

Constraints
-----------

The project's own constraints (``constraints/LEVEL.MODE.sdc``) give the
port budgets relative to the mean clock arrival of the layout's registers.
They find that arrival with a helper of the sign-off command, which picks
the register nearest the mean and passes it to ``set_input_delay`` and
``set_output_delay`` as ``-reference_pin``. A session without that helper
can't read them. The files here are the same constraints as the timer held
them after reading the project's files on the final layout, written out by
its ``write_sdc``. Each names its reference register, so a plain OpenSTA
session reads it alone.

Sign-off resolves the reference in a session of one corner, so the
register can differ from corner to corner, and there is one file for each
mode and corner. Two things differ from the project's files. The
``-library`` option of ``set_driving_cell`` is left out, because it names
the corner's cell library, which another corner's session lacks. The
reference register was picked on the flow's extraction and the kit's
Liberty, while sign-off extracts again and times the cells by the flow
platform's Liberty, so sign-off can pick a neighbouring register with
nearly the same arrival.

At the top, the functional mode holds ``scan_en``, ``test_mode`` and the scan
inputs at 0. The shift mode holds ``scan_en`` and ``test_mode`` at 1, and the sample
inputs at 0. The downlink inputs get the shift budget instead of a constant,
because a constant would hold the enables of the command FIFO's clock gates
low and the timer would then leave those registers unclocked. The
synchronizers' first stages
(``u_reset_core.u_run_sync.meta`` and ``u_reset_dl.u_run_sync.meta``) are
left untimed on purpose.

Timing views and parasitics
---------------------------

Each level has one Liberty view for each mode and corner. A view is
written from the routed level with its extracted wires and its clock tree,
under the project's constraints of its mode without ``set_driving_cell``,
and each corner is written in a session of its own. The top's views take
the partitions by the partition's views of the same mode and corner.

=============================  ===========  =================================================
View                           Mode         Library name of the partition's slow view
=============================  ===========  =================================================
``LEVEL_CORNER.lib``           ``func``     ``tpg_partition_slow_1p08V_125C``
``LEVEL_shift_CORNER.lib``     ``shift``    ``tpg_partition_shift_slow_1p08V_125C``
=============================  ===========  =================================================

The cell in both views is named after the level, so a timing session
reads the views of the mode that it times and never both. The functional
views of the partition are the ones that the top's layout and its
sign-off used.

A view follows the constraints of its mode. A port that the mode holds
by case analysis has no arcs, and neither has a port that reaches no
timed logic:

* ``scan_en`` in every view, since each mode holds it constant (0 in
  ``func``, 1 in ``shift``). Its change between shift and capture is not
  timed by either mode.
* ``scan_in`` of the top's functional views, and ``smp_data``, ``smp_mark``
  and ``test_mode`` of the top's shift views.
* ``test_mode`` of the partition, which no cell inside it reads.

At the partition's boundary both modes give the same arcs. The scan
inputs, ``rst_core_n`` and the other inputs have setup and hold arcs
against ``clk_core`` in both, and the delays of the two views differ by
less than 1 ps. In the top's shift views ``rst_core_n`` also reaches the
trigger and readout outputs through the registers' asynchronous reset,
because ``test_mode`` bypasses the reset synchronizers.

The views' clock-to-output delays leave out the on-chip variation
derates of the constraints, while their setup and hold arcs include them.
A session that reads a view must therefore set the same derates
(``set_timing_derate`` of 0.95 early and 1.05 late), as the constraint
files here do. With them, the partition's shift view gave the setup and
hold of ``scan_in[3]`` and the clock-to-output delay of ``scan_out[3]``
within 2 ps of the partition's own timing at the slow and fast corners,
and the setup of ``rst_core_n`` 0.08 to 0.18 ns pessimistic (Hand-off
timing record, View check). The view writer also leaves out exceptions
given with ``-to`` or ``-through``, such as the top's ``set_max_delay``
on its outputs, which the chip's own constraints must then give.

The extraction rules that the flow uses (the flow platform's
``rcx_patterns.rules``, the kit's ``IHP_rcx_patterns.rules``) hold one
nominal model, and the kit's own flow configuration uses it for its
nominal corner only. There is one SPEF a level, ``LEVEL.spef``, and it
serves every corner: the slow, typical and fast timing all read it. The
kit also carries minimum, nominal and maximum rules derived from Magic,
which its configuration leaves unused, and the flow does not use them
either. Sign-off extracts the layout again and scales the capacitance by
1.12 at the slow corner and 0.88 at the fast one. Those files stay in the
build and are not part of this folder.

Scan chains
-----------

``LEVEL.scan_chains.txt`` is traced on the final layout, from each scan
output back through the scan flops, the hold buffers and the partitions to
its scan input. A line ``chain N scan_in[N] scan_out[N] F B I`` gives the
chain's flops (F), buffers (B) and inverting cells (I, always an even
number here), and the lines under it name the flops from the scan input
to the scan output. In the top, chains 0 to 31 run through one partition
chain each, named by a line with the instance, its cell and the two pins.
The partition's chains 2 and 5 hold 325 flops, the others 322 or 323.
Chains 32 to 37 hold the top's clk_core flops, and chain 38 its clk_dl
flops.

Spare cells
-----------

Every spare cell and its tie keep one name pattern in the netlist, the DEF
and the GDS: ``spare_<island>_<cell>_<n>`` for a spare, with ``_tielo`` or
``_tiehi`` added for its tie cells and ``_low`` or ``_high`` for their nets.
An island is named after its unit (``lane0_control``, ``regs``, ``fifo``, and
so on) or is a cover island (``cover0`` and on). The partition's spares sit
inside its GDS and are not in its LEF, which shows only pins and
obstructions, so a chip-level fix inside a partition is made on the
partition's own layout and streamed into the top again. The spares' outputs
are open, so the timing views have no arc through them, and their flops
are in no scan chain of ``LEVEL.scan_chains.txt``. Release 1.3.1 used 33 of
the partition's spares for the channel mask: the six flops that became the
mask registers carry the RTL's names (``g_lane[l].u_lane.u_regs.mask[j]``)
and sit on partition chains 2 and 5, and the other 27 keep their spare
names and now drive logic.

