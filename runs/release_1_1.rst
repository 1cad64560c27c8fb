Release 1.1 build
=================

The release build was a clean checkout of commit ``7cfb59a`` in a folder
beside the specification's limits, with an empty ``build/``. It ran, one
after another:

#. ``make signoff SIGNOFF_FLAGS=--record`` (40 min 39 s, exit 0)
#. ``make handoff`` and ``make eco-handoff`` (25 s and 35 s, exit 0)
#. ``make handoff-timing`` (exit 0)
#. ``signoff run signoff/tpg_partition.toml --release --out build/release/tpg_partition``
   and ``signoff run signoff/laholm_tpg_eco.toml --release --out
   build/release/laholm_tpg_eco``

Release 1.0 rebuilt
-------------------

``make signoff`` rebuilt both levels of release 1.0 from synthesis, and
``make check-release-1-0`` found their final DEF and GDS equal to the hashes
recorded in ``eco/release_1_0.sha256``::

    pnr/tpg_partition/final.def: OK
    pnr/tpg_partition/final.gds: OK
    pnr/laholm_tpg/final.def: OK
    pnr/laholm_tpg/final.gds: OK

Sign-off
--------

::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS laholm_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS laholm_tpg_eco: 31 passed; not applicable: rebuilt, faults, record

``record`` was not applicable because ``--record`` wrote the figures to
``runs/signoff.csv``, which is committed since. The goals, worst paths and
notes of the three reports are in ``runs/signoff_excerpt_1_1.rst``
(``make eco-signoff-excerpt``).

Own checks, release 1.0 top and partition, then the ECO top:

::

    scan shift tpg_partition: 8 chains, 2573 flops, 482 cycles: PASS
    scan shift laholm_tpg: 39 chains, 12474 flops, 482 cycles: PASS
    hold area: 1006 cells (938 sg13g2_buf_2, 68 sg13g2_buf_4), 9497 um2 of 359224 um2, 2.64% (limit 8%)
    hold area: 2035 cells (1948 sg13g2_buf_2, 87 sg13g2_buf_4), 18935 um2 of 261493 um2, 7.24% (limit 8%)
    insertion delay: worst through both levels 1.953 ns (limit 5.1 ns)
    flat timing func slow_1p08V_125C: worst setup 1.393 ns, worst hold 0.292 ns
    flat timing shift fast_1p32V_m40C: worst setup 7.604 ns, worst hold 0.102 ns
    IR split: VDD 0.24% through both levels (limit 3.0%)

    scan shift laholm_tpg: 39 chains, 12495 flops, 498 cycles: PASS
    reset X: 900 core cycles, reset released at cycle 20, 287 frames and 136 readout words, 0 cycles with an unknown output
    hold area: 2035 cells (1948 sg13g2_buf_2, 87 sg13g2_buf_4), 18935 um2 of 264396 um2, 7.16% (limit 8%)
    insertion delay: worst through both levels 1.954 ns (limit 5.1 ns)
    check_approved: PASS, 108038 instances of 47 cells in build/checks/eco/netlist/laholm_tpg.final.v
    flat timing func slow_1p08V_125C: worst setup 1.263 ns, worst hold 0.292 ns
    flat timing func fast_1p32V_m40C: worst setup 3.146 ns, worst hold 0.118 ns
    flat timing shift slow_1p08V_125C: worst setup 6.504 ns, worst hold 0.292 ns
    flat timing shift fast_1p32V_m40C: worst setup 7.604 ns, worst hold 0.100 ns
    IR split: VDD 0.24% through both levels (limit 3.0%)
    IR split: VSS 0.18% through both levels (limit 3.0%)
    clock cells: PASS
    Verdict: EQUIVALENT (exit 0) ... (make equiv-eco)
    Verdict: NOT-EQUIVALENT (exit 1) (make test-equiv-eco, one inserted gate changed)

The ECO's own checks also saw the clock cell check and the LEF pin
comparison fail on their bad inputs (``make test-eco-checks``). The mutant
proofs of release 1.0 passed as part of ``make own-checks``.

Hand-off
--------

``make eco-handoff`` wrote ``build/handoff_1_1`` (37 files). Its manifest
names both verdicts::

    tpg_partition: SIGNOFF PASS tpg_partition (signoff 1.6d, build/signoff/tpg_partition/report.json)
    laholm_tpg: SIGNOFF PASS laholm_tpg_eco (signoff 1.6d, build/signoff/laholm_tpg_eco/report.json)

and the top's abstract was held to release 1.0's::

    lef outline: laholm_tpg SIZE 2742.24 x 2109.24, notch (1644.96, 1368.36) to (2742.24, 2109.24) free of 327 shapes, OVERLAP 4971089.491 um2
    lef pins: laholm_tpg: size, origin, 250 pins with their shapes and the OVERLAP outline equal; obstructions not compared

The manifest names the commit as ``7cfb59a ... with uncommitted changes``.
The one change was ``runs/signoff.csv``, written by ``--record``. ``make
handoff`` wrote release 1.0's folder from the same build, and
``make handoff-timing`` timed release 1.0's top from it as before
(func slow setup +1.344 ns, shift fast hold +0.068 ns). The ECO top was
not timed from its hand-off folder in plain OpenSTA.

Release runs
------------

::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS laholm_tpg_eco: 32 passed; not applicable: rebuilt, faults

The partition's release run took 4 min 15 s and the ECO's 6 min 47 s. As for
release 1.0, the release runs leave the kit's extra DRC rules out, which the
whole runs of ``make signoff`` included.

Not run
-------

- Density rules, as for release 1.0.
- Plain OpenSTA timing of the release 1.1 folder (``make handoff-timing``
  reads release 1.0's folder only).
