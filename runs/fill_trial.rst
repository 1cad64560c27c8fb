Fill trial on the release 1.3.1 layouts
=======================================

Neither level carried fill up to release 1.3.1, and the kit's density rules
had never been run. This trial fills copies of the release 1.3.1 GDS of both
levels with the kit's own fill script and runs the density rules, DRC and
LVS on the result. It changes no released file. The inputs were the
partition's ``final.gds`` (SHA-256 ``4acd9dc3...``) and the top's
(``ec16016a...``) of the release 1.3.1 build, with their ``final.def``.

How the fill is made
--------------------

The kit's ``filler.py`` (``libs.tech/klayout/tech/scripts``) runs three rule
sets of its own on the layout it is given: Activ with GatPoly, Metal1 to
Metal5, and TopMetal1 with TopMetal2. It has three switches (``no_activ``,
``no_metal``, ``no_topmetal``) and no region argument. Every rule set fills
only the holes of the EdgeSeal layer (39/0), that is, the inside of a seal
ring, so a block without a ring gets no fill at all. It honours the kit's
nofill markers (datatype 23 of each filled layer) and keeps its own spacing
to every drawn shape, read flat. Its fill cells go into the top cell, named
``Act_FILL_CELL``, ``Met2_S_FILL_CELL`` and so on.

``flow/lib/fill.py`` therefore works on a scratch copy. It draws an EdgeSeal
frame whose hole is the level's outline (189/4) less 3 um, puts nofill
markers over the SRAMs on every layer and over a hardened block on the
layers that the block fills itself, runs the kit's script where the kit
installs it, and then deletes the frame and markers again. The fill cells
are renamed after the level (``tpg_partition_Met2_S_FILL_CELL``), so that
the top's fill, or the chip's, made by the same script never replaces the
partition's. The script fails if a fill shape lies outside its layer's fill
region, and it draws the outline once more on the prBoundary layer (189/0),
which the kit's density rules take as the chip area. Without it the top's
notch counts as empty chip.

The first top run showed why the keep-outs need markers. In that run the
SRAMs and partitions were cut out of the frame's hole, but a keep-out that
does not touch the frame becomes an island of EdgeSeal, not part of the
frame, and the kit fills straight over it. The check stopped the run::

    fill: Activ         3618 shapes        41824 um2, 926 outside the fill region
    fill: Metal2       67840 shapes       480321 um2, 6396 outside the fill region

The partition leaves TopMetal2 unfilled (``--leave TopMetal2``), and the top
fills it everywhere between its own straps, over the partitions too. The
top's straps cross the partitions, so partition fill on that layer would
need lanes kept free at the top's strap places. These do repeat in every
partition (their pitch of 529.2 um is seven strap pitches of 75.6 um), but a
first version with such lanes still gave the partition only 16.0% of
TopMetal2, under the 25% minimum, and made the partition's GDS depend on the
top's grid. The top's own TopMetal1 and Metal3 shapes over the partitions all
lie on the partitions' own pins, so the partition's fill needs nothing from
the top.

Runs
----

``fill.mk`` makes ``final_filled.gds`` beside each level's ``final.gds``.
Here it ran on copies in a scratch build folder, with the layouts taken as
given::

    make -f Makefile -f fill.mk BUILD=$B -o $B/pnr/tpg_partition/final.gds \
        -o $B/pnr/laholm_tpg/final.gds fill-partition fill-top

================================  ================  ================
Figure                            Partition         Top
================================  ================  ================
Wall time of the fill step        2 min 57 s        16 min 49 s
of which the kit's script         170 s             985 s
Peak memory                       2.8 GB            about 12.5 GB
Activ fill (um2)                  3,630             31,120
GatPoly fill                      2,198             18,844
Metal1 fill                       4,998             25,146
Metal2 fill                       30,048            455,000
Metal3 fill                       20,399            380,739
Metal4 fill                       67,728            321,339
Metal5 fill                       58,919            414,114
TopMetal1 fill                    173,900           401,150
TopMetal2 fill                    0                 867,600
Filled GDS (SHA-256)              ``8166a5b8...``   ``b43b3c65...``
================================  ================  ================

