Release 1.5 build
=================

Release 1.5 is a new revision of the base layers on release 1.4.1's
outline, top pins and fill, with a designed core reset distribution: each
region registers the generator's run flag in a copy of its own and drives
its flops through a tree that a flow step builds (``runs/reset_1_5.rst``).
This record gives the release build, its verdicts and its figures against
release 1.4.1.

The release build
-----------------

Release 1.5 is commit ``4d17604``. A clean clone of it, with an empty
``build/``, ran these steps one after another, never side by side:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from synthesis to
   filled GDS, ``signoff`` on both and the own checks.
#. ``make handoff``, which refused the layout because the top is not
   SIGNOFF PASS, then ``make handoff HANDOFF_UNSIGNED=1``, which wrote the
   37 files with a manifest naming each level's verdict, and ``make
   handoff-timing``.
#. ``signoff run --release`` at the partition and at the top, each with its
   own ``--out``.
#. ``make signoff-extra-rules-partition`` and ``make
   signoff-extra-rules-top``, the kit's extra rules once on each level's
   filled GDS.
#. ``make fill-coupling``.

The build of commit ``4d17604`` ran twice. The first clean clone ran steps 1 and 2 and the
partition's release run, and its machine was shut down during the top's
release run. A second clean clone of the same commit, on another machine,
then ran every step again from step 1. Its ``runs/signoff.csv`` from
``--record`` equals the first's line for line, its routed DEFs have the
same hashes, and the hand-off timing, the verdicts and the own checks'
figures are the same, so the figures below hold for both. For the second
build the steps took:

==========================================  ==============
Step                                        Time
==========================================  ==============
``make signoff SIGNOFF_FLAGS=--record``     77 min 6 s
``make handoff`` (refused)                  1 min 5 s
``make handoff HANDOFF_UNSIGNED=1``         45 s
``make handoff-timing``                     13 s
``signoff run --release``, partition        4 min 52 s
``signoff run --release``, top              19 min 27 s
``make signoff-extra-rules-partition``      8 min 33 s
``make signoff-extra-rules-top``            16 min 32 s
``make fill-coupling``                      2 min 46 s
==========================================  ==============

The first build's ``make signoff`` took 52 min 57 s. In the second, a CI
run of the project in another clone shared the machine for the first 17
minutes of step 1, which accounts for part of the longer time.

The routed DEFs have the hashes of ``runs/release_1_5_defs.sha256``
(partition ``ee430ea6...``, top ``61ef6b1a...``), which ``make
check-routed-defs`` holds. A first release build, of commit ``3448cee``,
failed five own checks, and commit ``4d17604`` mends them (below).

