Laholm-TPG releases
===================

Each release is one commit. Its build ran from a clean checkout of that
commit, placed beside the specification's limits. The commits after it add
that build's records and change no input of the design, the flow or the
sign-off configuration. After release 1.2 they also mend two unit tests
of CI that the folded sources had broken, which ``make signoff`` does not
run (``tests/unit``). A release is rebuilt from its commit with
``git worktree add ../laholm-REL COMMIT``, then ``make signoff`` and ``make
handoff`` in that folder. Its sign-off compares the project with the
specification's current lock, which has changed since releases 1.0 and 1.1.

=======  ===========  ===================================================  ==========================
Release  Commit       Content                                              Record
=======  ===========  ===================================================  ==========================
1.7      ``a4039e1``  the register map's upper bound on the trigger        ``runs/release_1_7.rst``
                      latency counts the newest frame of the window;
                      the top laid out again on release 1.6's outline,
                      pins and fill, its tree buffers kept within the
                      spares' reach; the partition's layout unchanged
1.6      ``3e604ca``  partition area recovered at the source of two        ``runs/release_1_6.rst``
                      groups of sign-repeating registers, the reset's
                      assertion timed, the top's scan inputs repaired
                      on wires for hold; both levels rebuilt on release
                      1.5's outline, pins and fill
1.5      ``4d17604``  a designed core reset distribution, a copy of the    ``runs/release_1_5.rst``
                      generator's final stage in each region with a
                      tree of its own, two partition reset pins, the
                      fill obstructed in the hand-off LEFs; both levels
                      rebuilt on the same outline, top pins and fill
1.4.1    ``9ac5b60``  release 1.4's layouts with the project's own fill,   ``runs/release_1_4_1.rst``
                      which meets the density rules; the top's empty
                      hub without fillers
1.4      ``1e862d1``  ``scan_en`` timed into capture with a tree of its    ``runs/release_1_4.rst``
                      own at each level, the channel mask in the RTL,
                      fill by the kit's script with the density rules
                      (open), the counters' saturation tested; both
                      levels rebuilt on the same outline and pins
1.3.1    ``c6ff336``  the channel mask (LANE_CTRL bits 3..1) in metal      ``runs/release_1_3_1.rst``
                      and vias from release 1.3's spares; ``make
                      signoff`` there rebuilds release 1.3 with its
                      recorded hashes, then the change
1.3      ``f251def``  spare-cell islands at both levels for fixes in       ``runs/release_1_3.rst``
                      metal only, the readout under repeated mark
                      errors, both levels rebuilt on the same outline
                      and pins
1.2      ``1a37a01``  hit counter in the RTL, power recovery of the        ``runs/release_1_2.rst``
                      lanes, both levels rebuilt on the same outline and
                      pins
1.1      ``7cfb59a``  hit counter (8'h0E, 8'h0F) as an ECO on release      ``runs/release_1_1.rst``
                      1.0's top; ``make signoff`` there rebuilds release
                      1.0 with its recorded hashes, then the ECO
1.0      ``f02d34e``  both levels from RTL to GDS                          ``runs/release.rst``
=======  ===========  ===================================================  ==========================

Release 1.7
-----------

Release 1.7 corrects the upper bound on the trigger latency. Release 1.6
and the ones before it allowed ``L <= 475 - WB - 16w``, which held only the
window's oldest frame to an age of 511 when it is read. The newest frame is
read w - 1 crossings older than the oldest, so with wide windows at the
bound and accepts that keep the queue full, the newest frames of a packet
were overwritten before they were read (DR-13). The register map now
refuses a latency above ``476 - WB - 17w``, 214 for a 15-frame window and
389 for the reset window. Software that wrote a latency between the two
bounds gets it refused from this release on, and REFUSED counts it. The
top was laid out again by its flow with that RTL, with one more flow step
that keeps the buffers of the ``scan_en`` and reset trees within the spares'
reach. The partition is release 1.6's, rebuilt to the same routed DEF.

Release 1.7 is commit ``a4039e1``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at the partition and
SIGNOFF OPEN at the top, open only on the 800 um window rules over the
notch (tool rows), and every own check passed (``runs/release_1_7.rst``).

==========================================  ==================  ==================
Release build                               Release 1.6         Release 1.7
==========================================  ==================  ==================
Largest trigger latency, 5 / 15 frames      393 / 228           389 / 214
Worst setup, partition / top / flat         +1.178 / +1.342 /   +1.178 / +1.436 /
                                            +1.241 ns           +1.241 ns
