Release 1.3.1 build
===================

Release 1.3.1 adds the channel mask (LANE_CTRL bits 3..1) to release 1.3
in metal and vias alone, from the partition's spares (``doc/eco_plan.rst``).
This record gives the check that release 1.3 rebuilds as released, the
change as its stage reported it, the sign-off and own checks of the changed
levels, the cases and the release build.

Release 1.3 rebuilt
-------------------

A clean checkout of release 1.3's commit ``f251def``, with an empty
``build/``, ran ``make signoff`` (its own target then). The routed DEF, GDS
and database it wrote are byte for byte those of release 1.3's release
build, whose hashes are now in ``eco/release_1_3.sha256``:

==============================  ==================  ==================
File                            Release build       Rebuild
==============================  ==================  ==================
partition ``final.def``         ``e3f6a151...``     ``e3f6a151...``
partition ``final.gds``         ``8cd890d5...``     ``8cd890d5...``
partition ``final.odb``         ``aeb95554...``     ``aeb95554...``
top ``final.def``               ``eddc5c53...``     ``eddc5c53...``
top ``final.gds``               ``3faffe6a...``     ``3faffe6a...``
==============================  ==================  ==================

Every figure of the rebuild's sign-off reports equals the release rows of
``runs/signoff.csv`` (``tpg_partition`` and ``laholm_tpg``) at the six
digits recorded there: setup +1.01712 and +1.3503 ns, hold +0.106854 and
+0.062606 ns, power 23.8859 and 112.823 mW, cell area 374,037 and 265,028
um2, wire length 1.02361e+06 and 953,786 um, 15,920 and 13,603 timed
endpoints. Every check passed at both levels but ``record`` (and at the top
``levels``, which reads the partition's verdict): that commit's
``runs/signoff.csv`` still held release 1.2's rows, since release 1.3's
build wrote its own with ``--record`` after the commit. Every own check
passed.

The change
----------

The mask stage (``make eco-partition``) read release 1.3's routed partition
and took 33 spares:

==============  ====  ==========================================================
Island          Used  Spares
==============  ====  ==========================================================
lane0_control   6     flops 0 to 2 (renamed ``g_lane[0].u_lane.u_regs.mask[0..2]``),
                      MUX2 0 to 2
lane1_control   8     flops 0 to 2 (renamed ``g_lane[1].u_lane.u_regs.mask[0..2]``),
                      MUX2 0 to 4
lane0_tail      2     MUX2 0 and 1
config          7     inverters 0 and 1, NOR2 0 to 2, MUX2 0 and 1
cover8          10    NAND2 0 to 2, inverters 0 to 2, NOR2 0, MUX2 0 and 1, AOI21
==============  ====  ==========================================================

Its steps, as it printed them::

    lane 0 MASK[0]: data from net587 (122.5 um)
    lane 0 MASK[1]: data from net592 (108.1 um)
    lane 0 MASK[2]: data from net608 (92.6 um)
    RESET_B leaf net4740: 4 loads, 3 more, nearest pin 46.5 um from the island
    SCE leaf net282: 4 loads, 3 more, nearest pin 47.8 um from the island
    chain: g_lane\[0\].u_lane.u_correct.r_d\[7\]$_DFF_PN0_, then the three mask flops,
           then g_lane\[0\].u_lane.u_correct.stored\[1\]\[4\]$_DFF_PN0_ (3.5 um longer)
    lane 1 MASK[0]: data from net2803 (96.3 um)
    lane 1 MASK[1]: data from net598 (126.1 um)
    lane 1 MASK[2]: data from net2460 (179.5 um)
    RESET_B leaf net1609: 5 loads, 3 more, nearest pin 40.0 um from the island
    SCE leaf net518: 5 loads, 3 more, nearest pin 64.0 um from the island
    chain: g_lane\[1\].u_lane.u_correct.r_d\[2\]$_DFF_PN0_, then the three mask flops,
           then g_lane\[1\].u_lane.u_correct.r_d\[6\]$_DFF_PN0_ (0.0 um longer)
    lane 0 report gate on _16037_, _16036_
    lane 1 report gate on _16048_

100 nets changed their pins: 33 new nets, 28 of release 1.3 that the change
taps or whose loads moved, and 39 tie nets that lost their spare. The
incremental route changed the wires of 102 nets, those and two neighbours
(``_03908_`` and ``g_lane[0].u_lane.u_tail.corr[46]``). The global router's
antenna repair found no violation, so it placed no jumper, and the detailed
route left no violation (release 1.3's had none). No cell or fill cell was
added, removed, moved or resized. The routed lengths of the new wires run
from 4 um (an island's own nets) to 694 um (``mask[0]`` of lane 0, from its
control island to the select and the read-back).

Slack at the report and read-back paths, on the stage's own extraction with
both corners loaded (worst setup and hold at each D pin, ns):

==================================  ===============  ===============
Endpoint                            Setup            Hold
==================================  ===============  ===============
lane 0 ``found``, ``energy[0..9]``  3.576-3.941 to   0.234-0.530 to
                                    2.962-3.316      0.236-0.567
lane 1 ``found``, ``energy[0..9]``  4.566-4.910 to   0.213-0.703 to
                                    3.723-4.100      0.213-0.606
``cfg_rdata[1]``                    2.529 to 2.215   0.536 to 0.464
``cfg_rdata[2]``                    2.744 to 2.490   0.482 to 0.461
``cfg_rdata[3]``                    2.098 to 1.651   0.384 to 0.421
the six mask flops                  3.921 to 3.964   0.361 to 0.412
partition, worst                    1.042 to 1.041   0.089 to 0.089
==================================  ===============  ===============

The worst slack through each tapped net of release 1.3
(``tapped_slack.rpt``) stays at 1.599 ns or more for setup and 0.163 ns or
more for hold. The tail address bits lose the most setup (7.152 to 4.961 ns
at lane 0), since their new load runs to the select, and the reset leaf
``net1609`` keeps the least (1.741 to 1.599 ns).

Masks
-----

``make check-gds-layers`` on release 1.3's and the changed partition's GDS::

    gds layers: 54346 top-level instances of 115 cells with base layers in released, 54346 in changed, 0 differ
    Metal2.drawing        10/0   metal XOR      157.216 um2
    Via1.drawing          19/0   via   XOR        4.213 um2
    Via2.drawing          29/0   via   XOR       12.052 um2
    Metal3.drawing        30/0   metal XOR      611.305 um2
    Via3.drawing          49/0   via   XOR        6.426 um2
    Metal4.drawing        50/0   metal XOR      687.172 um2
    Via4.drawing          66/0   via   XOR        7.401 um2
    Metal5.drawing        67/0   metal XOR     1934.061 um2
    gds layers: 8 of 33 layers differ, every one metal or via

Metal1 and every base layer are unchanged. The top's own layout is release
1.3's, so the partition's eight masks are the chip's.

Sign-off
--------

From the release build (below)::

    SIGNOFF PASS tpg_partition_1_3_1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS laholm_tpg_1_3_1: 31 passed; not applicable: rebuilt, faults, record

The frozen check and the goals of the change::

    PASS  frozen (partition)  base_layers, pins, outline: 0 changes
    PASS  frozen (top)        netlist, base_layers, pins, outline: 0 changes
    goal cells_added: pass, 6 (at most 6)       partition; 0 at the top
    goal cells_removed: pass, 6 (at most 6)     partition; 0 at the top
    goal cells_resized: pass, 0 (at most 0)
    goal cells_moved: pass, 0 (at most 0)
    goal nets_rerouted: pass, 102 (at most 150) partition; 0 at the top

The six added and removed cells are the spare flops that took the mask
registers' names. ``equiv`` and ``rtl`` passed against the patched RTL, and
DRC, LVS and antennas are clean at both levels (density not checked). The
worst paths are release 1.3's: the partition's ``rst_core_n`` to lane 1's
datapath gate (+1.016 ns against +1.017) and the top's frame buffer read
data (+1.350 ns). Power on the workload at the typical corner is 23.901 mW a
partition (23.886 in release 1.3) and 112.89 mW in all (112.82). Coverage
is 100% of lines and branches at both levels, and the mutant draws caught
90.0% / 85% (partition) and 96.7% / 95% (top), as in release 1.3. The
excerpt is ``runs/signoff_excerpt_1_3_1.rst``.

During the work two configurations failed before they passed. The
partition's goals first allowed no added or removed cell, which the six
renamed flops break. The top's frozen check refused a start equal to the
final DEF, since the top's layout is release 1.3's unchanged; its DEF now
carries a header line naming the release, make checks the rest against
release 1.3's byte for byte, and the check finds 0 changes.

Own checks
----------

From the release build's ``make signoff``, which runs ``make eco-own-checks``
on the changed partition and release 1.3's top with the partition's new
views (utilization and the channels are release 1.3's placement, and the
base's proofs stay with the base)::

    scan shift tpg_partition: 8 chains, 2587 flops, 485 cycles: PASS
    scan shift laholm_tpg: 39 chains, 12554 flops, 485 cycles: PASS
    reset X: 900 core cycles, reset released at cycle 20, 287 frames and 136 readout words, 0 cycles with an unknown output
    hold area: 1173 cells, 11202 um2 of 374037 um2, 2.99% (limit 8%)
    hold area: 889 cells, 8364 um2 of 265028 um2, 3.16% (limit 8%)
    insertion delay: worst through both levels 1.997 ns (limit 5.1 ns)
    check_approved: PASS, 54346 instances of 46 cells (partition), 108078 of 45 cells (top)
    flat timing func slow_1p08V_125C: worst setup 1.349 ns, worst hold 0.348 ns
    flat timing func fast_1p32V_m40C: worst setup 3.062 ns, worst hold 0.107 ns
    flat timing shift slow_1p08V_125C: worst setup 6.282 ns, worst hold 0.256 ns
    flat timing shift fast_1p32V_m40C: worst setup 7.541 ns, worst hold 0.075 ns
    IR split: VDD 0.18% through both levels (limit 3.0%)
    IR split: VSS 0.17% through both levels (limit 3.0%)
    clock cells: PASS (both levels)
    spare cells: tpg_partition used by a fix: 33 of 270 spares, farthest logic cell 251.7 um: PASS
    spare cells: laholm_tpg used by a fix: 0 of 497 spares, farthest logic cell 252.0 um: PASS
    lef: both abstracts of release 1.3.1 equal release 1.3's
    gds layers: 8 of 33 layers differ, every one metal or via
    equivalence: EQUIVALENT, the changed partition against the patched RTL, register by register
    PASS mask select proof: k-induction depth 4, smtbmc z3, 1 s
    PARTITION UNIT PASS (patched copy, masks set and changed while running)
    38 mutants, 36 caught, 2 unobservable as listed, 0 wrong: MASK MUTANTS PASS
    release 1.3.1 checks: every bad input failed

The scan shift check sets aside the 15 spare flops left in the partition
(21 before) and the top's 35. The bad inputs: the equivalence run on lane
0's select fed the wrong mask bit and on release 1.3's partition, the spare
check on a used spare left off the list and on a listed spare still on its
ties, the layer comparison on a moved cell, an unknown layer and a missing
file, the stage on a start whose offset decode was rewired, the select
proof on two wrong selects, a shallow depth, a time-out and no solver, and
the unit test on the mutant that keeps a masked decision's energy.

Cases
-----

The seven channel mask cases (``tests/cases/channel_mask``, whose README
gives what each does and its length) pass on the patched RTL, and each fails
on release 1.3's RTL with its own mismatch count (``make test-eco-cases``):
mask_alone 164, mask_slots 173, mask_timing 1,086, mask_hits 174, mask_all
161, mask_readback 112, mask_reset 303. Every released case folder runs on
the patched RTL. Only ``regress/lane_registers`` (and its bad copy) writes
ones to LANE_CTRL bits 3..1, through the writes one address bit away from
TAIL_ADDR and TAIL_DATA, so 16 of its 24 LANE_CTRL reads return MASK;
``make eco-released-cases`` builds it again on the patched model into
``build/eco/cases/regress``, and only those 16 replies differ. Every other
released case, built again on the patched model, equals its released
vectors. The bench itself is unchanged. Its run list holds at most 12 runs,
so ``eco/design.json`` runs ``counter_reset`` together with
``cmd_offset,lane_stop``.

The generator checks each case against a second model run without the
masks: every decision equals the reference or is removed where the
interface's rule masks it, and for mask_timing a third run without the
masked pulses' tails must change some reported decision (17 did). A model
that applied the mask one cycle late or early gave mask_timing vectors that
failed on the patched RTL with 31 and 27 mismatches (run once, outside
make).

Sign-off's mutant draws (30 of all kinds and 20 of control at each level)
touched lines that the patch changed three times (``mask[2]`` stuck at 1
and the LANE_CTRL write decode stuck at 1 in the partition, ``~start``
inverted in the report term at the top), and the bench caught all three.
Their survivors are release 1.3's, whose proofs stay with the base.
To test the new logic harder, ``make test-mask-mutants``
(``tests/mask_mutants.py``, about 9 minutes, outside CI) builds 38 mutants
of it, each a copy of the patched RTL with one change, and runs the channel
mask cases on each (and ``regress/lane_registers`` where the read-back
changes): stuck bits in the select, the register and the read-back, the
select's bits swapped, rotated or read from the wrong address bits, the
mask ignored, registered, late or early, written on the wrong register or
from the wrong data bits, reset wrongly, and the read-back shifted,
reversed or missing. On the first vectors one survived, a mask bit 2 left
out of the reset: ``mask_reset`` had set only bits 0 and 1 before its
second reset. The case now sets all three, which catches every per-bit
reset mutant (release 1.3's count for it went from 259 to 303). The
mutant ``select_phase_three`` (phase 3 reading ``mask[0]``) stays
unobservable, since the select's bits never hold 3 in a cycle that can
report, which the select proof shows. A lane that
clears only the found flag of a masked decision (``energy_ignores_mask``)
is unobservable at the chip's outputs, since the frame sorter drops the
energy of a decision without its flag, though the interface requires
``cand_energy`` 0 at the partition's ports. A bench check on those ports
was tried and refused by sign-off's design check (the bench may not reach
inside the design), so the partition unit test, which compares
``cand_found`` and ``cand_energy`` at the partition's ports in every cycle,
now runs on the patched copy with traffic that starts lanes with masks and
changes them while they run (``eco/unit.patch``, ``make test-eco-unit``, in
CI). It passes on the patched RTL and fails on that mutant with 840 to
3,731 mismatching cycles a run (``make test-eco-unit-mutant``).

Review and proof
----------------

The review (ECO-1 to ECO-4 in ``doc/design_review.rst``) found no high
fault. Its reviewer diffed the release's and the changed netlists pin by
pin (22 pins of non-spare cells changed, all intended), evaluated the
found, energy and read-back logic exhaustively, traced every chain and ran
the kit's stricter antenna deck on both GDS files (0 markers; the same deck
at a ratio of 5 gave 228,563, so it was live). ``make
check-mask-select-proof`` proves the select's phase by k-induction (depth 4,
2 s); a select of the wrong address bits and an address loaded from
``next_phase`` each fail with a trace from reset at step 55, found on Yices
and replayed on Z3.

Release build
-------------

The release build was a clean checkout of commit ``c6ff336`` beside the
specification's limits, with an empty ``build/``. It ran, one after
another:

#. ``make signoff SIGNOFF_FLAGS=--record`` (38 min 16 s, exit 0): release
   1.3's layouts, checked against ``eco/release_1_3.sha256``, the mask
   stage, sign-off of both changed levels and the own checks above
#. ``make handoff`` (58 s, exit 0): 38 files, with ``masks.txt`` and the
   manifest naming the eight masks
#. ``make handoff-timing`` (21 s, exit 0)::

       handoff timing func slow_1p08V_125C setup 1.308 hold 0.355
       handoff timing func fast_1p32V_m40C setup 3.074 hold 0.109
       handoff timing shift slow_1p08V_125C setup 6.312 hold 0.203
       handoff timing shift fast_1p32V_m40C setup 7.505 hold 0.043

#. ``signoff run signoff/tpg_partition_1_3_1.toml --release --out
   build/release/tpg_partition_1_3_1`` and ``signoff run
   signoff/laholm_tpg_1_3_1.toml --release --out
   build/release/laholm_tpg_1_3_1``::

       SIGNOFF PASS tpg_partition_1_3_1: 31 passed; not applicable: rebuilt, levels, faults (5 min 24 s)
       SIGNOFF PASS laholm_tpg_1_3_1: 32 passed; not applicable: rebuilt, faults (6 min 17 s)

   The release runs leave out the kit's extra DRC rules, as release 1.3's
   did, and include the record check, which the rows that ``--record``
   wrote satisfied.

The changed partition's DEF and GDS and the top's GDS of the release build
equal those of the working build that the sections above describe
(``9fb9137d...``, ``4acd9dc3...`` and ``ec16016a...``), and ``--record``
wrote the same figures as ``runs/signoff.csv`` held. A full run of the same
procedure on commit ``dfbc28d``, before the mask tests were strengthened,
had passed every step as well. CI passed 19 of 19 steps in 15 min in a
clean clone of ``c6ff336`` with an empty HOME.

Not run
-------

- Density rules (as in release 1.3), and power at the slow and fast
  corners.
- No channel mask case combines masks with mark errors or with a downlink
  reset. The select's phase is proved for any phase input, mark errors
  included.
- The stage's split of a reset or ``scan_en`` leaf that has no room (SPR-7)
  did not run, since every leaf it chose had room.
