Building and checking
=====================

Design build
------------

``make layout`` builds both levels from a clean checkout into ``build/``.
The ``Makefile`` includes the tools' commands from ``tools/tools.mk``, the
flow from ``flow/flow.mk`` and the rest of the build from the makefiles in
``mk/``. Each step keeps a stamp with the hashes of its inputs, so a step
is redone when an input's content changes and never for a file's date
alone.

The approved cell list comes first. ``scripts/approved_cells.py`` reads the
kit's Liberty at the three corners and writes the list and its don't-use
companion to ``build/approved``. Synthesis reads ``rtl/`` as committed at
``RTL_REV`` (``HEAD`` unless given), so that edits in progress never reach a
netlist, and writes each level's netlist to ``build/synth``. Every netlist
is held to the approved list.

The partition is laid out first, in ``build/pnr/tpg_partition``. Each stage
is a script in ``flow/tpg_partition``, run in a router session of its own:
floorplan, power grid, placement with the scan chains stitched by location,
spare islands, the clock tree with the ``scan_en`` and reset trees and hold
repair, global and detailed routing, the ECO on extracted wires and the
final database. The floorplan stops when the synthesized partition no longer
fits the frozen outline, and the ECO's netlist is held to the approved list
again. KLayout streams the routed DEF to GDS with the cell and SRAM layouts
merged in. The abstract stage then writes the partition's LEF and a timing
view for each mode and corner.

The top runs the same stages in ``build/pnr/laholm_tpg`` on the partition's
views, and its GDS merges in the routed partition. Last, ``flow/lib/fill.py``
fills each level's GDS (``final_filled.gds``).

``make signoff`` runs this build, then the ``signoff`` command on
``signoff/tpg_partition.toml`` and ``signoff/laholm_tpg.toml``, then ``make
-k own-checks``. Each of these configurations names its layout's files and
includes the specification's limits and the level's checks
(``signoff/LEVEL.common.toml``), which the metal trial's configuration
includes too. Each step runs even when one before it fails, and the
target fails at the end if any did. With ``SIGNOFF_FLAGS=--record`` the
runs' figures are written to ``runs/signoff.csv``.

