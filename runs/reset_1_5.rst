Release 1.5 reset distribution
==============================

Release 1.4.1's worst setup paths at both levels were the core reset. At
the top, recovery at ``u_frame_path.u_buffer.read_data[91]`` from
``u_reset_core.hold_n`` had +0.958 ns through about forty buffers that
setup repair had strung on the one reset net. In the partition,
``rst_core_n`` into lane 0's datapath gate had +1.065 ns, with half a
period of port budget to reach 2,587 flops. Release 1.5 rebuilds the
reset as a designed network (``doc/plan.rst``, Reset distribution): each
region registers the generator's run flag in a ``reset_stage`` copy of
its own, placed at the centre of its flops, and a tree built by a flow
step carries it to the reset pins. The figures below come from the
release build of commit ``4d17604`` (``runs/release_1_5.rst``), whose
routed DEFs have the hashes in ``runs/release_1_5_defs.sha256``.

The trees
---------

The clock stage takes out the buffers that placement and repair put on
the reset nets (474 in the partition, 424 at the top), puts each copy back
at the centre of its region's flops before the clock tree, and builds a
bisection tree from each copy's bypass: leaves of at most six loads within
80 um, branches of at most eight. The nets from the generators and the
reset ports to the copies and the partition pins get trees of their own,
and a partition's three reset pins reach its copy through two ``buf_8``
repeaters each. Every tree cell and net is kept from repair. ``make
check-reset-tree`` gives, at the slow corner in ``func``:

==================  ==========  =====  ======================  =======  =============  ==========
Region              Reset pins  Depth  Tree cells by level     Fanout   Insertion      Spread
                                                               (worst)  (ns)           (ns)
==================  ==========  =====  ======================  =======  =============  ==========
Partition           2,587       4      444, 56, 7, 1           8        1.559 - 1.724  0.164
Top, frame path     1,312       4      251, 32, 4, 1           8        1.368 - 1.750  0.381
Top, input stage    141         4      63, 12, 6, 1            8        1.229 - 1.676  0.447
Top, register map   402         4      73, 10, 2, 1            8        1.368 - 1.469  0.101
Top, decoder        27          2      5, 1                    6        0.941 - 0.968  0.027
==================  ==========  =====  ======================  =======  =============  ==========

Insertion runs from the copy's clock pin to the leaves' reset pins, and
a leaf never has more than six loads. The trees and repeaters are 514
cells (5,171 um2) in a partition and 539 (6,202 um2) at the top, against
498 and 501 buffers that repair had put on the same nets in release 1.4.1.
The top's picture (``doc/images/laholm_tpg_reset_tree.png``) and the
partition's (``doc/images/tpg_partition_reset_tree.png``) show the trees
as routed, with every other cell and wire left out.

.. image:: ../doc/images/tpg_partition_reset_tree.png
   :width: 700
   :alt: the partition's reset tree as routed, its copy at the centre and the repeaters from the east pins

Timing of the network
---------------------

=====================================  ==============  ==============  ==============
Figure (``make check-reset-tree``)     Partition       Top             Flat
=====================================  ==============  ==============  ==============
Recovery from copies and generators    +6.073 ns       +5.960 ns       +5.924 ns
Recovery from a port, against its      +3.154 ns       +2.324 ns       +2.324 ns
budget or bound
Reset-pin slew (budget 0.6 ns)         0.184 ns        0.211 ns        0.211 ns
Removal, fast corner, ``func``         +0.134 ns       +0.338 ns       +0.338 ns
Repair cells on reset nets             0               0               0
Deepest tree (cells)                   4               5               5
=====================================  ==============  ==============  ==============

Every pin that a copy or a generator drives has at least 3.5 ns of recovery
slack. Two kinds of pin are reached from a port and are held to the port's
budget or bound, as the plan says (RST-2 and RST-19). The partition's copy
is cleared from ``rst_core_clr_n``, whose input delay is half a period, and
has +3.154 ns there. At the top, the output blanking's synchronizer and
the generators' synchronizers are cleared from the reset ports under the
half-period ``set_max_delay``, with +2.324 ns. In ``shift`` every reset pin
is reached from the ports alone, which the constraints bound without a
hold check, so the removal runs in ``shift`` find no check to time.