Most of the top's time is the Activ and GatPoly rule set, which reads the
whole die flat, the four partitions included. The partition's peak memory
was read by ``/usr/bin/time``, and the top's from ``ps`` during its first
run. The top's Activ fill is small because the hub's empty rows hold fill
cells, whose NWell leaves no room for the kit's 3.4 um Activ squares. The
partition's fill, made again by the final version of the script, gave the
same file.

Density
-------

The kit's density rules ran alone::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=final_filled.gds --topcell=LEVEL --density_only --density_thr=4

They took 1 min 14 s on the partition and 18 min 19 s on the top. Global
densities in percent follow. The top's unfilled GDS has no prBoundary, so its
figures are over the bounding rectangle (5.784 mm2) and not the L (4.971
mm2).

==========  ===========  ==========  ========  ===========  ========  ========
Layer       Limit        Partition   Filled    Trial 3      Top       Filled
                                                            unfilled
==========  ===========  ==========  ========  ===========  ========  ========
Activ       35 to 55     35.76       36.23     36.23        28.72     34.34
GatPoly     15 or more   21.72       22.00     22.00        20.80     24.76
Metal1      35 to 60     29.21       29.85     34.24        21.69     26.14
Metal2      35 to 60     11.70       15.56     24.48        8.63      21.61
Metal3      35 to 60     15.18       17.80     26.49        10.85     21.92
Metal4      35 to 60     10.25       18.95     39.92        8.54      21.85
Metal5      35 to 60     13.15       20.72     37.07        9.69      24.35
TopMetal1   25 to 70     5.73        28.06     28.06        4.85      27.71
TopMetal2   25 to 70     0.00        0.00      0.00         9.09      28.03
==========  ===========  ==========  ========  ===========  ========  ========

Both levels fail the global minimum of Metal1 to Metal5 (M1.j to M5.j), and
the partition fails TopMetal2 (TM2.c). The top fails Activ by 0.66 points
(AFil.g). TopMetal1 and TopMetal2 pass at the top, and the top's TopMetal2
fill over the partitions is what brings that layer there.

The 800 um windows run only at the top, because the deck drops every window
that does not fit inside the bounding box, and the partition is 514 um high.
At the top, 20 to 22 windows of each of Metal2 to Metal5 and 9 of Metal1 lie
under the 25% minimum inside the outline (lowest 11.2% on Metal1, 14.2% on
Metal2). AFil.g2 flags 8 windows, but every one of them holds 27.6% or more
of Activ inside the outline: they all overlap the notch, which the window
test counts as empty chip although the global figures use the prBoundary.

Three ways to more metal
------------------------

The cause is the kit's fill pattern against a routed block. The Metal rule
set places 1 um squares at a pitch of 2.5 um (Metal1, Metal2) or 3 um
(Metal3 to Metal5), and larger squares only where a free area of 3.5 to 4 um
fits on its fixed grid. Between the partition's wires that is rare: on
Metal4, with 10% drawn and 68% of the area far enough from any wire to take a
1 um square, the fill adds only 8.7%. We tried three things on the partition:

1. The kit's script as it stands, as above.
2. The same script run six times on a copy shifted by 0.6 to 3.1 um,
   so that its grid falls into other gaps (on a 200 x 200 um cut of the
   partition). Metal2 went from 3.6% to 4.5% of fill and Metal4 from 7.2% to
   8.7%: the squares of one pass block those of the next.
3. The script's own fill distance at the kit's minimum of 0.42 um, in place
   of its defaults of 1.5 and 2.0 um. The script asks for these distances in
   a dialog that only an interactive session shows, so the trial answered
   that dialog from a second script. This is the partition's column "Trial
   3" above. Metal4 and Metal5 then pass, Metal1 comes to 34.24%, and Metal2
   and Metal3 stay near 25%. Its DRC was not run, and it is not in
   ``fill.py``.

None of the three reaches 35% on Metal2 and Metal3. A geometric bound says
that it can be reached: 44% of the partition's area can take a 1 um square on
Metal2, and 39% on Metal3, so a fill of larger, adapted rectangles would
pass, but that is no longer the kit's script.

DRC and LVS
-----------

Sign-off ran with copies of the release 1.3.1 configurations pointed at the
filled GDS and with the density rules switched on::

    signoff run CONFIG --only drc,lvs --out OUT

