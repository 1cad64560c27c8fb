Fill and density of release 1.4.1
=================================

Release 1.4 filled both levels with the kit's fill script, which places
small squares on a fixed grid and left Metal1 to Metal5 at 15.9 to 29.8%
against the kit's 35% global minimum (``runs/fill_trial.rst``). Release
1.4.1 keeps release 1.4's netlists, placement and wiring and replaces only
the fill, by ``flow/lib/fill.py`` (``doc/plan.rst``, Fill and density).
Every figure below comes from the release build of commit ``9ac5b60``
unless a row says otherwise.

The routed layouts
------------------

``make`` rebuilt both levels' routed DEFs from the release commit, and
``make check-routed-defs`` held them to the hashes recorded from release
1.4's build (``runs/release_1_4_defs.sha256``)::

    build/pnr/tpg_partition/final.def: OK
    build/pnr/laholm_tpg/final.def: OK

The top's DEF that sign-off reads, ``final_trimmed.def``, lacks the fillers
of the hub's empty area. ``scripts/compare_def.py`` compared it with the
routed DEF, section by section::

    COMPONENTS: 107896 in the reference, 45237 in the later DEF, 62659 removed
    (62659 of them fillers), 0 added, 0 changed
    PINS: equal (1056 lines)
    SPECIALNETS: equal (40896 lines)
    NETS: equal (242729 lines)
    compare def: PASS

The header, DIEAREA, rows, tracks, vias, non-default rules and blockages
were equal too. ``flow/lib/trim_fillers.py`` took out 62,659 of the top's
92,505 fillers (900,715 um2), every one more than 10 um from any other
cell in an area at least 20 um across, and the same instances from the
netlist that the hand-off carries.

The partition's DEF is the routed one. Neither DEF holds fill, which is in
the GDS alone (see Extraction below).

The fill
--------

``make fill`` ran ``flow/lib/fill.py`` on each level's routed GDS, the
partition's first, since the top merges it in and keeps out of it.

=========================  ==================  ==================
Figure                     Partition           Top
=========================  ==================  ==================
Wall time (release build)  171 s               371 s
Peak memory (trial run)    1.8 GB              2.4 GB
Activ fill (um2)           10,225              460,504
GatPoly fill               1,307               161,445
Metal1 fill                151,166             759,544
Metal2 fill                218,344             757,664
Metal3 fill                189,789             748,100
Metal4 fill                308,637             746,662
Metal5 fill                269,504             814,595
TopMetal1 fill             268,400             637,215
TopMetal2 fill             264,834             625,550
Filled GDS (SHA-256)       ``13e4b364...``     ``4ddedc28...``
=========================  ==================  ==================

The kit's script took 170 s and 985 s for release 1.4 (``runs/fill_trial.rst``).
The top's fill holds 460,504 um2 of Activ, mostly in the north-east of
the hub, where the fillers were taken out; release 1.4's held 31,120.

The two close views below, each 40 x 25 um, are drawn from release
1.4.1's filled GDS by ``make fill-images`` (``flow/lib/fill_image.py``).
Drawn shapes are solid and fill is hatched in the same colour. In the
partition's logic, Metal2 (blue) and Metal3 (red) fill is sized to the
gaps between the wires. In the top's emptied hub, Activ fill squares carry
GatPoly bars and Metal1 fill lies between the rails.

.. image:: ../doc/images/tpg_partition_fill.png
   :width: 600
   :alt: Metal2 (blue) and Metal3 (red) of the partition over 40 x 25 um, drawn wires solid and fill hatched between them

.. image:: ../doc/images/laholm_tpg_fill.png
   :width: 600
   :alt: the top's emptied hub over 40 x 25 um, Activ fill squares with GatPoly bars and Metal1 fill between the rails

The script ran twice on the partition's GDS and wrote the same file
(SHA-256 ``13e4b364...``), and the build's fill of both levels equals the
trial's, made by hand from release 1.4's files before the release commit.

Three faults showed up while the script was written, each on the
partition, and each is mended in the version above:

- KLayout's tiling hands back the free polygons in which no tile fits
  apart from the rest of the free region. The first version dropped them,
  which left Metal1 with 2% of fill, since its free space lies in strips
  between the rails.
- Opening a free polygon to its minimum width can leave two pieces on
  either side of a short neck closer than the fill spacing, or a step
  narrower than the minimum across its corner: 567 space and 566 width
  faults on Metal2. Such spots are now cut back by their bounding boxes and
  the pieces opened again, and a piece still at fault is dropped.
- Each free polygon's own tile grid seldom meets the 5 nm manufacturing
  grid. The kit's off-grid rules flagged Metal2 to Metal5 fill on the
  partition's trial. The tiles are now moved onto the grid, and the
  script's own check holds every vertex on it.

Density
-------

The kit's density deck gives the global figures in sign-off's runs.
``scripts/window_density.py`` measures the same figures, and each window's
density inside the outline, which the deck reports only for windows that
it flags. Its figures equal the deck's markers and log lines to 0.005
points on all four layouts below. Figures are in percent, the top's
windows are 800 um squares, and the worst window is the lowest inside the
outline.