Verdicts::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN laholm_tpg (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The partition passes every check, with its density rules and the kit's
main DRC and LVS on its filled GDS. The top is open on the 800 um window
rules alone, in the 28 windows over the notch (6 of Activ, 22 of Metal1 to
Metal5), which ``signoff/pending`` lists as rows whose reasons start with
'tool:'. ``make check-notch-windows``, which stands in for them, passed on
the run's markers: every window overlaps the notch by 35.0 to 92.6% and
holds 38.2 to 46.5% Activ or 41.1 to 68.5% metal inside the outline. With
the partition signed off, the top took it as a black box: its LVS and the
levels check passed.

The release runs (``signoff run --release``), which allow nothing open::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL laholm_tpg (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The partition's release run passed. The top's failed on the notch windows'
AFil.g2 and M1Fil.h to M5Fil.h alone (6, 4, 5, 5, 4 and 4 markers, the
same 28 windows), the rules of the 'tool:' rows, which a release cannot
leave open::

    FAIL  drc          3 of 9 items passed, 1163 s
            fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
            fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...

The kit's extra rules
---------------------

Sign-off leaves the kit's extra rules out of a release of this size, so
``make signoff-extra-rules-partition`` and ``-top`` ran them once on each
level's filled GDS, from a copy of the level's configuration with
``extra_rules`` on and a patience of 8:

==================  ==================  ==========================================
Level               DRC with extra      Found
                    rules
==================  ==================  ==========================================
Partition           PASS, 508 s         nothing; the lane SRAMs taken as the
                                        kit's black boxes
Top                 OPEN, 984 s         the 28 notch windows as in sign-off,
                                        nothing else counted
==================  ==================  ==========================================

The top's run counted no marker of any other rule, but its marker file of
the extra rules holds 13 of M3.d (Metal3 area), which the run does not
count because each lies inside a copy of the partition, which it takes as
a signed-off black box. They were read from the top's GDS with KLayout's
Python module. Twelve lie 3.8 um inside a partition copy's east edge,
three in each copy (at the partition's own y of 103.2, 141.4 and 153.2
um), and one lies 1.8 um inside ``u_part3``'s west edge. Each marked shape
is the partition's own Metal3: a patch of a Via2 and Via3 stack (0.52 x
0.2 um, 0.104 um2) or a Via2 cell's enclosure (0.29 x 0.2 um). Together
with the via cells' Metal3 beside it, each forms one polygon of 0.1449
um2 (the west one 0.538 um2), which meets the 0.144 um2 minimum, and the
partition's own run of the same rules, which reads its via cells, passed.
Release 1.4.1's top run counted four such markers, at the first of the
three east places of each copy, and its record took them for the top's
wire; read in this release's GDS, the marked shape belongs to the
partition cell. The two new places per copy follow the same via stacks.

Coupling (estimate)
-------------------

``make fill-coupling`` drew each level's own metal fill on the ground net
of a copy of its sign-off DEF and ran sign-off's parasitics, slack and
clock checks on it. The fill so counts as grounded metal, which overstates
the coupling of floating fill, and the top's run times the partitions
through their views, which hold no fill.

===============================================  ===================  ===================
Figure (ns unless given)                         Partition            Top
===============================================  ===================  ===================
Worst setup, func, slow: without / with fill     +1.009 / +0.740      +1.414 / +1.437
Worst setup, func, fast                          +2.771 / +2.680      +3.073 / +3.047
Worst setup, shift, slow                         +16.235 / +15.658    +6.744 / +6.731
Worst hold, func, slow                           +0.308 / +0.317      +0.385 / +0.350
Worst hold, func, fast                           +0.111 / +0.113      +0.120 / +0.122
Worst hold, shift, fast                          +0.111 / +0.113      +0.029 / +0.006
Sign-off's clock skew                            0.122 / 0.103        0.149 / 0.195
Sign-off's clock latency                         1.184 / 1.305        1.705 / 1.935
Wire capacitance, slow (pF)                      165.6 / 197.5        154.2 / 187.4
Clock leaf nets' capacitance, slow (pF)          5.40 / 6.87          4.66 / 6.01
===============================================  ===================  ===================

The partition's worst setup path stays the configuration write into lane
0's tail gate and its SRAM's enable (-0.269 ns with fill); the reset no
longer appears among its five worst. The top's worst setup path stays the
512x32 SRAM's read data into ``read_data``, which gains 23 ps because the
capturing clock arrives later. The top's worst hold path, ``scan_in[35]``
into the chain at ``u_frame_path.u_sorter.energy_q[9]`` in ``shift`` at
the fast corner, falls from +0.029 to +0.006 ns, the smallest margin of
the release: its capture clock is delayed by the fill more than the
input's path. At the top the largest additions are on the reset trees'
long branches (up to +198 fF on ``rst_src2_2_0_net``), and the clock
leaves gain 27.3% in the partition and 28.9% at the top. The figures come
from the log of ``make fill-coupling`` in the second release build.

Own checks
----------

Every own check passed but one. ``check-utilization`` measures 54.1% of
the partition's free core with the layout reserve and the spares, against
the specification's 53% within the plan's one point, and stands in
``signoff/pending`` (row ``utilization``, beside ``outline_fit``): the
partition's logic mapped 540 um2 larger once its reset came from its own
copy, and the three attempts in ``runs/reset_1_5.rst`` did not bring it
back. The layout fits and routes at 61.9% placed. The new checks gave:

- ``check-reset-region-proof``: every region reset equal to release
  1.4.1's, k-induction depth 12, 2 s.
- ``check-reset-tree``: PASS at the partition, the top and flat.
- ``check-reset-pattern``: PASS at both levels, 0 flops differing.
- ``check-lef-fill`` and ``check-lef-pins``: both filled LEFs PASS, the
  partition's pins equal release 1.3's reference but the two added.
- ``check-routed-defs``: both routed DEFs at the recorded hashes.

==========================================  ==================  ==================
Own check                                   Release 1.4.1       Release 1.5
==========================================  ==================  ==================
Flat setup / hold, ``func`` slow            +0.961 / +0.305 ns  +1.400 / +0.324 ns
Flat hold, ``shift`` fast                   +0.079 ns           +0.032 ns
Insertion delay through both levels         1.943 ns            2.049 ns
IR drop through both levels, VDD / VSS      0.25 / 0.18%        0.18 / 0.16%
Hold-repair area, partition / top           2.28 / 3.10%        2.26 / 2.94%
Partition utilization with reserve          53.8%               54.1% (pending)
Longest scan chain                          324 flops           324 flops
==========================================  ==================  ==================

The release 1.4.1 column comes from the own checks of release 1.4.1's
release build.

Hand-off
--------

The hand-off holds 37 files. Both LEFs are the filled ones, with every
fill layer that the technology LEF names obstructed, and their pins equal
the references but the partition's two added pins. The plain OpenSTA
timing from the folder alone::

    handoff timing func slow_1p08V_125C setup 1.373 hold 0.332
    handoff timing func fast_1p32V_m40C setup 3.045 hold 0.105
    handoff timing shift slow_1p08V_125C setup 6.736 hold 0.152
    handoff timing shift fast_1p32V_m40C setup 7.676 hold 0.004

Figures
-------

==========================================  ==================  ==================
Release build                               Release 1.4.1       Release 1.5
==========================================  ==================  ==================
Partition verdict / release run             PASS / PASS         PASS / PASS
Top verdict / release run                   OPEN / FAIL         OPEN / FAIL
Setup / hold slack, partition               +1.065 / +0.089 ns  +1.009 / +0.111 ns
Setup / hold slack, top                     +0.958 / +0.079 ns  +1.414 / +0.029 ns
Worst recovery, partition / top / flat      +1.408 / +0.958 /   +6.073 / +5.960 /
                                            +0.961 ns           +5.924 ns
Power, partition / top with partitions      23.90 / 113.49 mW   23.90 / 113.13 mW
Static IR drop, partition / top             0.10 / 0.15%        0.08 / 0.10%
Placed cells, partition / top               23,359 / 15,385     23,643 / 15,311
Mutants caught, partition / top             90.0 / 96.7%        90.0 / 93.3%
Density, partition Activ / metals           37.0 / 39.5-49.8%   37.0 / 39.5-49.2%
Density, top Activ / metals                 38.3 / 42.8-52.6%   38.3 / 42.7-52.5%
==========================================  ==================  ==================

What failed or went unchecked
-----------------------------

- The first release build (commit ``3448cee``) failed five own checks.
  The partition's ``scan_en`` root, a ``buf_8`` that the reset copy's scan
  flop gave an eighth branch, reached 0.54 ns of slew against the check's
  0.5 ns, so the root is a ``buf_16`` (0.46 ns). The partition's reset
  mutant proofs read the partition without ``reset_stage.v``, and now drive
  its reset through ``test_mode``'s bypass. Two scan capture cases and the
  power corners' pin named a flop as synthesis had named it before. The
  utilization check is the pending item above.
- The top is SIGNOFF OPEN, not PASS, on the notch windows, so the hand-off
  was written with ``HANDOFF_UNSIGNED=1``.
- The top's hold slack in ``shift`` fell from +0.079 to +0.029 ns (and to
  +0.004 ns in the hand-off's plain OpenSTA timing, whose views and
  constraints differ from sign-off's), on a scan input into a chain.
- ``make power-corners`` was not run.
- With the fill drawn as grounded metal (an estimate), the top's hold slack
  in ``shift`` at the fast corner falls to +0.006 ns on the same path.
  Sign-off's extraction does not read fill, and floating fill couples
  less, but the margin left there is small.
- The 13 M3.d markers of the top's extra-rules run lie inside the
  partition copies, which that run does not count. They were read once
  from the GDS with KLayout, as described above; no own check reads them.
