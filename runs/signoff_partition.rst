Partition sign-off
==================

The release build ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``f02d34e`` (RTL ``26c8974``, TAIL_LEN 4), which rebuilt
the partition from synthesis to GDS, the post-route ECO stage included (it
changed nothing), and ran one whole ``signoff run`` of ``tpg_partition``. It
gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record (which wrote the partition's rows of ``runs/signoff.csv``) had nothing
to judge. The sign-off command was version 1.6d. The partition's layout is
the one of ``runs/route_partition.rst`` and has not changed since: its final
DEF has kept the SHA-256 ``29117f6435ca`` through every build since
``6e5b2d1``, and ``make signoff`` at ``4742e32``, at ``2a15171`` and at
``2a2b445`` gave the same figures. The TAIL_LEN 5 layout (RTL ``5114a26``)
had passed too. ``runs/release.rst`` has the whole sequence, and
``runs/signoff_excerpt.rst`` the verdicts, goals and worst paths.

The configuration is the committed ``signoff/tpg_partition.toml``: the port
budgets (half the core cycle,
4.158 ns, in functional mode and 20 ns in shift mode, each port driven by a
``sg13g2_buf_4`` and loaded with 10 fF), scan as inserted at layout with
``scan_en`` held low, and ``test_mode`` allowed as an unread input, since the
partition's resets arrive synchronized from the top. The partition needs no
``[[crossing]]`` entry: every input is timed against clk_core.

Results
-------

===========================================  ======================
Figure                                       Value
===========================================  ======================
Setup slack, func slow / typ / fast (ns)     +0.971 / +2.090 / +2.726
Hold slack, func slow / typ / fast (ns)      +0.293 / +0.188 / +0.112
Setup slack, shift slow (ns)                 +16.813
Hold slack, shift fast (ns)                  +0.112
Total negative slack                         0 in every mode and corner
Clock latency, slow (ns)                     1.182, skew 0.085
Router violations, DRC markers               0, 0
Antenna violations                           0
Static IR drop                               0.070% (limit 2.0%)
Power, workload at typical                   34.94 mW (SRAMs 9.5 mW)
Coverage, lines / branches                   100% (265) / 100% (135)
Mutants, all / control                       93.3% (28 of 30) / 100% (20 of 20)
Die                                          1514.88 x 514.08 um, 778,770 um2 (goal at most 778,800)
Placed cells, cell area                      22,473, 359,224 um2
Utilization (cells and SRAMs over the core)  60.1%
===========================================  ======================

The worst setup path runs from ``rst_core_n`` (budget 4.158 ns) to the enable
of lane 0's register clock gate, at +0.971 ns, and the reset's recovery check
into lane 1's filter history follows at +1.205 ns. The worst hold is from
``smp_data[22]`` into its input register at the fast corner, +0.112 ns, in
both modes.

From the run::

    PASS  slack        42 of 42 items passed, 38 s
    PASS  electrical   19 of 19 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 95 s
            note: survivor 9 (all): rtl/tpg_lane_correct.v:33: bit 1 of a constant inverted in 'value[20] ? 20'h80000 : 20'h7FFFF', in the logic of g_lane[0].u_lane.u_correct.r_next (Yosys's $mux, pin B, bit 1 of 2)
            note: survivor 32 (all): rtl/tpg_lane_correct.v:33: bit 0 of 'value[20] ? 20'h80000 : 20'h7FFFF' inverted in 'saturate = value[20] ? 20'h80000 : 20'h7FFFF;', in the logic of g_lane[1].u_lane.u_correct.stored_next (Yosys's $mux, pin B, bit 1 of 20)
    PASS  lvs          10 of 10 items passed, 202 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 253 s
            note: not a full proof: 384 of 8322 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 525 s
            note: density was not checked
    SIGNOFF PASS tpg_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Earlier runs
------------

The first whole run, on the first routed layout at TAIL_LEN 5, failed two
checks: structure
(``test_mode`` unread and not listed) and electrical (the fanout of 9 on the
clock root described in ``runs/route_partition.rst``). Both were mended
before the first pass. Under version 1.6d, the run from a clean checkout at
``6e5b2d1`` failed structure once more, because the configuration had lost
its entry for the unread ``test_mode`` port. The entry was put back at
``45e9761``. In ``runs/runs.csv`` the first of these runs is
``signoff_partition_tail5_fanout``, the TAIL_LEN 5 pass is
``signoff_partition_tail5`` and the run from the clean checkout is
``signoff_partition_lost_entry``.

Mutant survivors
----------------

The mutant check alone (``signoff run --only mutants``, signoff 1.6d, RTL
``26c8974``) passed in 51 s: 28 of the 30 drawn mutants were caught, one was
proved equivalent by the check, and all 20 of control logic were caught. It
left two survivors in the saturation of the corrected value in
``tpg_lane_correct``, on which its own proof had stopped at eight time
frames. Survivor 9 turns the negative saturation of ``r_c`` (0x80000) into
0x00000. Survivor 32 inverts bit 1 of both saturation values of the stored
neighbour, whose positive one is never reached because only the unsigned
first-coefficient correction is subtracted there.

Neither can change an output. The changed value is still at or below zero,
and the lane treats all such values alike: a middle value at or below zero
is never above its threshold, a neighbour at or below zero is below any
middle value that is, and the tail reads ``r_c`` only through its candidate
energy, which is zero for all of them. ``make check-mutant-proofs`` proves
this with ``scripts/checks/mutant_proof.py``, which copies
``tpg_lane_correct`` under build/ with the constant changed at its one call
site. SBY (smtbmc with Z3) proves by k-induction from reset, at depth 32,
that the copy and the original, fed the same free inputs, keep found_d,
energy_d, gain_c and phase_c equal and ``r_c`` equal or at or below zero in
both. Free tail inputs cover whatever the tail can deliver, and the datapath
gate only removes edges of the module's clock. Made strict on ``r_c``, the
proof of survivor 9 fails, so the mutant is reached. ``make
test-mutant-proofs`` shows the proof failing in 1 s on the top's mutant 13
(bit 7 of the unsaturated stored value), which the bench catches in the
reset_dl run. It also shows that an undecided proof (depth 4), a time-out
and a solver that does not start all fail the check.

The proofs run on Z3 because the installed Yices can pass a false property
on a 64-bit sum. The logic under proof has no sum that wide, but with Z3
the verdict does not rest on that count. Its widest sums are the two
21-bit differences that feed ``saturate()`` in each copy, for ``r_next``
(``{y[19], y} - {pending_now[19], pending_now}``) and ``stored_next``
(``{r_d[19], r_d} - {1'b0, corr_first}``). It has no multiplier, and the
miter adds no arithmetic. We counted these in the RTL and the miter, and
the SMT-LIB model that SBY writes has no wider bvadd, bvsub or bvmul.

The times below are from ``make check-mutant-proofs`` at ``aaeed8f``,
which ran beside ``make test-mutant-proofs``. Z3's times vary. An earlier
run of ``mutant_proof.py --solver z3`` on the same RTL, with the three
proofs side by side, took 195 and 220 s. The time-out is 600 s. Yices had given the same verdicts in 14 to
19 s.

=========  ==========================================  ==========================================
Survivor   What it changes                             Verdict
=========  ==========================================  ==========================================
9          lane 0, ``r_next``: negative saturation     equivalent, proved by
           0x80000 becomes 0x00000                     ``check-mutant-proofs``
                                                       (``r_next_negative_bit19``), 224 s
32         lane 1, ``stored_next``: bit 1 of both      equivalent, proved by
           saturation values inverted (0x80002,        ``check-mutant-proofs``
           0x7FFFD)                                    (``stored_next_saturation_bit1``), 294 s
=========  ==========================================  ==========================================

The sign-off check still lists both, because it cannot take a proof of
ours. The miter is written for TAIL_LEN 4, and the step from ``r_c`` to the
tail's candidate energy rests on reading its two lines.

Not checked
-----------

The rtl check rests 384 compare points, mostly in the lane filters' products,
on random runs, as its note says. Density rules were not run (no fill shapes
are drawn). Equivalence and rtl compare with ``scan_en`` low only.
