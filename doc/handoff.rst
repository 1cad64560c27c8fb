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
``LEVEL_CORNER.lib``                   Timing view at ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                       and ``fast_1p32V_m40C``
``LEVEL.v``                            Final netlist, without supply connections
``LEVEL.spef``                         Extracted wires of the final layout
``LEVEL.MODE.CORNER.sdc``              Constraints of the functional (``func``) and scan shift
                                       (``shift``) modes at each corner
``LEVEL.scan_chains.txt``              Scan chains in shift order
=====================================  =========================================================

``approved/`` holds the list of approved standard cells and the script that
wrote it from the kit's Liberty files.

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
and downlink inputs at 0. The synchronizers' first stages
(``u_reset_core.u_run_sync.meta`` and ``u_reset_dl.u_run_sync.meta``) are
left untimed on purpose.

Timing views and parasitics
---------------------------

The Liberty views are written from the functional constraints only, so
they describe the functional mode. The shift mode of a level is timed
from its netlist and SPEF. The partition's views are the ones that the
top's layout and its sign-off used. They were written without the
partition's extracted wires (the router's extraction reaches its timer
only with ``-for_timing``), so their clock tree delays are short of the
routed partition's. The top's views count the top's own extracted wires,
with the partitions by those views.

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
Chains 32 to 37 hold the top's clk_core flops, and chain 38 its clk_dl
flops.