The check was seen to fail on a buffer named like repair's put on a reset
net, a leaf given a seventh load, a missing SPEF, a log without its limits
section, a slew limit of 0.05 ns and a removal target of 5 ns (``make
test-reset-tree``), and on release 1.4.1's top, with 0.961 ns of recovery
and 501 repair cells on its reset nets (``make test-reset-tree-release``
with that release's build folder).

Before and after
----------------

==================================  ================================  ================================
Figure                              Release 1.4.1                     Release 1.5
==================================  ================================  ================================
Worst recovery, partition           +1.408 ns (from the port, at      +6.073 ns (+3.154 from the port
                                    every flop)                       to the copy)
Worst recovery, top                 +0.958 ns                         +5.960 ns
Worst recovery, flat                +0.961 ns                         +5.924 ns
Repair cells on reset nets          498 partition, 501 top            0 at both levels
Worst setup, partition              +1.065 ns, ``rst_core_n`` into    +1.009 ns, ``cfg_write`` into
                                    lane 0's datapath gate (the       lane 0's tail memory gate (a
                                    reset as data)                    port budget into a gate enable)
Worst setup, top                    +0.958 ns, recovery of            +1.414 ns, the 512x32's read
                                    ``read_data[91]`` (reset)         data into ``read_data[25]``
                                                                      (an SRAM read path)
Flat setup, slow corner (own)       +0.961 ns                         +1.400 ns
Hold, partition / top               +0.089 / +0.079 ns                +0.111 / +0.029 ns (``shift``,
                                                                      ``scan_in[35]`` into a chain)
Hold-repair area, partition / top   2.28% / 3.10%                     2.26% / 2.94%
Power, workload at typical          23.90 mW a partition,             23.90 mW a partition,
                                    113.49 mW in all                  113.13 mW in all
Placed cells                        4 x 23,359 and 15,385             4 x 23,643 and 15,311
Static IR drop                      0.10% partition, 0.15% top        0.08% partition, 0.10% top
==================================  ================================  ================================

The worst paths of both levels are now outside the reset, and the reset
has about 6 ns of recovery slack at every pin that a copy drives. The
top's hold slack fell to +0.029 ns in ``shift``, on a path from a scan
input port into a chain, which the reset does not touch. Release 1.4.1's
figures come from its release build.

Proof and reset pattern
-----------------------

``make check-reset-region-proof`` shows by k-induction that each region
reset, each copy's flop and each generator flop equal release 1.4.1's at
every step for any sequence of the two reset ports and ``test_mode``, with
both clocks free, from the first step in which both ports are low. It
reads both top levels (release 1.4.1's from git) with their datapath cut
out, and takes about 2 s. ``make test-reset-region-proof`` shows it failing
with a trace on a copy of the frame path's region released one cycle late,
a partition copy cleared by the raw port, the decoder's copy on the core
clock and the partitions' bypass input stuck at 0, which is the sign-off
mutant in ``reset_stage`` that the functional bench cannot see, and failing
as undecided on a depth too short, a time-out, a missing solver and a
release that git cannot show.

``make check-reset-pattern`` loads every chain with the opposite of each
flop's reset value, pulses one reset port with the clocks stopped and
unloads. On the final netlists:

==============  ===================  ===============  ===============  ======
Level           Pulse                Flops to reset   Flops to keep    Differ
==============  ===================  ===============  ===============  ======
Partition       ``rst_core_n``       2,587            1                0
Partition       ``rst_core_clr_n``   1                2,587            0
Top             ``rst_core_n``       12,205           355              0
Top             ``rst_dl_n``         27               12,533           0
Top             both                 12,328           232              0
==============  ===================  ===============  ===============  ======

Each flop's expected domain comes from the RTL, not from the netlist's
reset wiring. ``make test-reset-pattern`` shows the pattern failing on a
flop's reset pin tied inactive, the partition's and the decoder's tree root
cut, a FIFO pointer bit moved onto the core reset, a renamed flop, a flop
taken off its chain, a missing netlist and a missing RTL folder. The
simulation has no delays, so it says nothing of the release's timing.

What failed or was left
-----------------------

- The partition's synthesized logic mapped 540 um2 larger once its reset
  came from an internal copy, which puts the outline fit at 54.04% of the
  frozen outline, over the plan's band of 53 +/- 1%. Naming the reset input
  to synthesis (54.03%) and leaving ``test_mode`` free in its constraints
  (54.09%) did not bring it under. The row ``outline_fit`` of
  ``signoff/pending`` lets the floorplan go on at that figure, and the
  layout fits (``make check-utilization``).
- The first layout of the top moved each copy after its clock tree was
  built, which broke the clock slew limit at ``u_reset_input``'s clock pin
  (265 ps against 150). The copies now move before the clock tree.
- The first trees of the top's input stage and of its port nets were six
  cells deep. Wider spans above 400 um and repeaters every 700 um bring
  every tree within five.
- The reset's assertion into SRAM pins, clock-gate enables and outputs
  passes through a flop's clear-to-output arc, which the timer does not
  time (RST-7). It was not run.
