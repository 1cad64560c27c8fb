Top sign-off
============

One whole ``signoff run`` of ``laholm_tpg`` on the routed layout of
``runs/route_top.rst`` (RTL ``26c8974``, TAIL_LEN 4) gave SIGNOFF FAIL on a
single check: 29 checks passed and sdc failed 2 of its 21 items. Both misses
are in the scan shift constraints and stand in ``signoff/pending``, so the
top is not signed off. The run took 6 minutes and was made with
``--record``. The partition's own run on the same GDS had passed
(``runs/signoff_partition.rst``), which the levels check confirmed.

The configuration was the committed ``signoff/laholm_tpg.toml`` with the
entries this layout needs: the command FIFO's crossings (Gray pointers and
flags through two-flop synchronizers, the FIFO words read behind the
synchronized write pointer, and the reset ports into their release
synchronizers), scan as inserted at layout with ``scan_en`` held low, a
patience of 3, and the kit's extra DRC rules left out as at a release of
over 10,000 cells.

Results
-------

===========================================  ======================
Figure                                       Value
===========================================  ======================
Setup slack, func slow / typ / fast (ns)     +1.467 / +2.676 / +3.123
Hold slack, func slow / typ / fast (ns)      +0.354 / +0.196 / +0.113
Setup slack, shift slow (ns)                 +7.487
Hold slack, shift slow / typ / fast (ns)     +0.205 / +0.115 / +0.066
Total negative slack                         0 in every mode and corner
Clock latency, slow (ns)                     1.541, skew 0.306
Router violations, DRC markers               0, 0
Antenna violations                           0
Static IR drop                               0.112% (limit 1.0%)
Power, workload at typical                   156.4 mW (partitions 4 x 34.9 mW)
Die                                          2742.24 x 2109.24 um bounding, 5.784 mm2
Top's own placed cells, cell area            13,917, 252,116 um2
Cells of all levels                          84,213
===========================================  ======================

The worst setup path is the core reset's recovery check from
``u_reset_core.hold_n`` into the sample input registers. The worst hold is in
shift mode at the fast corner, from ``u_part2``'s scan output to
``scan_out[22]``, at +0.066 ns. The slacks count the partitions by their
Liberty views, not flat.

From the run::

    FAIL  sdc          19 of 21 items passed, 64 s
            fail input_delay/shift: scan_in[38]: the clock does not reach the -reference_pin, so the port is not timed (is case analysis set after at_mean_arrival?)
            fail output_delay/shift: scan_out[38]: the clock does not reach the -reference_pin, so the port is not timed (is case analysis set after at_mean_arrival?)
    PASS  slack        45 of 45 items passed, 48 s
            note: timed by the project's Liberty views as given, not flat: tpg_partition
    PASS  drc          3 of 3 items passed, 326 s
            note: black boxes, not checked inside: tpg_partition (passed in .../tpg_partition/report.json)
    PASS  lvs          12 of 12 items passed, 336 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL laholm_tpg (not signed off): 29 passed; failed: sdc; not applicable: frozen, rebuilt, faults, record

The sdc misses
--------------

In shift mode ``scan_in[38]`` and ``scan_out[38]``, the ends of the clk_dl
chain, are timed against a reference pin that ``at_mean_arrival clk_dl``
picks: the register nearest the mean clock arrival of the domain. That is a
FIFO entry register (``u_fifo.g_entry[5].word[4]``, and ``g_entry[2]`` in
the TAIL_LEN 5 layout), clocked through its entry's clock gate. The shift
constraints then set case analysis 0 on ``dl_data``, which holds the gate's
enable at 0. Although ``scan_en`` is 1 at the gate's test input, the timer
takes the gate's output as constant, so the clock no longer reaches the
reference pin and the two ports are left untimed. A session of our own in
OpenROAD on the final DEF showed the same: the gate's ``GCLK`` at logic 0
with ``GATE`` at 0 and ``SCE`` at 1. Setting the case analysis on the
functional inputs before the ``at_mean_arrival`` calls in the shift
constraints would make it pick a register that the clock reaches. The layout
has no part in it.

Strict antenna deck
-------------------

The copy of the kit's antenna deck that counts no diode reached only through
a higher metal, as the closing notes give it, was run on the top's GDS with
the partition's GDS merged in. It took 9 minutes and wrote no marker, so the
456 diodes at the partition pins and the partition's own layout leave no
antenna ratio over the limit across the partition edge.

Mutant survivors
----------------

The mutant check alone (``signoff run --only mutants``, signoff 1.6d, RTL
``26c8974``) passed in 109 s: 29 of the 30 drawn mutants were caught, one
was proved equivalent by the check, and all 20 of control logic were
caught. The one survivor, mutant 16, inverts the test enable of
``u_part3``'s lane 1 datapath clock gate, so with ``scan_en`` low the gate
stays open and the datapath is clocked while the lane is stopped. The
check's own proof ended in a differing combinational comparison
(``SATISFIABLE`` in its log).

No output can tell the two apart. A stopped lane's found flag and energy
are forced low by the ungated output register, and its tail memory is
addressed from ``TAIL_ADDR``. The first datapath edge after a start is the
same in both, and it clears the history, stored values, pending corrections
and decision and loads ``holdoff`` with 24. What the open gate leaves in
the other registers has flushed out within nine edges, long before the
first decision.

``make check-mutant-proofs`` proves it with
``scripts/checks/gate_mutant_proof.py``: the lane as written against the
mutated lane, with the kit's gate function and ``scan_en`` low, one tail
memory that both read at their own addresses (the proof asserts that they
write it alike), a clock that toggles in every step and inputs that change
only at its rising edge. SBY (smtbmc with Yices, multiclock) proves found,
energy and cfg_rdata equal by k-induction at depth 8, against an invariant
that states which registers of the two lanes agree: the register bank
always, and in a running lane each pipeline stage once ``holdoff`` has
counted past its depth. Without more, the solver had no answer on the twin
multipliers (15 minutes with Yices, stopped after 8 with Z3), so the
mutant's multiplier takes the original's product wherever their operands
agree, which is the same function. ``make test-mutant-proofs`` shows the
proof failing in its base case on mutant 93 (``run`` inverted in that
gate's enable), which the bench catches in the close_pulses run. The same
proof passes with the gate's enable stuck at 1, the partition's mutant 27
that the check sets aside.

=========  ==========================================  ==========================================
Survivor   What it changes                             Verdict
=========  ==========================================  ==========================================
16         ``u_part3`` lane 1, datapath clock gate:    equivalent with ``scan_en`` low, proved by
           test enable inverted, so the gate stays     ``check-mutant-proofs``
           open while the lane is stopped              (``datapath_gate_test_enable``), 79 to
                                                       93 s
=========  ==========================================  ==========================================

The proof covers one lane with ``scan_en`` low, which stands for
``u_part3``'s lane 1 because every lane is the same module and the
partition passes its outputs on through registers only. The mutant's
effect in shift mode, where it lets the gate close, is not judged by the
mutant check. The sign-off check still lists the survivor, because it
cannot take a proof of ours.

Not checked
-----------

Flat timing through both levels is not judged by sign-off (the project's own
check covers it). The kit's extra DRC rules were left out at the top and
density was not checked. Equivalence and rtl compare with ``scan_en`` low
only.