=========  ==========  =========  =========  =========  =========  ===========  ===========
Layer      Limit       Partition  Partition  Top 1.4    Top 1.4.1  Top worst    Top worst
                       1.4        1.4.1                            window 1.4   window 1.4.1
=========  ==========  =========  =========  =========  =========  ===========  ===========
Activ      35 to 55    36.19      37.03      34.33      38.30      27.57        35.22
GatPoly    15 or more  22.11      22.00      24.82      21.10      20.44        15.43
Metal1     35 to 60    29.75      48.52      26.10      52.64      11.15        46.20
Metal2     35 to 60    15.87      39.68      21.70      42.82      14.41        38.60
Metal3     35 to 60    17.76      39.48      21.87      42.89      15.31        38.08
Metal4     35 to 60    19.01      49.79      21.95      49.76      15.92        46.06
Metal5     35 to 60    20.43      47.49      24.10      49.18      17.10        44.66
TopMetal1  25 to 70    28.06      40.20      27.71      40.06      21.96        30.62
TopMetal2  25 to 70    0.00       34.01      28.03      44.47      20.12        35.32
=========  ==========  =========  =========  =========  =========  ===========  ===========

Every window of the top lies inside its limits inside the outline, the
window minimum of 25% and maximum of 75% (65% for Activ). The highest are
Metal1 at 68.6%, in the window at (1942, 800), where the emptied hub's rows
get fill between their rails, and Activ at 46.5%. GatPoly has no window
rule. The top's Activ and metal figures of release 1.4 are over the L
too, and its TopMetal1 and TopMetal2 included the top's TopMetal2 fill
over the partitions, which the partitions now make themselves.

The partition is 514 um high, so no 800 um window fits in it and the deck
runs none. At the top every window lies on or over the partition column,
the hub or the notch.

The window rules at the notch
-----------------------------

The top's density deck flags 26 windows: 5 of AFil.g2, 4 each of M1Fil.h,
M3Fil.h, M4Fil.h and M5Fil.h, and 5 of M2Fil.h. ``make check-notch-windows``
read each from the run's markers::

    window (um)                                      inside   whole  notch  result
    AFil.g2 (1200.000,1309.240)-(2000.000,2109.240)  38.212% 22.507%  41.1%  PASS
    AFil.g2 (1942.240,1309.240)-(2742.240,2109.240)  46.485%  3.435%  92.6%  PASS
    M1Fil.h (1600.000,1200.000)-(2400.000,2000.000)  66.734% 17.005%  74.5%  PASS
    M2Fil.h (1200.000,1309.240)-(2000.000,2109.240)  41.034% 24.169%  41.1%  PASS
    M4Fil.h (1942.240,1309.240)-(2742.240,2109.240)  50.901%  3.762%  92.6%  PASS
    ...
    notch windows: 26 of 26 window markers overlap the notch and hold their limit inside the outline
    notch windows: PASS

Every flagged window overlaps the notch, by 41 to 93% of its area, and
holds 38.2 to 46.5% of Activ and 41.0 to 68.5% of metal inside the outline,
against 3.4 to 24.2% over the whole window. The window in the north-east
corner of the bounding box lies 93% in the notch, so no fill of the block
could pass it. These windows stand in ``signoff/pending`` as a row each of
AFil.g2 and M*Fil.h, whose reasons start with 'tool:'. The check failed on
release 1.4's markers, where 92 of 125 flagged windows lay clear of the
notch or under 25% inside the outline, and it fails on each bad input of
``make test-notch-windows``. The integration notes give the density that
the neighbour's part of each window must hold.

DRC and LVS
-----------

=========================================  ==================  ==================
Sign-off check (release build)             Release 1.4         Release 1.4.1
=========================================  ==================  ==================
Partition drc                              OPEN, 213 s         PASS, 271 s
Partition lvs                              PASS, 155 s         PASS, 200 s
Top drc                                    FAIL, 1296 s        OPEN (notch
                                                               windows), 1044 s
Top lvs                                    OPEN, 299 s         PASS, 390 s
Density deck, partition / top              71 / 1081 s         115 / 721 s
=========================================  ==================  ==================

The top's density deck ran a third faster, since the hub lost 62,659
fillers. With the partition signed off, the top's run takes it as a black
box, so the kit's off-grid Metal1 pins of the lane SRAMs inside it and the
top's LVS of its inside are no longer flagged.

Extra rules
-----------

Sign-off leaves the kit's extra rules out of a release of this size, so
``make signoff-extra-rules`` ran them once on each level's release GDS, from
a copy of the level's configuration with ``extra_rules`` on and a patience
of 8, beside the release runs.

==================  ==================  ==========================================
Level               DRC with extra      Found
                    rules
==================  ==================  ==========================================
Partition           PASS, 785 s         nothing; the lane SRAMs taken as the
                                        kit's black boxes
Top                 OPEN, 1,142 s       the notch windows as in sign-off, and 4
                                        markers of M3.d (Metal3 area)
==================  ==================  ==========================================