Hold, partition / top                       +0.118 / +0.099 ns  +0.118 / +0.117 ns
Power, partition / top with partitions      23.59 / 112.04 mW   23.59 / 112.02 mW
Placed cells, partition / top               23,206 / 15,638     23,206 / 15,556
==========================================  ==================  ==================

Release 1.6
-----------

Release 1.6 is a new revision of the base layers on release 1.5's frozen
outline, top pins, partition pins and fill. Its reason is the partition's
starting utilization, which release 1.5 left at 54.1% against 53% within
one point. The area that grew from release 1.4.1 to 1.5 was mostly the
synthesis's redraw of unchanged logic, so the area is recovered where
registers only repeated a sign bit: the lane's pending corrections keep the
width that their sums reach, and the filter's products 23 bits
(``runs/area_1_6.rst``). The reset's assertion through the flops'
clear-to-output arcs is now timed at each level and flat (RST-7,
``make check-reset-assertion``). The top's scan inputs are repaired for hold
on global-route wires, which the shift-mode repair had not seen.

Release 1.6 is commit ``3e604ca``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at the partition and
SIGNOFF OPEN at the top, open only on the 800 um window rules over the
notch (tool rows), and every own check passed, the partition's starting
utilization at 53.5% among them (``runs/release_1_6.rst``).

==========================================  ==================  ==================
Release build                               Release 1.5         Release 1.6
==========================================  ==================  ==================
Partition utilization with reserve          54.1% (pending)     53.5%
Synthesized partition, at the fit check     327,508 um2         324,335 um2
                                            (54.04%)            (53.55%)
Worst setup, partition / top / flat         +1.009 / +1.414 /   +1.178 / +1.342 /
                                            +1.400 ns           +1.241 ns
Hold, partition / top                       +0.111 / +0.029 ns  +0.118 / +0.099 ns
Reset assertion, worst SRAM pin / gate      not timed           +0.300 / +0.202 ns
enable (partition)
Power, partition / top with partitions      23.90 / 113.13 mW   23.59 / 112.04 mW
Placed cells, partition / top               23,643 / 15,311     23,206 / 15,638
==========================================  ==================  ==================

Release 1.5
-----------

Release 1.5 is a new revision of the base layers on release 1.4.1's
outline, top pins and fill. Release 1.4.1's worst setup paths at both
levels were the core reset, which reached every flop of a domain on one
net, strung with repair buffers at the top and given half a period of
port budget in the partition. Each region now registers the generator's
run flag in a ``reset_stage`` copy of its own, placed at the centre of its
flops, and a tree built by a flow step from that copy carries the reset to
the flops (``doc/plan.rst``, Reset distribution). The partition gets its
run flag and clear on two new pins, ``rst_core_sync_n`` and
``rst_core_clr_n``, after its east pins, and its other pins keep their
places. A proof shows every region's reset equal to release 1.4.1's at
every clock edge, a reset pattern through the scan chains covers the reset
network's faults, and a fresh review of the plan gave RST-1 to RST-21
(``doc/design_review.rst``). The hand-off LEFs now obstruct every layer
that their GDS fills, with the partition's strap lanes left open.

Release 1.5 is commit ``4d17604``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at the partition and
SIGNOFF OPEN at the top, open only on the 800 um window rules over the
notch (tool rows), and every own check passed but the partition's
starting utilization (54.1%), which stands in ``signoff/pending``
(``runs/release_1_5.rst``, ``runs/reset_1_5.rst``). The release runs
passed at the partition and failed at the top on those window rules
alone, the kit's extra rules found nothing else, and the grounded-fill
estimate leaves +0.740 ns of setup and +0.006 ns of the top's hold in
``shift``.

==========================================  ==================  ==================
Release build                               Release 1.4.1       Release 1.5
==========================================  ==================  ==================
Worst recovery, partition / top / flat      +1.408 / +0.958 /   +6.073 / +5.960 /
                                            +0.961 ns           +5.924 ns
Repair cells on reset nets, partition /     498 / 501           0 / 0
top
Worst setup, partition                      +1.065 ns (reset)   +1.009 ns
                                                                (``cfg_write``
                                                                into a gate)
Worst setup, top                            +0.958 ns (reset    +1.414 ns (SRAM
                                            recovery)           read path)
