Release 1.0
===========

Release 1.0 is commit ``f02d34e``. It was cloned into a fresh folder beside
the project's own, with an empty build folder, and built and judged there
by one script, each step after the one before:

=======================================================  ============  ==========================
Step                                                     Time          Result
=======================================================  ============  ==========================
``make signoff SIGNOFF_FLAGS=--record``                  31 min 11 s   exit 0
``make handoff``                                         35 s          exit 0, 37 files
``make handoff-timing``                                  17 s          exit 0
``make signoff-excerpt``                                 1 s           ``runs/signoff_excerpt.rst``
``signoff run signoff/tpg_partition.toml --release``     4 min 22 s    SIGNOFF PASS, 30 passed
``signoff run signoff/laholm_tpg.toml --release``        6 min 8 s     SIGNOFF PASS, 31 passed
=======================================================  ============  ==========================

``make signoff`` rebuilt both levels from synthesis to GDS, the post-route
ECO stage included, which found nothing failing and changed nothing at
either level. It then ran one whole ``signoff run`` of each level, the
partition first, and the project's own checks. Its verdict lines::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS laholm_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

Record had nothing to judge because ``--record`` wrote the runs' figures to
``runs/signoff.csv`` instead of comparing them. Every own check passed
(``runs/own_checks.rst``), the three mutant proofs in 233, 280 and 375 s on
Z3, side by side. The whole runs included the kit's extra DRC rules: drc
ran 862 KLayout rules at each level, and the markers of the extra decks
(``extra0`` and up) are in each level's ``drc`` folder. The verdicts,
goals and worst paths are in ``runs/signoff_excerpt.rst``, and the
figures in ``runs/signoff_partition.rst``, ``runs/signoff_top.rst`` and
``runs/signoff.csv``.

``make handoff`` wrote ``build/handoff`` from the same layouts. Its
manifest names the commit as ``f02d34e ... with uncommitted changes``:
the one change was ``runs/signoff.csv``, which ``--record`` had just
written and which is committed since. It gives both levels' verdicts, from
reports whose recorded DEF and GDS hashes are those of the handed-off
layouts, and it printed the fitted abstract::

    hand-off: tpg_partition: SIGNOFF PASS tpg_partition (signoff 1.6d, build/signoff/tpg_partition/report.json)
    hand-off: laholm_tpg: SIGNOFF PASS laholm_tpg (signoff 1.6d, build/signoff/laholm_tpg/report.json)
    hand-off: 37 files in build/handoff/MANIFEST.txt
    lef outline: laholm_tpg SIZE 2742.24 x 2109.24, notch (1644.96, 1368.36) to (2742.24, 2109.24) free of 327 shapes, OVERLAP 4971089.491 um2

The hand-off timing in plain OpenSTA is in ``runs/handoff_timing.rst``.

Release runs
------------

``signoff run --release`` applies the release bars, under which nothing
may be open, and each ran into an ``--out`` folder of its own
(``build/release/LEVEL``). Their verdict lines::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS laholm_tpg: 31 passed; not applicable: frozen, rebuilt, faults

For an IHP level of over 10,000 cells a release run leaves out the kit's
extra DRC rules, and both runs said so (``the kit's extra rules were not
run: this is a release of over 10,000 cells``). Both levels are larger than
that, and the whole runs of ``make signoff`` above had included them, with
no marker. Density rules were run in neither, since no fill is drawn.

The same steps on the commit before, ``f89fd67``, gave SIGNOFF PASS at both
levels and in both release runs, but the own hold-area check failed at the
top (8.12%), and ``make signoff`` stopped the own checks there. The fix
and the change that lets every own check run after a miss are described
in ``runs/closure.rst``.

Scan enable
-----------

Both modes hold ``scan_en`` constant, so nothing in the constraints times
its change. It was timed once in the release build, in plain OpenSTA, on
the flat top (both levels' netlists with sign-off's slow extraction) under
the shift constraints without their case analysis on ``scan_en``. The
latest arrival at a scan flop's ``SCE`` pin was 17.165 ns after the clock
edge, for the shift budget of 10 ns at the port, so the net takes about
5.5 ns, and the path met the next 40 ns edge with 23.750 ns to spare.