No rule of the fill (AFil.a to AFil.i, GFil.a to GFil.j, MFil.a1 and
MFil.b, the top metals' widths and spacings) flagged a shape at either
level. The four M3.d markers lie at the same place of each partition copy,
3.8 um inside its east edge at (1571.09, 156.98) and 529.2 um above one
another: each is the top's own Metal3 where its wire lands on a partition
pin, 0.52 x 0.2 um (0.104 um2 against the 0.144 um2 minimum). The top's
run takes the signed-off partition as a black box and so sees the top's
piece alone. Read from the merged GDS, the top's piece and the partition's
pin form one polygon of 0.1449 um2, which meets the rule. They are
listed here and left as they are, since they are release 1.4's wiring.

Extraction with fill
--------------------

We asked whether sign-off's extraction sees fill held in the database. One
run put the 51,251 metal fill rectangles of release 1.4's partition into
its DEF's FILLS section (``flow/lib/fill_def.py``) and ran sign-off's
parasitics and slack checks on it, beside the same run on the unfilled DEF.
Sign-off kept the fill (its own database held 51,251 fill shapes), and its
routing check traced it and found no short. The three SPEF files differed
from the unfilled run's only in their date line, and all 42 slack items
were equal. A solid Metal4 plate drawn over one wire as fill left the SPEF
byte-equal, and the same plate drawn as a VSS stripe changed 14 nets. The
extraction so reads supply wires but not fill, and the fill stays in the
GDS alone.

Coupling (estimate)
-------------------

``make fill-coupling`` drew each level's own metal fill on the ground net
of a copy of its sign-off DEF (``scripts/fill_coupling_def.py``: 171,749
rectangles at the partition, the top's own fill at the top), and ran
sign-off's parasitics, slack and clock checks on it. The fill so counts as
grounded metal, which overstates the coupling of floating fill, and the
top's run times the partitions through their views, which hold no fill.
``scripts/fill_coupling_report.py`` sets the runs beside the release
build's sign-off runs.

===============================================  ===================  ===================
Figure (ns unless given)                         Partition            Top
===============================================  ===================  ===================
Worst setup, func, slow: without / with fill     +1.065 / +0.646      +0.958 / +0.781
Worst setup, func, fast                          +2.802 / +2.679      +3.019 / +2.998
Worst setup, shift, slow                         +16.906 / +16.487    +6.222 / +6.125
Worst hold, slow                                 +0.278 / +0.301      +0.324 / +0.351
Worst hold, fast                                 +0.089 / +0.099      +0.079 / +0.086
Clock arrival spread at the registers, fast      0.058 / 0.058        0.146 / 0.114
                                                                      (``clk_core``)
Mean clock arrival at the registers, fast        0.506 / 0.550        0.675 / 0.744
Sign-off's clock skew                            0.132 / 0.101        0.302 / 0.218
Sign-off's clock latency                         1.184 / 1.301        1.581 / 1.766
Wire capacitance, slow (pF)                      162.5 / 194.0        152.1 / 186.5
Clock leaf nets' capacitance, slow (pF)          4.86 / 6.23          4.56 / 5.97
===============================================  ===================  ===================

The five worst setup paths of each level keep their order. The
partition's are the reset into lane 0's datapath gate (-0.419 ns), and the
configuration address into the tail memory's gates and enable (-0.187 to
-0.227 ns). The top's are the recovery of the frame buffer's read registers
from the core's held reset (-0.156 to -0.177 ns). The five worst hold paths
of each level all gain but one: the top's readout ``fetch_active`` scan
input loses 8 ps and becomes the worst hold path with fill, at +0.086 ns at
the fast corner. The clock trees' leaf nets gain 28 to 31% of capacitance,
which delays every register by about the same, so skew falls and latency
rises. The largest single additions are on the ``scan_en`` tree's long
branches and the clock roots (up to +110 fF on the top's
``clknet_2_0_0_clk_core``).

Release 1.4's estimate for the kit's fill put under 10 ps on the worst
paths, from a geometric model of the fill within 1 um of the paths' wires
(``runs/fill_trial.rst``). The denser fill couples more, and the
extraction of grounded fill is the harsher model, so the margin left is
stated from it: at least 0.64 ns of setup, and hold as signed off.

What failed or went unchecked
-----------------------------

- The top's 800 um window rules stay open over the notch (tool rows, with
  ``make check-notch-windows`` standing in).
- The timing figures leave the fill out, and the coupling figures above are
  an estimate with grounded fill. The top's estimate leaves out the
  partitions' fill, which their timing views do not hold.
- The fill keeps each level's TopMetal1 and TopMetal2 3 um from its
  outline and the metals 3 um too, so a band of 3 um along the outline holds
  no fill. The density rules passed with it.
- The partition's Activ is 37.0%, 2 points above the minimum, because its
  rows are full of cells and fillers, over which no Activ fill may go.
- GatPoly fill is small (1,307 um2 at the partition), since its bars ride
  only on Activ fill tiles; GatPoly needs none to pass.
- The fill of a metal-only change over a region is planned but not written
  (``doc/plan.rst``).
