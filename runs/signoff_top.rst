Top sign-off
============

The release build ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``f02d34e`` (RTL ``26c8974``, TAIL_LEN 4). It rebuilt both
levels from synthesis to GDS, the post-route ECO stage included, ran one
whole ``signoff run`` of each level with ``--record``, partition first, and
then the project's own checks. The top gave SIGNOFF PASS: 30 checks passed,
and frozen, rebuilt, faults and record (which wrote the figures to
``runs/signoff.csv``) had nothing to judge. The levels check read the
partition's PASS from its own run. The sign-off command was version 1.6d.
``runs/release.rst`` has the whole sequence, and ``runs/signoff_excerpt.rst``
the verdicts, goals and worst paths as the reports give them.

The configuration is the committed ``signoff/laholm_tpg.toml``: the command
FIFO's crossings (Gray pointers and flags through two-flop synchronizers, the
FIFO words qualified by the synchronized write pointer, and both reset ports
into release synchronizers only), scan as inserted at layout with ``scan_en``
and ``test_mode`` held low, the shift budget of the downlink inputs
(``runs/closure.rst``), the power window of the workload run, and the
coverage exclusions with their reasons.

Results
-------

===========================================  ==========================
Figure                                       Value
===========================================  ==========================
Setup slack, func slow / typ / fast (ns)     +1.398 / +2.737 / +3.178
Hold slack, func slow / typ / fast (ns)      +0.352 / +0.213 / +0.115
Setup slack, shift slow / typ / fast (ns)    +6.504 / +7.198 / +7.604
Hold slack, shift slow / typ / fast (ns)     +0.307 / +0.157 / +0.069
Total negative slack                         0 in every mode and corner
Clock latency clk_core, slow (ns)            mean 1.585, port skew 0.138 (limit 0.5)
Clock slew at typical                        55.1 ps (limit 150)
Timed and excepted endpoints                 13,459 and 4,320
DRC markers (862 rules), LVS                 0, pass
Static IR drop, VDD / VSS                    0.173% / 0.113% (limit 1.0%)
Power, workload at typical                   156.8 mW (partitions 4 x 34.94 mW)
Coverage, lines / branches                   100% (789) / 100% (353)
Mutants, all / control                       96.7% (29 of 30) / 100% (20 of 20)
Die                                          2742.24 x 2109.24 um bounding, 5,784,042 um2 (goal at most 5,784,100)
Top's own placed cells, cell area            15,024, 261,493 um2
Synthesized cells, without buffers and ties  10,163, 9,733 (26,000 planned)
===========================================  ==========================

The worst setup path in functional mode is the read of the high frame
memory into ``u_frame_path.u_buffer.read_data``, at +1.398 ns. The worst
hold is in shift mode at the fast corner, from ``scan_in[33]`` into
``u_frame_path.u_sorter.energy_q[6]``, at +0.069 ns. The slacks count the
partitions by their Liberty views, not flat. The project's flat timing
through both levels is in ``runs/own_checks.rst``.

Earlier runs
------------

The first whole run on this layout, at commit ``bfb4b6a``, failed sdc on
``scan_in[38]`` and ``scan_out[38]`` in shift mode, which were listed in
``signoff/pending`` (cause below). The constraints were mended at
``6e5b2d1``. The next run, made by ``make signoff`` from a clean checkout of
that commit with sign-off version 1.6d, passed the shift ports but failed
three checks: crossings (the configuration had lost its ``[[crossing]]``
entries, so 262 crossings were unlisted), sdc (the two pending rows no longer
failed and had to be removed), and levels, because the partition's run had
failed structure on its unread ``test_mode`` port, which its configuration
no longer listed. The entries were put back at ``45e9761``, and ``make
signoff`` at ``4742e32`` passed (setup +1.467 ns, hold +0.066 ns, run
``signoff_top`` in ``runs/runs.csv``). In ``runs/runs.csv`` the first run is
``signoff_top_untimed_scan`` and the next ``signoff_top_lost_entries``. The
run of the TAIL_LEN 5 layout, which failed sdc on the same two ports, is
``signoff_top_tail5``.

