Channel mask folded into the RTL for release 1.4
================================================

Release 1.3.1 added the channel mask (LANE_CTRL bits 3..1) in metal, with
its RTL, model and unit test changes kept as patches in ``eco/`` and applied
to copies under ``build/eco/src``. Release 1.4 rebuilds the base layers, so
the mask now lives in ``rtl/`` and ``model/``. Commit ``c6a5c07`` applied
``eco/rtl.patch`` and ``eco/model.patch`` unchanged. This record covers the
tests that moved with it: ``eco/unit.patch`` is now part of
``tests/unit/partition_vectors.py``, so ``tests/unit/run_partition.sh``
starts lanes with masks and changes them while they run, and the mask
cases, the mask mutants and the select proof read ``rtl/``. Release 1.3.1's
own files (its plan, record, patches and hashes) are kept as they are, and
that release is rebuilt from its commit ``c6ff336``.

Every figure below comes from the working tree, with ``rtl/`` and
``model/`` as committed in ``c6a5c07``, and from make runs with ``BUILD`` set
to a folder outside the tree.

Lane register cases
-------------------

``regress/lane_registers`` writes ones to LANE_CTRL bits 3..1 through its
writes one address bit away from TAIL_ADDR and TAIL_DATA, so 16 of its 24
LANE_CTRL reads now return MASK. The generator expected 0 there, and on
the folded model it failed with 16 ``NOT REACHED`` lines, for example::

    NOT REACHED: reply 0002 to the read of 100 (cycle 793), expected 0000

It now expects the MASK bits last written, and ``python3
tests/gen_regress_cases.py lane_registers`` wrote the case and its bad copy
again. Of the eight files only the two ``.exp.hex`` files changed, in 16
lines each, all LANE_CTRL replies. The other six, first lines included, are
byte for byte as before. Every other regression case, generated once into a
scratch folder, equals its committed files, so ``make regress-cases`` changes
nothing else.

``make check-lane-register-cases`` takes ``git archive c6ff336`` into the
build folder, runs that release's ``make eco-released-cases`` there and
compares the eight files past their first line, which names the generator::

    regress/lane_registers: 16 LANE_CTRL writes with MASK bits, 16 LANE_CTRL reads now expect MASK, 1.7 s; 32 exp lines differ from the released vectors, all LANE_CTRL replies
    lane_registers.param.hex: 11 lines, equal to release 1.3.1's past line 1
    lane_registers.core.hex: 10488 lines, equal to release 1.3.1's past line 1
    lane_registers.dl.hex: 3496 lines, equal to release 1.3.1's past line 1
    lane_registers.exp.hex: 10488 lines, equal to release 1.3.1's past line 1
    bad_lane_registers.param.hex: 11 lines, equal to release 1.3.1's past line 1
    bad_lane_registers.core.hex: 10488 lines, equal to release 1.3.1's past line 1
    bad_lane_registers.dl.hex: 3496 lines, equal to release 1.3.1's past line 1
    bad_lane_registers.exp.hex: 10488 lines, equal to release 1.3.1's past line 1
    LANE REGISTER CASES PASS

The same files written in a work tree of ``c6ff336`` by ``make
eco-released-cases`` (with its own build folder) are byte for byte those of
the archive's run. ``make test-check-lane-register-cases`` sets the reply in
cycle 801 of a copy back to release 1.3's value, and the comparison fails
on it::

    lane_registers.exp.hex: 1 of 10488 lines differ from release 1.3.1's, first:
      release 1.3.1: 300020f500000
      .../lane_register_cases/bad/files: 300000f500000
    LANE REGISTER CASES FAIL (.../lane_register_cases/bad/files)

The testbench on ``rtl/`` passes ``lane_registers`` and ends
``bad_lane_registers`` with ``BENCH FAIL 2 mismatches, 0 failed checks``, as
``tests/run_regress.sh`` expects.

Channel mask cases
------------------

The seven cases of ``tests/cases/channel_mask`` are locked and were not
written again in place. ``tests/gen_mask_cases.py`` on the folded model,
run once into a scratch folder, gives all 29 files byte for byte, first
lines included, with no ``NOT REACHED`` line. ``make test-mask-cases`` runs
each case alone on ``rtl/`` and on release 1.3's RTL (``git archive f251def
rtl``) with the released testbench:

=============  ==========  ==============================================
Case           ``rtl/``    Release 1.3's RTL
=============  ==========  ==============================================
mask_alone     BENCH PASS  BENCH FAIL 164 mismatches, 0 failed checks
mask_slots     BENCH PASS  BENCH FAIL 173 mismatches, 0 failed checks
mask_timing    BENCH PASS  BENCH FAIL 1086 mismatches, 0 failed checks
mask_hits      BENCH PASS  BENCH FAIL 174 mismatches, 0 failed checks
mask_all       BENCH PASS  BENCH FAIL 161 mismatches, 0 failed checks
mask_readback  BENCH PASS  BENCH FAIL 112 mismatches, 0 failed checks
mask_reset     BENCH PASS  BENCH FAIL 303 mismatches, 0 failed checks
=============  ==========  ==============================================

The counts on release 1.3's RTL are those of release 1.3.1's record.

Bench runs
----------