CI runs ``bash .ci/run``. It installs what is missing, stops when a tool of
the machine is missing, empties ``build/`` and runs ``make ci``, in about 10
minutes in all. ``make ci`` runs the bench, coverage and mutants at both
levels, the channel mask cases and their failure on release 1.3's RTL, the
saturation cases and proof, unit tests, every window at its latency bound
on the model (``make test-frame-path-bound-sweep``, which also fails at
release 1.6's bound), the top cases' labelled checks against corrupted
packets (``tests/cases/top/bad_labels.txt``), the regression and mark-error cases
and the power table against their bad inputs, the approved list, the
partition's flow through placement and spares with its floorplan, spare
and equivalence checks, the fill script on a small case and the fill's own
checks against their bad inputs, and early sign-off of both levels.

Commands
--------

==================================  ============================================================
Command                             What it does
==================================  ============================================================
``make synth``                      synthesis of both levels
``make place``                      floorplan, power grid, scan and placement of both levels
``make layout``                     both levels to routed databases with their ``scan_en`` and
                                    reset trees, spare islands, post-route ECO, GDS and fill
``make fill``                       each level's GDS filled by ``flow/lib/fill.py``
                                    (``final_filled.gds``), the top's fillers of its empty hub
                                    taken out first (``final_trimmed.def``)
``make check-notch-windows``        each density window that the top's run flags overlaps the
                                    notch and holds its limit inside the outline
``make check-strap-lanes``          the top's TopMetal2 over each partition inside the
                                    partition's lanes
``make check-routed-defs``          both routed DEFs at release 1.7's recorded hashes
``make check-reset-tree``           recovery, removal, slew, drivers by kind, depth and fanout
                                    of every reset net, each level and flat
``make check-reset-pattern``        the reset pattern through every chain of both levels' final
                                    netlists
``make check-reset-region-proof``   every region's reset against release 1.4.1's, by k-induction
                                    (needs that commit in the clone)
``make lef-fill``                   each level's hand-off LEF with its fill obstructed
                                    (``check-lef-fill`` holds the fill under them)
``make reset-images``               pictures of each level's reset trees as routed
``make signoff-extra-rules``        the kit's extra DRC rules on each level's filled GDS
``make fill-coupling``              timing with the metal fill drawn as grounded metal (an
                                    estimate)
``make window-density``             every layer's global and 800 um window densities of both
                                    filled GDS files
``make check-spares``               spares of both levels by island and kind, ties, chains,
                                    clock and reach, on the final databases
``make metal-trial``                a metal-only timing fix from the spares on a copy of each
                                    routed level, with its filled GDS
``make metal-trial-signoff``        ``signoff`` on both trials (``signoff/*_metal_trial.toml``)
``make spare-images``               pictures of the spare islands
``make signoff``                    both levels from a clean checkout to filled GDS, ``signoff``
                                    on both and the own checks
``make own-checks``                 the checks that ``signoff`` does not make, and each failing
                                    on its bad input
``make check-scan-shift``           every chain flushed, then captures as the tester makes them,
                                    held against the same netlist's next state
``make check-scan-en-window``       ``scan_en``'s arrival window, setup, hold and slew at every
                                    scan-enable pin at both corners, flat at the top
``make power-corners``              the workload's power of both levels at the slow, typical and
                                    fast corners (estimates off typical)
``make test-mask-cases``            the channel mask cases on the RTL and on release 1.3's
``make test-mask-mutants``          38 mutants of the mask logic against the channel mask cases
                                    (about 7 minutes)
``make test-saturation-cases``      the counter saturation cases, each failing on a copy whose
                                    counter wraps
``make check-saturation-proof``     MARKED and the other counters held at 16'hFFFF, proved
``make check-lane-register-cases``  the regenerated lane register cases against release 1.3.1's
                                    (needs that commit in the clone)
``make power-table``                sign-off's power of both levels by unit and function
``make check-lane-power-proof``     the lane against release 1.1's lane, and the power-only
                                    mutants, proved on Z3
``make handoff``                    the filled GDS, LEF, Liberty, netlist, SPEF, SDC and scan
                                    chains of both levels with a manifest, from signed-off
                                    layouts
``make handoff-timing``             the top timed in plain OpenSTA from the hand-off folder
``make signoff-excerpt``            verdicts, goals and worst paths of the last sign-off runs
                                    into ``SIGNOFF_EXCERPT``
``make synth-tail-table``           the partition at TAIL_LEN 4 to 7
==================================  ============================================================

Reference model and vectors
---------------------------

The reference model is the Python package ``model/tpg_model``. Each case
folder's vectors are built from it by a generator of its own, with the
command in the table. The two generators without a make target are run
with ``python3`` from the checkout, and build every case by default.

==============================  =================================  ====================================
Vectors                         Generator                          Command
==============================  =================================  ====================================
``tests/cases/top``             ``tests/gen_cases.py``             ``python3 tests/gen_cases.py``
``tests/cases/hit_counter``     ``tests/gen_hit_cases.py``         ``make hit-cases``
``tests/cases/regress``         ``tests/gen_regress_cases.py``     ``make regress-cases``
``tests/cases/mark_errors``     ``tests/gen_mark_cases.py``        ``make mark-cases``
``tests/cases/channel_mask``    ``tests/gen_mask_cases.py``        ``python3 tests/gen_mask_cases.py``
``tests/cases/saturation``      ``tests/gen_saturation_cases.py``  ``make saturation-cases``
==============================  =================================  ====================================

Run records
-----------

The layout builds and sign-off runs are described in the records in
``runs/``, and ``runs/runs.csv`` gives one row for each stage of a layout
build and one for each sign-off run (``doc/releases.rst``, Run records).

Open points in detail
---------------------

The README's Status names each open point in a line. The points below have
their detail here, because no record gives all of it.

Cell count
~~~~~~~~~~

The chip of release 1.6 has 108,462 placed cells against about 85,000
planned, fill, antenna diodes and macros aside, of which 3,310 are spare
and tie cells.
Every TAIL_LEN from 4 to 7 synthesizes above the plan, and 4 comes nearest
(``runs/synthesis.rst``). The planned size is corrected to the routed
count, and nothing was padded or cut.

Scan capture
~~~~~~~~~~~~

The scan check's capture is held against the same netlist's next state, so
a rewired ``D`` passes it and only equivalence finds that. It is kept as a
listed miss of ``make test-scan-capture``. Flops whose next state depends
on an SRAM's read data are left out of the comparison and listed.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off's mutant draws leave survivors that no output can see. Each is
proved unobservable by the project's own k-induction proofs (``make
check-mutant-proofs``, ``make check-lane-power-proof``, ``make
check-reset-mutant-proofs``), and sign-off cannot read these proofs. Of the
mask logic's 38 mutants the cases catch 36. A select that treats phase 3
apart is covered by the select proof, and a mask that keeps a masked
decision's energy by the partition unit test (``runs/mask_fold_1_4.rst``).
Release 1.6's start that no longer clears the stored values is proved by
the lane proof, which since release 1.6 takes release 1.1's filter products
as free values that a lemma bounds to 23 bits (``runs/area_1_6.rst``).

The rtl check and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rtl check rests 384 of 8,346 compare points of the partition (the
filter's products) on 20,000 random cycles rather than a proof, and
equivalence is checked with ``scan_en`` and ``test_mode`` low only.