Three more whole runs led to the release (``runs/closure.rst``). At
``2a15171`` the layouts of ``4742e32`` passed again with the outline goal.
At ``2a2b445``, with the partition's views timed on their wires and the
downlink inputs timed in shift mode, every check passed but record, whose
recorded endpoint counts had moved on purpose. The clean build of
``f89fd67`` gave SIGNOFF PASS at both levels, but the project's hold-area
check failed at the top (8.12%), which ``12c1d57`` mended.

The sdc misses
~~~~~~~~~~~~~~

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
constraints makes it pick a register that the clock reaches, and that is the
fix made at ``6e5b2d1``. The layout has no part in it. The same mechanism
left the FIFO's registers untimed in shift mode, so the shift constraints
no longer hold ``dl_data`` at 0 and give it the shift budget instead
(``runs/closure.rst``).

Strict antenna deck
~~~~~~~~~~~~~~~~~~~

The copy of the kit's antenna deck that counts no diode reached only through
a higher metal, as the closing notes give it, was run on the top's GDS with
the partition's GDS merged in, on the same layout as the run above. It took
9 minutes and wrote no marker, so the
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
only at its rising edge. SBY (smtbmc with Z3, multiclock) proves found,
energy and cfg_rdata equal by k-induction at depth 8, against an invariant
that states which registers of the two lanes agree: the register bank
always, and in a running lane each pipeline stage once ``holdoff`` has
counted past its depth. Without more, the solver had no answer on the twin
multipliers (15 minutes with Yices, stopped after 8 with Z3), so the
mutant's multiplier takes the original's product wherever their operands
agree, which is the same function. ``make test-mutant-proofs`` shows the
proof failing in its base case on mutant 93 (``run`` inverted in that
gate's enable), which the bench catches in the close_pulses run. It fails
there in 28 s, at step 5 on the invariant's ``holdoff`` term, and a
time-out fails it as well. The same proof passes with the gate's enable
stuck at 1, the partition's mutant 27 that the check sets aside
(``gate_mutant_proof.py datapath_gate_enable_stuck``, 354 s).

The proof runs on Z3 because the installed Yices can pass a false property
on a 64-bit sum. The two lanes hold no sum that wide, but with Z3 the
verdict does not rest on that count. The widest sum is ``u_filter.sum``,
26 bits, the four adders over the five products in each lane. The widest
multiplier is ``u_filter.product_next``, an 8-bit signed weight times a
16-bit signed tap into 24 bits, five in each lane, and the tail's four
products are 22 and 23 bits. The 64-bit words (tail data, memory read and
write data) pass only through registers, multiplexers and equality
compares. We counted these in the RTL, the miter and the script that
shares the multipliers, and the SMT-LIB model that SBY writes has no wider
bvadd, bvsub or bvmul. The time below is from ``make check-mutant-proofs``
at ``aaeed8f``, against 331 s in an earlier run with ``--solver z3`` on
the same RTL and a time-out of 1200 s. Yices had given the same verdict in 79 to 93 s.

=========  ==========================================  ==========================================
Survivor   What it changes                             Verdict
=========  ==========================================  ==========================================
16         ``u_part3`` lane 1, datapath clock gate:    equivalent with ``scan_en`` low, proved by
           test enable inverted, so the gate stays     ``check-mutant-proofs``
           open while the lane is stopped              (``datapath_gate_test_enable``), 403 s
=========  ==========================================  ==========================================

The proof covers one lane with ``scan_en`` low, which stands for
``u_part3``'s lane 1 because every lane is the same module and the
partition passes its outputs on through registers only. The mutant's
effect in shift mode, where it lets the gate close, is not judged by the
mutant check. The sign-off check still lists the survivor, because it
cannot take a proof of ours.

Not checked
-----------

Flat timing through both levels is not judged by sign-off, and the project's
own check measures it (``runs/own_checks.rst``). Density was not checked,
since no fill shapes are drawn. Equivalence and rtl compare with ``scan_en``
and ``test_mode`` low only, and the scan outputs are not compared. The
partition and the three SRAMs are black boxes in the top's DRC and LVS; the
partition passed both in its own run. Mutant survivor 16 is discussed in the
section on mutant survivors.