Both design descriptions now play the channel mask cases. Sign-off allows
12 bench runs, so ``counter_reset`` joins ``cmd_offset,lane_stop`` in one
run, as in release 1.3.1's description, and the twelfth run is
``+cases=channel_mask +test=mask_alone,mask_slots,mask_timing,mask_hits,mask_all,mask_readback,mask_reset``.
Every run passed in the sign-off runs below, whose bench check took 26 s
at the top and 30 s at the partition.

Sign-off
--------

``signoff run signoff/laholm_tpg.toml -j 4 --only lock,design,bench,coverage,mutants
--out DIR`` and the same for ``signoff/tpg_partition.toml``, each with an
``--out`` folder of its own outside the tree:

============  ==============================  ==============================
Check         laholm_tpg                      tpg_partition
============  ==============================  ==============================
lock          PASS, 3 of 3                    PASS, 3 of 3
design        PASS, 14 of 14                  PASS, 14 of 14
bench         PASS, 16 of 16                  PASS, 15 of 15
coverage      PASS, lines 830 of 830,         PASS, lines 285 of 285,
              branches 380 of 380             branches 149 of 149
mutants       PASS, 29 of 30 (96.7%),         PASS, 27 of 30 (90%),
              control 19 of 20 (95%)          control 17 of 20 (85%)
verdict       SIGNOFF PARTIAL                 SIGNOFF PARTIAL
============  ==============================  ==============================

PARTIAL is the verdict of every ``--only`` run. The lock check compares
``tests/cases/channel_mask`` with the locked copies, and found no file
missing or changed. The survivors are those of release 1.3.1's sign-off
runs, one for one, all in release 1.3 logic. Three drawn mutants touched the
mask's lines, and the bench caught each: ``mask[2]`` stuck at 1 and
``sel_ctrl`` stuck at 1 in the mask's write at the partition, and
``~start`` inverted in the report term at the top.

Mask mutants and proof
----------------------

``make test-mask-mutants`` (``tests/mask_mutants.py`` on copies of
``rtl/``, 404 s) builds the 38 mutants of release 1.3.1's list::

    38 mutants, 36 caught, 2 unobservable as listed, 0 wrong; 404 s
    MASK MUTANTS PASS

The two listed are release 1.3.1's. ``select_phase_three`` treats phase 3
apart from phase 2, and ``make check-mask-select-proof`` proves that the
select's bits never hold 3 in a cycle that can report (PASS, k-induction
depth 4 on Z3, 1 s, lane from ``rtl/``). ``energy_ignores_mask`` leaves a
masked decision's energy on ``cand_energy``, which the frame sorter drops.
``make test-mask-unit-mutant`` runs the partition unit test on a copy with
that mutant, and every one of its 15 runs fails, with 239 to 3,731
mismatching cycles of 20,000. No mutant survived that needs a new case, so
no case folder was added.
``make test-mask-select-proof`` fails both wrong selects with a trace from
reset at step 55, replayed on Z3, and fails the shallow proofs, the
time-out, the missing solver and release 1.3's lane.

The partition unit test with masks, run on a copy of the tree's ``rtl/``,
``model/`` and ``tests/`` (the script writes into the tree's build folder),
gave ``PARTITION UNIT PASS`` for TAIL_LEN 4 to 7 in 43 s.

Equivalence of the change
-------------------------

Release 1.3.1 proved its changed partition equal to the patched RTL
(``make equiv-eco``). That run compared a metal-changed layout of release
1.3 with the patch and has no counterpart on this tree, where the partition
is synthesized from ``rtl/`` and ``equiv-partition``,
``equiv-partition-placed`` and sign-off's ``equiv`` and ``rtl`` checks cover
the mask. It was taken out of ``tools/eco.mk`` and stays in release 1.3.1's
commit.

CI
--

CI's five release 1.3.1 steps (the patched sources, two sign-off runs on
them, the mask cases and the unit test on the patched copy) took 408 s
together in a CI log of release 1.3.1's tree, of about 14 minutes in all.
They are replaced by two steps, timed here from an empty build folder:

========================  ===============================================  =====
Step                      Make targets                                     Time
========================  ===============================================  =====
``mask_cases``            ``test-mask-cases``                              20 s
``lane_register_cases``   ``check-lane-register-cases``,                   11 s
                          ``test-check-lane-register-cases``
========================  ===============================================  =====

The unit test with masks runs in the existing ``unit_partition`` step.
With the other steps as that log gives them, and the channel mask run added
to both sign-off bench steps, CI should take about 8 minutes (an estimate).
``scripts/ci.sh`` as a whole was not run here, since it writes into the
tree's own build folder. Both new steps and the select proof's test read
past commits (``f251def`` and ``c6ff336``) with ``git archive``, so a clone
without them fails these steps with ``FAIL no commit``.

Not done
--------

The release 1.3.1 targets of ``eco.mk`` (``eco-signoff``,
``eco-own-checks``, ``eco-check-reset-x``, ``test-eco-checks``) and the
synthesis of the patched RTL in ``tools/eco.mk`` still name targets that are
gone (``eco-sources``, ``eco-released-cases``, ``equiv-eco``,
``test-equiv-eco``, ``test-eco-unit``, ``test-eco-unit-mutant``), which could
not run on this tree anyway once the patches were applied. The sign-off
configurations ``signoff/*_1_3_1.toml`` and ``eco/design.json`` still point
at ``build/eco/src``.
