Release 1.4 build
=================

Release 1.4 times ``scan_en`` through its change into capture, builds its
tree at each level in a scripted step, takes the channel mask into the RTL,
fills both levels with the kit's fill script and runs the density rules in
sign-off, and tests the saturating counters. This record gives the release
build, the ``scan_en`` network before and after, the fill and density run,
the new cases and what failed.

The release build
-----------------

Release 1.4 is commit ``1e862d1``. A clean clone of it, with an empty
``build/``, ran in this order:

#. ``make signoff SIGNOFF_FLAGS=--record`` (59 min 42 s): both levels from
   synthesis to filled GDS, ``signoff`` on both and the own checks. The
   fill of the top took 16 min of it, and the top's DRC with the density
   rules 22 min.
#. ``make handoff`` (51 s), which refused the layout for want of a passing
   sign-off, then ``make handoff HANDOFF_UNSIGNED=1`` (15 s), which wrote
   the 37 files with a manifest naming each level's verdict and the commit
   "with uncommitted changes" (``runs/signoff.csv``, which ``--record``
   wrote), and ``make handoff-timing`` (22 s).
#. ``make power-corners`` (1 min 59 s).
#. ``signoff run signoff/tpg_partition.toml --release`` (6 min 58 s) and the
   same for ``laholm_tpg`` (28 min 51 s), each with its own ``--out``. A
   release allows nothing open, so both failed on the density rules and,
   at the top, on LVS and levels, which follow from them, and on the two
   pending rows corrected below::

       SIGNOFF FAIL tpg_partition (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
       SIGNOFF FAIL laholm_tpg (not signed off): 28 passed; failed: drc, lvs, levels; not applicable: frozen, rebuilt, faults

The routed DEFs of this build are byte for byte those of the working build
that the pending rows were read from (partition ``b3f5c535...``, top
``6ac084ee...``); the filled GDS files are ``9c876323...`` and
``fb5846e9...``.

Verdicts::

    SIGNOFF OPEN tpg_partition (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL laholm_tpg (not signed off): 27 passed; failed: drc; open: lvs, levels; not applicable: frozen, rebuilt, faults, record

The partition is open on its six density rules alone (Metal1 to Metal5 and
TopMetal2, ``signoff/pending``). The top failed on two rows of the release
commit's pending list that did not match the build. Its run checked the
partition's inside, since the partition is not shown clean, and found 8,192
``metal1_pin_Offgrid`` markers on the lane SRAMs' own Metal1 pins, which no
row listed. The row for the partition cell's TopMetal2 rule, which the
working build's run had flagged while the partition's report still read
FAIL, matched nothing. Commit ``9cab77f`` corrects both rows and changes
nothing else that the top's sign-off reads. A whole run of the top on the
release build's layouts with that list and the release build's
``runs/signoff.csv`` gave::

    SIGNOFF OPEN laholm_tpg (not signed off): 28 passed; open: drc, lvs, levels; not applicable: frozen, rebuilt, faults

It took 28 min 23 s. Its record check compared the figures with the rows
that the release build had written, and passed.

Every other check passed at both levels: bench, coverage, mutants, gate
simulation, equivalence, rtl, structure, crossings, placement, macros,
grid, routing, antenna, power, IR, every timing check in both modes at the
three corners, LVS of the partition and the goals.

==========================================  ======================  ======================
Figure (release build)                      Partition               Top
==========================================  ======================  ======================
Setup slack, slow corner                    +1.065 ns               +0.958 ns
Hold slack, fast corner, both modes         +0.089 ns               +0.079 ns
Setup slack, shift, slow corner             +16.906 ns              +6.222 ns
Power, workload at typical                  23.90 mW (limit 30.0)   113.49 mW with the
                                                                    partitions (limit 137.0)
Cell area                                   371,562 um2             268,464 um2
Placed cells                                23,359                  15,385
Static IR drop                              0.10%                   0.15%
Timed endpoints                             18,567                  15,841
==========================================  ======================  ======================

The top's worst setup path is no longer an SRAM read: it is the recovery of
``u_frame_path.u_buffer.read_data[91]`` from the core's held reset, through
a chain of about forty buffers that the setup repair strung on that reset
net, with 0.958 ns to spare.

The top timed in plain OpenSTA from the hand-off folder and the kit alone
(``make handoff-timing``), with the partitions' views::

    handoff timing func slow_1p08V_125C setup 0.882 hold 0.298
    handoff timing func fast_1p32V_m40C setup 2.985 hold 0.070
    handoff timing shift slow_1p08V_125C setup 6.256 hold 0.252
    handoff timing shift fast_1p32V_m40C setup 7.482 hold 0.070

Own checks
----------

``make signoff`` ran the own checks on the release build. Each passed:

======================================  ===============================================
Check                                   Release build
======================================  ===============================================
Scan shift, every chain                 8 chains, 2,587 flops (partition); 39 chains,
                                        12,554 flops (top); chains of 323 or 324 in the
                                        partitions, 320 or 321 and 283 at the top
Scan capture                            8 captures on ``clk_core`` (partition); 8 on
                                        each clock (top); 320 and 2,204 flop states
                                        behind SRAM read data left out and listed
``scan_en`` window, both corners        PASS at both levels (table below)
Four-state reset                        PASS
Flat timing, both modes, both corners   setup +0.961 ns func, +6.222 ns shift (slow);
                                        hold +0.079 ns (fast, both modes)
Hold-repair area                        2.28% (partition), 3.10% (top), limit 8%
Insertion delay through the hierarchy   1.943 ns, limit 5.1 ns
IR split                                VDD 0.25%, VSS 0.18% through both levels
Utilization, channels                   53.8%; 15.12 um
Approved list, clock cells, spares      PASS (13 islands and 524 spare and tie
                                        cells in the partition)
Abstracts                               both LEFs keep release 1.3's size, origin,
                                        pins and outline
Proofs                                  mutant, gate mutant, reset mutant, lane power
                                        and mask select proofs all PASS
======================================  ===============================================

Every check's bad inputs failed as they must, but for ``make
test-scan-en-window``, whose editor of one bad input stopped (see below),
so that ``make test-own-checks`` did not run its own list. After the fix,
``make test-own-checks`` on the working build, whose layouts are byte for
byte the release build's, passed in full (``own checks: every check failed
on its bad input``), with the scan capture's, the ``scan_en`` window's and
the mask select proof's bad inputs among them.

scan_en before and after
------------------------

Release 1.3.1 held ``scan_en`` at 1 in shift mode. Its layouts, timed with
only that case analysis taken out (``runs/scan_en_before.rst``), had a
``scan_en`` network of the router's generic repair: 343 buffers and 111
inverters in 13 levels in each partition, 1,771 and 444 with the top's,
slews up to 0.69 ns and, at the top, 291 ``clk_dl`` pins held only by a
crossing bound of 8.3 ns, with no hold check and up to 8 ns of negative
setup. Sign-off's timing on those layouts with the shift constraints as
first written for release 1.4, which counted ``scan_en``'s minimum from the
mean clock arrival only, passed, with shift hold +0.107 ns (partition) and
+0.063 ns (top) at the fast corner.

Release 1.4 builds the tree in the clock stage (``doc/plan.rst``, scan_en
distribution). ``make check-scan-en-window`` on the release build's
layouts, flat through the hierarchy at the top:

=====================================  ============  ============  ============  ============
Figure                                 Partition,    Partition,    Top, slow     Top, fast
                                       slow          fast
=====================================  ============  ============  ============  ============
Scan-enable pins (flops + gates)       2,611         2,611         12,674        12,674
Spare ties left out                    25            25            141           141
Network buffers, levels                509, 4        509, 4        2,561, 26     2,561, 26
Window, ``clk_core`` pins (ns)         0.671 to      0.272 to      1.394 to      0.586 to
                                       22.033        20.887        15.588        12.466
Window, ``clk_dl`` pins (ns)           none          none          2.400 to      1.082 to
                                                                   14.994        12.225
Worst setup / hold at the pins (ns)    17.552 /      18.800 /      23.222 /      27.008 /
                                       0.816         0.295         1.517         0.606
Worst slew at the pins (ns)            0.165         0.072         0.194         0.082
Verdict                                PASS          PASS          PASS          PASS
=====================================  ============  ============  ============  ============

The top's network counts the four partitions' trees, its own 524 cells
(420 leaves, 67, 12, 6 and 3 branches, the root, twelve delay buffers and
three repeaters) and the port buffer. Its 26 levels run from the port
buffer through the delay chain and both trees.

The top holds ``scan_en`` also against a change at a clock pin's edge. On
a trial layout without the delay chain, 1,824 of the top's pins missed hold
at the fast corner, by up to 0.257 ns, and by up to 0.467 ns at the slow
one; with the chain the top's shift hold is +0.079 ns at the fast corner.
The trials on the way there are in ``doc/design_review.rst`` (TST-1 and
TST-2): leaves split by count alone reached 1.70 ns of slew, and a root
placed at the port drove 1.5 ns of slew into the upper branches.

Fill and density
----------------

``make fill`` ran the kit's fill script on both levels' GDS in the release
build (``runs/fill_trial.rst`` describes the method). The density rules ran
in both levels' sign-off on the filled GDS:

==========  ===========  =========  =========
Layer       Limit (%)    Partition  Top
==========  ===========  =========  =========
Activ       35 to 55     36.19      34.33
GatPoly     15 or more   22.11      24.82
Metal1      35 to 60     29.75      26.10
Metal2      35 to 60     15.87      21.70
Metal3      35 to 60     17.76      21.87
Metal4      35 to 60     19.01      21.95
Metal5      35 to 60     20.43      24.10
TopMetal1   25 to 70     28.06      27.71
TopMetal2   25 to 70     0.00       28.03
==========  ===========  =========  =========

Every other DRC rule passed with the fill, and the partition's LVS passed.
The fill's coupling is not in the timing figures. An estimate on release
1.3.1's filled layouts put the added load on each level's five worst setup
paths at 0 to 4.2 fF and the added delay under 10 ps (``runs/fill_trial.rst``,
an estimate, with the fill taken as grounded).

Power by corner
---------------

``make power-corners`` on the release build reads each level's sign-off
activity of the workload and times it at each corner in OpenROAD
(``tools/README.rst`` gives why not in the router)::

    Level                            slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C  Sign-off, typ
    tpg_partition                            19.88 *          23.83          29.12 *          23.90
    laholm_tpg, own cells and SRAMs          14.62 *          17.87          22.00 *
    laholm_tpg with its partitions           94.13 *         113.20         138.47 *         113.49

The starred figures are estimates: the activity was recorded once, at the
typical corner, and is used as it is. The typical figures are 0.27% and
0.25% under sign-off's. The chip's worst case is the fast corner, about
138.5 mW, above the 137.0 mW that the goal sets at the typical corner,
where sign-off judges it; the integration notes say so.

Cases and sources
-----------------

- The channel mask is in the RTL (``runs/mask_fold_1_4.rst``). The seven
  locked channel mask cases pass on ``rtl/`` and fail on release 1.3's RTL
  with their recorded counts. The regenerated lane register cases equal
  release 1.3.1's in every line but the first (``make
  check-lane-register-cases``, which fails on a changed line). The 38 mask
  mutants: 36 caught, two listed as before.
- The saturation cases (``runs/saturation.rst``): DROPPED, REFUSED and
  COLLISIONS past 16'hFFFF, each failing on a copy whose counter wraps, and
  a k-induction proof for MARKED and the other three, failing on each
  wrapping copy.
- CI on the release commit in a clean clone with an empty HOME: 16 of 16
  steps in 8 min 7 s.

What failed or went unchecked
-----------------------------

- The density rules, at both levels, and what follows from them at the top
  (``signoff/pending``). The release runs, which allow nothing open, fail on
  them.
- The top's release-commit sign-off failed on the two pending rows above.
- ``make signoff`` failed one own check's bad-input test: the editor that
  cuts one scan enable off the ``scan_en`` tree for ``make
  test-scan-en-window`` could not disconnect a pin of a tree net, which the
  tree step now keeps from repair. Commit ``f1d0e7f`` lifts the flag in the
  editor, and the test then passed on the working build, whose layouts are
  the release build's.
- The kit's extra DRC rules were not run at either level.
- The lane power proof holds release 1.1's lane against the current one
  with MASK left at 0.
