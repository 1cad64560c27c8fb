Release 1.4.1 build
===================

Release 1.4.1 keeps release 1.4's netlists, placement and wiring and
replaces the fill by the project's own, which meets the kit's density
rules. The top also loses the fillers of its empty hub. This record gives
the release build and its verdicts; ``runs/fill_1_4_1.rst`` gives the fill,
its density figures, the extraction question and the coupling estimate.

The release build
-----------------

Release 1.4.1 is commit ``9ac5b60``. A clean clone of it, with an empty
``build/``, ran in this order:

#. ``make signoff SIGNOFF_FLAGS=--record`` (48 min 56 s): both levels from
   synthesis to filled GDS, ``signoff`` on both and the own checks. The
   fill took 171 s at the partition and 371 s at the top, and the top's
   DRC with the density rules 17 min.
#. Side by side, each with its own ``--out`` or folder: ``signoff run
   --release`` at both levels, ``make signoff-extra-rules-partition`` and
   ``-top`` (the kit's extra rules on each level's filled GDS), and ``make
   fill-coupling``. ``make handoff`` started with them and stopped at
   once, because the three ``make`` calls each rebuild ``build/synth/rtl``
   and one removed it under another. It ran again alone after the others
   had passed that step.
#. ``make handoff`` (1 min 13 s), which refused the layout because the top
   is not SIGNOFF PASS, then ``make handoff HANDOFF_UNSIGNED=1``, which
   wrote the 37 files with a manifest naming each level's verdict, and
   ``make handoff-timing`` (36 s).

The routed DEFs equal release 1.4's (``make check-routed-defs``, partition
``b3f5c535...``, top ``6ac084ee...``), the top's trimmed DEF is
``a46af435...``, and the filled GDS files are ``13e4b364...`` and
``4ddedc28...``. ``make signoff`` wrote sign-off's figures to
``runs/signoff.csv`` with ``--record``, and they equal release 1.4's rows,
so the file is unchanged.

Verdicts::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN laholm_tpg (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The partition passes every check, with its density rules and the kit's
main DRC and LVS on the filled GDS. The top is open on the 800 um window
rules alone, in the 26 windows over the notch, which ``signoff/pending``
lists as rows whose reasons start with 'tool:'::

    OPEN  drc          3 of 9 items passed, 1044 s
            fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' ...
            fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...
            note: black boxes, not checked inside: tpg_partition (passed in build/signoff/tpg_partition/report.json)

``make check-notch-windows``, which stands in for those rows, passed on the
run's markers (26 of 26 windows over the notch and at their limit inside
the outline). With the partition signed off, the top took it as a black
box: its LVS passed (12 of 12), and the levels check passed.

The release runs (``signoff run --release``), which allow nothing open::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL laholm_tpg (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The partition's release run passed (9 min 51 s). The top's (20 min 43 s)
failed on the notch windows' AFil.g2 and M1Fil.h to M5Fil.h alone, the
rules of the 'tool:' rows, which a release cannot leave open. The kit's
extra rules ran in 13 min at the partition and 19 min at the top, and are
given in ``runs/fill_1_4_1.rst``. ``make fill-coupling`` ran in the same
build (``runs/fill_1_4_1.rst``, Coupling).

Own checks
----------

Every own check of ``make signoff`` passed, release 1.4's and the new ones:

- ``check-routed-defs``: both routed DEFs at release 1.4's hashes.
- ``check-strap-lanes``: 14 straps over each partition copy, 0 of their
  1,768 TopMetal2 shapes outside the lanes.
- ``check-notch-windows``: as above.
- ``test-fill``, ``test-strap-lanes``, ``test-compare-def`` and
  ``test-notch-windows``: each check passed on its good input and failed on
  each bad one.

The scan shift with captures, reset X, flat timing, hold area, insertion
delay, IR split, clock slew and cells, the approved list, LEF pins, spares,
the ``scan_en`` window and the proofs gave release 1.4's figures, since
the netlists and wiring are the same (``runs/release_1_4.rst``).

Hand-off
--------

The hand-off holds 37 files. The top's GDS is the trimmed and filled one,
and its netlist is ``final_trimmed.v``, without the fillers taken out. Both
LEFs keep release 1.4's size, pins and outline (``lef pins: ... equal``
for both levels, against the release references). The plain OpenSTA timing
from the folder alone equals release 1.4's::

    handoff timing func slow_1p08V_125C setup 0.882 hold 0.298
    handoff timing func fast_1p32V_m40C setup 2.985 hold 0.070
    handoff timing shift slow_1p08V_125C setup 6.256 hold 0.252
    handoff timing shift fast_1p32V_m40C setup 7.482 hold 0.070

Figures
-------

==========================================  ==================  ==================
Release build                               Release 1.4         Release 1.4.1
==========================================  ==================  ==================
Fill                                        kit's script        own script
Density rules, partition                    6 open              pass
Density rules, top                          global and windows  windows over the
                                            open                notch open (tool)
Lowest global metal density, partition      15.9% (Metal2)      39.5% (Metal3)
Lowest global metal density, top            21.7% (Metal2)      42.8% (Metal2)
Top's fillers                               92,505              29,846
Setup / hold slack, partition               +1.065 / +0.089 ns  +1.065 / +0.089 ns
Setup / hold slack, top                     +0.958 / +0.079 ns  +0.958 / +0.079 ns
Setup slack with grounded fill (estimate)   not run             +0.646 / +0.781 ns
Power, partition / top                      23.90 / 113.49 mW   23.90 / 113.49 mW
Top's DRC with density                      1296 s              1044 s
==========================================  ==================  ==================

What failed or went unchecked
-----------------------------

- The top is SIGNOFF OPEN, not PASS, on the notch windows, so the hand-off
  was written with ``HANDOFF_UNSIGNED=1``, as release 1.4's was.
- The first ``make handoff`` failed on the parallel ``make`` calls'
  ``build/synth/rtl``, which is not a fault of the layout; the repeated
  call ran alone.
- ``make power-corners`` was not run again, since the netlists, wiring and
  activity are release 1.4's; its figures stand (``runs/release_1_4.rst``).
- The timing figures leave the fill out; the estimate is in
  ``runs/fill_1_4_1.rst``.