========================  ============================  ============================
Check                     Partition                     Top
========================  ============================  ============================
lvs                       PASS, 10 of 10 (166 s)        12 of 13: 0 opens, 0 shorts,
                                                        0 devices outside cells; the
                                                        partition not shown clean
drc, 862 KLayout rules    FAIL: every rule passes but   FAIL: 13 rules, all density
and density               6 global density rules        but one (2,957 s)
                          (524 s)
drc without density       PASS, 3 of 3 (492 s)          not run
========================  ============================  ============================

The partition's LVS found no short, open or device outside the netlist's
cells, so the Activ and GatPoly fill draws no device. Its DRC lists only the
global rules M1.j to M5.j and TM2.c, and every spacing, width and enclosure
rule passes with the fill. Without the density rules its DRC passes.

At the top, LVS compared 108,078 instances with no open, short or stray
device. Its one error is that nothing shows the partition clean, because the
partition's run with density failed. The run without density was not taken
for it either. The top's DRC, which for the same reason checked inside the
partitions too, failed on AFil.g, AFil.g2, M1.j to M5.j and M1Fil.h to
M5Fil.h, and on 8,192 markers of metal1_pin_Offgrid. These lie on Metal1 pin
shapes of the lane SRAMs (for example at x = 1,572.449 um), which the
unfilled release 1.3.1 GDS holds in the same places. Release 1.3.1's own
top run took the signed-off partition as a black box and never looked
inside it. Every other rule passed, spacing from the top's fill to the
partitions' shapes and the TopMetal2 fill over the partitions included.

Coupling (estimate)
-------------------

Sign-off extracts its parasitics from the DEF, which holds no fill, so every
timing figure of both levels leaves the fill out. We estimated what the fill
adds to the nets of the five worst setup paths of each level, as the layout
flow's final report of release 1.3.1 lists them (slow corner, functional
mode). Each net's routed wires were read from the DEF and laid against the
fill shapes of the filled GDS. A wire edge with fill of its own layer within
1 um counts at the kit's smallest fill spacing of 0.42 um (45 to 51 aF/um,
parallel plates over the layer's thickness with 30% for fringe), and wire
under or over fill of the next layer counts at 86 aF/um2 (0.55 um of oxide,
with the same 30%). The fill is taken as grounded, which overstates the
coupling of floating squares. The added load times the driving cell's delay
per load in the slow Liberty (at 0.1 ns input slew) gives each stage's
delay, and the stages add up. Slew and wire resistance are left out.

=========  ==============================================  =========  ==========  ========
Slack      Path                                            Load (fF)  Fill adds   Delay
(ns)                                                                  (fF)        (ps)
=========  ==============================================  =========  ==========  ========
1.041      ``rst_core_n`` to lane 1's datapath gate        345        4.21        7.4
1.133      ``rst_core_n`` to lane 0's datapath gate        401        3.04        3.6
1.144      lane 0 ``energy_s[3][2]`` to ``corr[70]``       450        0.91        3.8
1.145      lane 1 ``coeff_l[18]`` to ``product[2][22]``    358        0.65        2.8
1.148      lane 0 ``energy_s[3][3]`` to ``corr[28]``       434        0.02        0.0
1.306 to   top: frame buffer read data to its              9 to 20    0 to 1.24   under 1
1.323      registers (five paths)
=========  ==============================================  =========  ==========  ========

The worst paths run through dense logic where the kit's fill finds little
room, so the fill adds at most 1.2% to their load and under 10 ps to their
delay, against more than 1 ns of slack. On hold paths the same load only
slows the data. The clock trees, where it can move skew either way, were not
estimated.

What failed or went unchecked
-----------------------------

- The kit's global metal density minimum fails at both levels, TopMetal2 at
  the partition, Activ at the top, and the 800 um metal windows at the top.
  The partition's sign-off DRC fails on them, so the top cannot take the
  partition as signed off, and the top's LVS and DRC then fail on that too.
- The top's DRC inside the partitions flags the lane SRAMs' off-grid Metal1
  pins, which are not from the fill. The top's DRC without density was not
  run.
- The window test of the density deck counts the top's notch as chip area.
- The shifted passes were run on a cut of the partition only, and the DRC of
  trial 3 was not run.
- No timing run includes the fill, and the coupling above is an estimate
  from geometry, not an extraction.