Hold, partition / top                       +0.089 / +0.079 ns  +0.111 / +0.029 ns
Power, partition / top with partitions      23.90 / 113.49 mW   23.90 / 113.13 mW
Placed cells, partition / top               23,359 / 15,385     23,643 / 15,311
Partition utilization with reserve          53.8%               54.1% (pending)
==========================================  ==================  ==================

Release 1.4.1
-------------

Release 1.4.1 is release 1.4 with a fill that meets the kit's density
rules. ``make`` rebuilds release 1.4's routed layouts to the DEF hashes of
its record, and the fill script of the project's own
(``flow/lib/fill.py``, written to the fill rules of the kit's layout rules)
fills every layer that the density rules count. It tiles open areas and
puts shapes sized to the gap between wires, so routed areas get fill where
the kit's fixed grid of small squares found little room. The partition now
fills TopMetal2 itself, with lanes where the top's straps cross it, and
the top takes the fillers out of its empty hub, whose NWell left no room
for Activ fill. The netlists, placement and wiring are release 1.4's, the
top's DEF and netlist differ from it in those fillers alone, and both LEFs
are unchanged (``doc/plan.rst``, Fill and density).

Release 1.4.1 is commit ``9ac5b60``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at the partition and
SIGNOFF OPEN at the top, open only on the kit's 800 um window rules in the
windows over the notch, which ``signoff/pending`` lists as a tool row with
``make check-notch-windows`` standing in. Every own check passed. The
partition's release run passed, and the top's failed on those window
rules alone. The kit's extra rules, run once on each level's release GDS,
found nothing of the fill. ``make handoff`` needed ``HANDOFF_UNSIGNED=1``
for the open top, and ``make handoff-timing`` gave release 1.4's figures
(``runs/release_1_4_1.rst``, ``runs/fill_1_4_1.rst``).

==========================================  ==================  ==================
Release build                               Release 1.4         Release 1.4.1
==========================================  ==================  ==================
Fill                                        kit's script        project's own
Partition verdict / release run             OPEN / FAIL         PASS / PASS
Top verdict / release run                   OPEN / FAIL         OPEN / FAIL (notch
                                            (density)           windows, tool rows)
Metal1 to Metal5, global, partition         15.9 to 29.8%       39.5 to 49.8%
Metal1 to Metal5, global, top               21.7 to 26.1%       42.8 to 52.6%
Activ, global, partition / top              36.2 / 34.3%        37.0 / 38.3%
TopMetal2, global, partition / top          0.0 / 28.0%         34.0 / 44.5%
Lowest window inside the outline, top       11.2% (Metal1)      35.2% (Activ)
(Activ and Metal1 to 5, 800 um)
Top's fillers                               92,505              29,846
Fill time, partition / top                  3 / 17 min          3 / 6 min
Top's DRC with density                      22 min              17 min
Setup / hold slack, partition               +1.065 / +0.089 ns  +1.065 / +0.089 ns
Setup / hold slack, top                     +0.958 / +0.079 ns  +0.958 / +0.079 ns
Setup slack with grounded fill              not run             +0.646 / +0.781 ns
(estimate, partition / top)
Power, partition / top with partitions      23.90 / 113.49 mW   23.90 / 113.49 mW
==========================================  ==================  ==================

Release 1.4
-----------

Release 1.4 is a new revision of the base layers on release 1.3's outline,
pins and abstracts, for the chip's test engineer and its integrator. The
shift mode no longer holds ``scan_en`` at 1: every scan-enable pin and
clock-gate test enable has setup and hold against the shift clocks at both
corners, at the top also against a change right at the clock pins' edge,
and the capture cycle is timed at the shift period. Each level builds its
own ``scan_en`` tree in a scripted step of the clock stage, and the plan's
Test section gives the tester's sequence, reviewed as TST-1 to TST-10 in
``doc/design_review.rst``. The channel mask of release 1.3.1 is part of the
RTL, model and interface, so its spares come back. Both levels carry fill
made by the kit's own fill script, and the kit's density rules run in both
levels' sign-off. DROPPED, REFUSED and COLLISIONS are driven past
saturation by a case folder of their own, and a proof stands in for
MARKED (SPR-4). The workload's power is given at three corners.

The kit's fill script does not bring Metal1 to Metal5 to the kit's 35%
global minimum, so the density rules are the open items of this release
(``signoff/pending``, ``runs/fill_trial.rst``).

Release 1.4 is commit ``1e862d1``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` built both levels, gave SIGNOFF OPEN at
the partition and SIGNOFF FAIL at the top, on two pending rows that did not
match the build, and every own check passed but one bad-input editor; both
mends followed in later commits (``runs/release_1_4.rst``). ``make
handoff-timing``, ``make power-corners`` and the release runs ran as the
record gives.

==========================================  ==================  ==================
Release build                               Release 1.3.1       Release 1.4
==========================================  ==================  ==================
``scan_en`` in shift mode                   held at 1           timed, both corners
``scan_en`` network, one partition          generic repair,     own tree, 509
                                            454 cells in 13     buffers in 4
                                            levels              levels
Worst ``scan_en`` slew at a pin, slow       0.52 / 0.59 ns      0.165 / 0.194 ns
(partition / top)                           (before, timed)
Channel mask                                metal change of     in the RTL
                                            33 spares
Fill                                        none                kit's script, both
                                                                levels
Density rules                               not run             run, Metal1 to 5
                                                                open
Setup slack, partition / top                +1.016 / +1.350 ns  +1.065 / +0.958 ns
Hold slack, partition / top                 +0.107 / +0.063 ns  +0.089 / +0.079 ns
Flat setup / hold (own)                     +1.349 / +0.075 ns  +0.961 / +0.079 ns
Power, partition (limit 30.0 mW)            23.90 mW            23.90 mW
Power, top with partitions (limit 137.0)    112.89 mW           113.49 mW
Power with partitions, slow / fast          not run             94.13 / 138.47 mW
(estimates)
Hold-repair cells, partition / top          2.99% / 3.16%       2.28% / 3.10%
IR drop through both levels, VDD / VSS      0.18% / 0.17%       0.25% / 0.18%
Insertion delay through the hierarchy       1.997 ns            1.943 ns
Scan flops, partition / top                 2,587 / 12,554      2,587 / 12,554
Longest scan chain                          325                 324
Cell area, partition / top                  374,037 / 265,028   371,562 / 268,464
                                            um2                 um2
==========================================  ==================  ==================

The top's worst setup path is now the recovery of a readout register from
the core's held reset, through a buffer chain that setup repair strung on
that net, where release 1.3.1's was an SRAM read; both meet with more than
0.9 ns. Release 1.3.1's ``scan_en`` figures are those of its layouts timed
with ``scan_en`` free (``runs/scan_en_before.rst``).

Release 1.3.1
-------------

Release 1.3.1 lets the trigger take one channel out of its frames without
stopping the other two of its lane. Bits 3..1 of each lane's LANE_CTRL are
MASK, and a masked channel is still filtered, decided and corrected, but
its decisions leave the lane as ``cand_found`` 0 and ``cand_energy`` 0, so it
never reaches the hit map, the four slots, HIT_COUNT, the stored frames or
the readout (``doc/interface.rst``, Channel mask). Release 1.3 reads MASK as
0, which tells the two apart.

The chip is built on release 1.3's base layers, so the change is made in
metal and vias alone, from the spares that release 1.3 placed for a bit of
a lane's per-channel setting (``doc/eco_plan.rst``, reviewed as ECO-1 to
ECO-4 in ``doc/design_review.rst``). ``make`` rebuilds release 1.3's layouts
from its frozen flow and holds them to the hashes recorded from its release
build (``eco/release_1_3.sha256``). A stage on the routed partition
(``flow/tpg_partition/mask_eco.tcl``) then takes 33 spares off their ties
and wires them in: six flops, renamed to the RTL's mask registers and
stitched into the nearest chains, the channel select, the report gate and
the read-back. No cell or fill cell is added, moved, removed or resized,
and only Metal2 to Metal5 and Via1 to Via4 change, which ``make
check-gds-layers`` lists from the two GDS files. The top's own layout is
release 1.3's, merged with the changed partition. The RTL, model and case
changes are patches in ``eco/`` applied to a copy, and the cases are in
``tests/cases/channel_mask``.

Release 1.3.1 is commit ``c6ff336``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` rebuilt release 1.3's layouts to their
recorded hashes, ran the change and gave SIGNOFF PASS at both changed
levels, with every own check passing, and ``make handoff``, ``make
handoff-timing`` and ``signoff run --release`` at both levels passed
(``runs/release_1_3_1.rst``).

.. image:: images/tpg_partition_1_3_1_mask.png
   :width: 600
   :alt: the partition's spare islands, the 33 spares used by release 1.3.1 boxed and their new wires drawn

==========================================  ==================  ==================
Release build                               Release 1.3         Release 1.3.1
==========================================  ==================  ==================
Spares used, partition / top                none                33 of 270 / none
Cells added, moved, removed, resized        none                none (six spare
                                                                flops renamed)
Masks that differ from release 1.3          none                8: Metal2 to
                                                                Metal5, Via1 to
                                                                Via4 (partition)
Nets rerouted, partition / top              none                102 / 0
Power, partition (limit 30.0 mW)            23.89 mW            23.90 mW
Power, top with partitions (limit 137.0)    112.82 mW           112.89 mW
Setup slack, partition / top                +1.017 / +1.350 ns  +1.016 / +1.350 ns
Hold slack, partition / top                 +0.107 / +0.063 ns  +0.107 / +0.063 ns
Flat setup / hold (own)                     +1.349 / +0.074 ns  +1.349 / +0.075 ns
Hold-repair cells, partition / top          2.99% / 3.16%       2.99% / 3.16%
IR drop through both levels, VDD / VSS      0.18% / 0.17%       0.18% / 0.17%
Insertion delay through the hierarchy       1.993 ns            1.997 ns
Scan flops, partition / top                 2,581 / 12,530      2,587 / 12,554
Longest scan chain                          323                 325
Cell area, partition / top                  374,037 / 265,028   374,037 / 265,028
                                            um2                 um2
==========================================  ==================  ==================

The mask adds a NOR2 and a long wire to each lane's report path, which had
2.9 ns or more to spare, and the worst paths of both levels are those of
release 1.3 (``runs/release_1_3_1.rst``).

Release 1.3
-----------

Release 1.3 is a new revision of the base layers that adds islands of spare
cells to the partition and the top, so that a fault found after masks can
be mended in metal and vias alone on a chip built in several thousand
copies. A stage after placement finds an island for each unit where a fix
is likely (each lane's control and tail path and the configuration port in
the partition; the register map, readout, command FIFO, sorter, frame
formatter and downlink decoder at the top), then adds islands until no
logic cell is more than 300 um from one. Each island holds flops, gates,
buffers and a clock gate, each spare on a tie cell of its own, with its mix
derived from the likely fixes (``doc/plan.rst``, Spare cells, reviewed in
``doc/design_review.rst`` as SPR-1 to SPR-20). ``make check-spares`` holds
the final databases to that plan. ``make metal-trial`` makes a timing fix
from the spares on a copy of each routed level, which sign-off judged with
the base layers frozen (``runs/metal_trial_1_3.rst``).

The readout also changed. Misplaced marks in consecutive cycles could bring
release 1.2's buffer writes closer than three cycles, so that a packet
repeated a frame without a flag or the readout stopped until a core reset.
Only frames of crossings of three cycles are now stored, and the interface,
model and a new case folder (``tests/cases/mark_errors``) follow
(``runs/mark_errors.rst``). Function, latency, throughput, outline, pins,
scan ports and the power goals are as before.

Release 1.3 is commit ``f251def``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at both levels, with
every own check passing, and ``make handoff``, ``make handoff-timing`` and
``signoff run --release`` at both levels passed (``runs/release_1_3.rst``).
The islands as built are in ``runs/spares_1_3.rst``.

.. image:: images/tpg_partition_spares.png
   :width: 450
   :alt: the partition's spare islands of release 1.3, other cells left out

==========================================  ==================  ==================
Release build                               Release 1.2         Release 1.3
==========================================  ==================  ==================
Spare islands, partition / top              none                14 / 26
Spare area, partition / top                 none                6,249 / 11,224 um2
Partition starting utilization              53.6%               53.8%
Power, partition (limit 30.0 mW)            23.64 mW            23.89 mW
Power, top with partitions (limit 137.0)    111.59 mW           112.82 mW
Setup slack, partition / top                +0.969 / +1.361 ns  +1.017 / +1.350 ns
Hold slack, partition / top                 +0.077 / +0.092 ns  +0.107 / +0.063 ns
Flat setup / hold (own)                     +1.341 / +0.109 ns  +1.349 / +0.074 ns
Hold-repair cells, partition / top          2.55% / 5.06%       2.99% / 3.16%
IR drop through both levels, VDD / VSS      0.18% / 0.15%       0.18% / 0.17%
Insertion delay through the hierarchy       2.057 ns            1.993 ns
Scan flops, partition / top                 2,581 / 12,527      2,581 / 12,530
Cell area, partition / top                  363,107 / 256,153   374,037 / 265,028
                                            um2                 um2
==========================================  ==================  ==================

The partition's utilization counts the spares now, and rose by 0.2 points
only because the floorplan strips the synthesized buffers that placement
stripped anyway. The top was laid out from the new readout RTL, so its
hold repair differs for that reason as well.

Release 1.2
-----------

Release 1.2 is a new revision of the base layers for power, since the chip
is built in several thousand copies and its power is the front end's heat
load. The hit counter of release 1.1 is part of the RTL, model and
testbench now, so release 1.1's function is the design's. Each lane reads
its tail memory and forms its tail products only for a candidate, a
corrected value that is not negative, rises above the channel's previous
stored value and clears its threshold, or that a configuration write could
still turn into a pulse (``doc/plan.rst``, Power). The memory then gets no
clock, enable or read, and the product operands and register hold. No
output changes in any cycle, which a Z3 proof of the lane against release
1.1's lane shows. Both levels were rebuilt from synthesis on the frozen
outline, floorplan and pins, and the top's abstract keeps release 1.0's
size, origin, 250 pins and outline.

Release 1.2 is commit ``1a37a01``. From a clean checkout of it, ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS at both levels, with
every own check passing, and ``make handoff``, ``make handoff-timing`` and
``signoff run --release`` at both levels passed (``runs/release_1_2.rst``).
The power by unit, before and after, is in ``runs/power_1_2.rst``.

===========================================  ==================  ==================
Release build                                Release 1.1         Release 1.2
===========================================  ==================  ==================
Power, partition (limit 30.0 mW)             34.94 mW            23.64 mW
Power, top with partitions (limit 137.0 mW)  157.0 mW            111.59 mW
Tail memories, one partition                 9.47 mW             0.40 mW
Setup slack, partition / top                 +0.971 / +1.264 ns  +0.969 / +1.361 ns
Hold slack, partition / top                  +0.112 / +0.068 ns  +0.077 / +0.092 ns
Flat setup / hold (own)                      +1.263 / +0.100 ns  +1.341 / +0.109 ns
Hold-repair cells, partition / top           2.64% / 7.16%       2.55% / 5.06%
IR drop through both levels, VDD / VSS       0.24% / 0.18%       0.18% / 0.15%
Insertion delay through the hierarchy        1.954 ns            2.057 ns
Scan flops, partition / top                  2,573 / 12,495      2,581 / 12,527
Cell area, partition / top                   359,224 / 264,396   363,107 / 256,153
                                             um2                 um2
===========================================  ==================  ==================

Release 1.1's column is its release build, whose partition is release
1.0's and whose top is the ECO layout. The top of release 1.2 was laid out
afresh, so its hold repair and area differ for that reason as well.

Run records
-----------

The layout builds and sign-off runs are described in the records in
``runs/``. The table ``runs/runs.csv`` gives one row for each stage of a
layout build and one for each sign-off run, in build order, and is kept by
hand from the records. A figure that no record gives is written as ``not
recorded``, and one of a step that had not run as ``not run``.

==================  ==========================================================
Column              Content
==================  ==========================================================
run                 name of the run, as its record gives it
level               ``tpg_partition`` or ``laholm_tpg``
stage               ``place``, ``cts``, ``grt`` (global route), ``route``,
                    ``eco`` (release 1.1's functional ECO) or ``signoff``
commit              commit whose sources built the layout (for a sign-off run,
                    the layout it read). Layouts routed before the routing
                    scripts were committed carry the commit their record names.
tail_len            TAIL_LEN of the layout
worst_setup_ns      worst setup slack at the slow corner
wns_ns, tns_ns      worst and total negative setup slack, 0 when none is
                    negative
hold_wns_ns         worst negative hold slack, 0 when none is negative
overflow            global-route overflow
drc                 markers of the router's own check at ``route``, of
                    sign-off's DRC at ``signoff``
std_cell_area_um2   standard-cell area of the level, without fill and decap
                    cells, SRAMs and partitions
record              the record, or ``commit:path`` for a version replaced
                    since, which ``git show`` reads
note                sign-off result and whatever else tells the run apart
==================  ==========================================================
