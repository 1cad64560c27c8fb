Release 1.6 build
=================

Release 1.6 is a new revision of the base layers on release 1.5's frozen
outline, top pins, partition pins and fill. It recovers the partition's
area at the source of two groups of registers that only repeated a sign
bit (``runs/area_1_6.rst``), times the core reset's assertion through the
flops' clear-to-output arcs, and repairs the top's scan inputs for hold on
wires. This record gives the release build, its verdicts and its figures
against release 1.5.

The release build
-----------------

Release 1.6 is commit ``3e604ca``. A clean clone of it, with an empty
``build/``, ran these steps one after another, never side by side:

#. ``make signoff SIGNOFF_FLAGS=--record``: both levels from synthesis to
   filled GDS, ``signoff`` on both and the own checks.
#. ``make handoff``, which refused the layout because the top is not
   SIGNOFF PASS, then ``make handoff HANDOFF_UNSIGNED=1`` and ``make
   handoff-timing``.
#. ``signoff run --release`` at the partition and at the top, each with its
   own ``--out``.
#. ``make signoff-extra-rules-partition`` and ``make
   signoff-extra-rules-top``.
#. ``make fill-coupling``.
#. ``make power-corners``.

Every step ran once, in this order:

==========================================  ==============
Step                                        Time
==========================================  ==============
``make signoff SIGNOFF_FLAGS=--record``     65 min 5 s
``make handoff`` (refused)                  1 min 3 s
``make handoff HANDOFF_UNSIGNED=1``         47 s
``make handoff-timing``                     14 s
``signoff run --release``, partition        5 min 0 s
``signoff run --release``, top              18 min 25 s
``make signoff-extra-rules-partition``      8 min 36 s
``make signoff-extra-rules-top``            16 min 47 s
``make fill-coupling``                      3 min 35 s
``make power-corners``                      1 min 10 s
==========================================  ==============

A CI run of the project in another clone shared the machine for the first
ten minutes of step 1.

The routed DEFs have the hashes of ``runs/release_1_6_defs.sha256``
(partition ``7df4a69c...``, top ``60d4d4a6...``), which ``make
check-routed-defs`` holds. A build of the same sources in the working
clone gave the same hashes before the release commit recorded them.

Verdicts::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN laholm_tpg (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The partition passes every check, with its density rules and the kit's
main DRC and LVS on its filled GDS. The top is open on the 800 um window
rules alone, in the 27 windows over the notch (6 of Activ, 21 of Metal1
to Metal5, one fewer than release 1.5), which ``signoff/pending`` lists as
rows whose reasons start with 'tool:'. ``make check-notch-windows``, which
stands in for them, passed on the run's markers: all 27 overlap the notch
and hold their limit inside the outline.

The release runs (``signoff run --release``), which allow nothing open::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL laholm_tpg (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The partition's release run passed. The top's failed on the notch
windows' AFil.g2 and M1Fil.h to M5Fil.h alone (6, 4, 5, 4, 4 and 4
markers, the same 27 windows), the rules of the 'tool:' rows, which a
release cannot leave open.

The kit's extra rules
---------------------

``make signoff-extra-rules-partition`` and ``-top`` ran the kit's extra
rules once on each level's filled GDS. The partition passed (DRC PASS,
511 s). The top counted nothing but the 27 notch windows (DRC OPEN,
1,000 s). Its marker file of the extra rules also holds 8 markers of M3.d
and one of M2.d, which the run does not count because each lies inside a
copy of the partition, taken as a signed-off black box: the M3.d markers
3.3 um inside each copy's east edge, two a copy, and the M2.d marker 2.3
um inside ``u_part2``'s west edge. Release 1.5 had 13 such M3.d markers,
each the partition's own Metal3 at a via stack, which meets the rule with
the via cells' Metal3. This release's markers were located from the
marker file but their shapes were not read again. The partition's own run
of the same rules, which reads its via cells, passed.

Partition area
--------------

``runs/area_1_6.rst`` finds what grew from release 1.4.1 to 1.5 and gives
each recovery step. The copy of the reset's final stage and its bypass
multiplexer are 82 um2 of the 540 um2 that release 1.5's pending row
named, and the rest was the synthesis's redraw of unchanged logic, which
spreads by some 500 um2 between seeds of one source. The lane's pending
corrections now keep the 18, 19 or 20 bits that their sums reach, and the
filter's ten products 23 bits, which takes 28 registers and their logic
out. The floorplan's fit check gives 53.55% of the frozen outline and
``make check-utilization`` 53.5% with the layout reserve and 561 spares,
so the ``utilization`` and ``outline_fit`` rows left ``signoff/pending``.

Reset assertion
---------------

``make check-reset-assertion`` (RST-7) turns the timer's preset/clear arcs
on and times every path from a ``reset_stage`` copy's clock edge through
a flop's clear-to-output arc, in ``func`` at the slow corner, at each
level and flat. Before the arcs are enabled no such path exists (0 at each
level), so the check sees them take effect. Every SRAM pin, clock-gate
enable and output that the assertion reaches meets setup at the next
edge::

    level      endpoint kind            worst (ns)   count  at level  result
    partition  sram-pin                      0.300     146       146  PASS
    partition  clock-gate-enable             0.202      24        24  PASS
    partition  output-port                   0.910      47        47  PASS
    partition  flop-D-pin-in-reset          -0.234    2377         -  listed
    top        sram-pin                      4.562     120       120  PASS
    top        clock-gate-enable             1.419      20        24  PASS
    top        output-port                   0.862      57        90  PASS
    top        flop-D-pin                   19.379     232         -  listed
    top        partition-pin                 3.156     216         -  listed
    flat       sram-pin                      0.300     704       704  PASS
    flat       clock-gate-enable             0.202     120       120  PASS
    flat       output-port                   0.708      89        90  PASS
    flat       flop-D-pin-in-reset          -0.233   11462         -  listed

The excerpt leaves out the scan-data pins (+4.18 ns and more) and the
top's flops in reset (+0.459 ns). The worst partition paths run from the
copy through ``r_d``'s clear into the candidate comparison, which opens the
tail memory (``A_MEN``) and its clock gate. On release 1.5's layouts the
same check gave +1.239 and +1.179 ns there, so the margin moves with the
draw of that comparison. At the top 4 of 24 gate enables and 33 of 90
outputs, among them the scan outputs, are not reached by the assertion.
The 232 top data pins outside reset are the downlink FIFO's write side,
reached from the decoder's copy with +19.379 ns.
Flop data pins that the assertion reaches are listed and not held, because
the same tree holds those flops in reset at that edge; the worst,
-0.234 ns, ends at such a flop. ``make test-reset-assertion`` fails the
check on each bad input: a period 0.5 ns shorter than the worst SRAM
arrival, one core period on the net from the partition's copy to its tree,
the arcs left off, and session logs that lack the endpoint kinds line,
hold a line that no pattern reads, or are missing.

Scan-input hold
---------------

Release 1.5's smallest hold margin was ``scan_in[35]`` into its chain's
first flop ``u_frame_path.u_sorter.energy_q[9]``, in ``shift`` at the fast
corner (+0.029 ns in sign-off, +0.004 ns in the hand-off timing). The
clock stage adds the shift scenes after its last parasitic estimate, so
both of the top's shift-mode hold repairs ran without wires and never saw
the chain's first flop clocked 0.064 ns after the reference register. On
placement wires the path stood at -0.075 ns after the clock stage, and the
post-route ECO repairs only below zero. The global-route stage now repairs
shift-mode hold once more on global-route wires, with 0.03 ns more hold
uncertainty at the first flop of each top chain to cover the fill's
coupling (``flow/laholm_tpg/groute.tcl``). The partition's flow keeps the
same order and was left as it is.

In sign-off the top's worst hold in ``shift`` at the fast corner is now
+0.099 ns, on a path inside the frame path rather than at a scan input. A
short timer session on sign-off's netlist and fast SPEF of the top, with
the partition's shift view, gave the worst hold of each scan input (read
once, not a scripted check):

=================  ==================================================  ==========
Port               First flop of the chain                             Hold (ns)
=================  ==================================================  ==========
``scan_in[36]``    ``u_frame_path.u_buffer.read_data[0]``              +0.135
``scan_in[37]``    ``u_frame_path.u_buffer.read_data[15]``             +0.144
``scan_in[35]``    ``u_frame_path.u_sorter.energy_q[18]``              +0.151
``scan_in[34]``    ``u_frame_path.u_sorter.energy_q[4]``               +0.152
``scan_in[38]``    ``u_fifo.g_entry[0].word[6]``                       +0.164
``scan_in[33]``    ``u_frame_path.u_queue.store[5][17]``               +0.168
=================  ==================================================  ==========

The hand-off timing gives +0.081 ns in ``shift`` at the fast corner. On
release 1.5's partition the same change gave +0.109 ns in the flow's
routed timing and +0.125 ns with the fill grounded, with 90 hold buffers
more, and left every functional hold of the top within 1 ps.

Coupling (estimate)
-------------------

``make fill-coupling`` drew each level's own metal fill on the ground net
of a copy of its sign-off DEF and ran sign-off's parasitics, slack and
clock checks on it. The fill so counts as grounded metal, which overstates
the coupling of floating fill, and the top's run times the partitions
through their views, which hold no fill.

===============================================  ===================  ===================
Figure (ns unless given)                         Partition            Top
===============================================  ===================  ===================
Worst setup, func, slow: without / with fill     +1.178 / +0.864      +1.342 / +1.377
Worst setup, func, fast                          +2.846 / +2.773      +3.101 / not read
Worst hold, func, slow                           +0.319 / +0.346      +0.305 / +0.237
Worst hold, func, fast                           +0.118 / +0.112      +0.099 / +0.086
Worst hold, shift, fast                          +0.118 / +0.112      +0.099 / +0.086
Wire capacitance, slow (pF)                      164.3 / not read     157.0 / 190.2
===============================================  ===================  ===================

With the fill the partition's worst setup path becomes the read-back from
``cfg_addr_q[4]`` to ``cfg_rdata[10]`` (+1.242 to +0.864 ns), whose two
long wires gain the most, ahead of the configuration write into lane 0's
tail gate (+1.178 to +0.957 ns). The top's worst hold in both modes stays
``group_high[8]`` into ``trg_data[0]`` (+0.099 to +0.086 ns). Its scan
inputs are no longer among its worst holds, against +0.006 ns on
``scan_in[35]`` in release 1.5's estimate. The clock leaves gain 29.6% at
the top. The figures come from the log of ``make fill-coupling`` in this
build; cells marked not read were not taken from it.

Own checks
----------

Every own check passed. The new and changed ones gave:

- ``check-utilization``: 53.5% with the reserve and 561 spares, PASS.
- ``check-reset-assertion``: PASS at the partition, the top and flat.
- ``check-lane-power-proof``: the lane equal to release 1.1's with the new
  registers, and every power-only mutant, the start that no longer clears
  the stored values among them, proved.
- ``check-mutant-proofs``: the gate mutant proofs on the new registers.
- ``check-routed-defs``: both routed DEFs at the recorded hashes.

==========================================  ==================  ==================
Own check                                   Release 1.5         Release 1.6
==========================================  ==================  ==================
Flat setup / hold, ``func`` slow            +1.400 / +0.324 ns  +1.241 / +0.305 ns
Flat hold, ``shift`` fast                   +0.032 ns           +0.099 ns
Worst recovery, partition / top / flat      +6.073 / +5.960 /   +6.036 / +5.989 /
                                            +5.924 ns           +5.853 ns
Reset assertion, SRAM / gate / output       not timed           +0.300 / +0.202 /
(flat)                                                          +0.708 ns
Insertion delay through both levels         2.049 ns            2.112 ns
IR drop through both levels, VDD / VSS      0.18 / 0.16%        0.18 / 0.18%
Hold-repair area, partition / top           2.26 / 2.94%        2.39 / 4.22%
Partition utilization with reserve          54.1% (pending)     53.5%
Longest scan chain                          324 flops           321 flops
==========================================  ==================  ==================

Hand-off
--------

The hand-off holds 37 files, written with ``HANDOFF_UNSIGNED=1`` after
``make handoff`` refused the top's SIGNOFF OPEN, and its manifest names
each level's verdict. Both LEFs are the filled ones and their pins equal
release 1.5's. The plain OpenSTA timing from the folder alone::

    handoff timing func slow_1p08V_125C setup 1.303 hold 0.281
    handoff timing func fast_1p32V_m40C setup 3.068 hold 0.081
    handoff timing shift slow_1p08V_125C setup 6.744 hold 0.281
    handoff timing shift fast_1p32V_m40C setup 7.692 hold 0.081

Release 1.5's hand-off gave 1.373 / 0.332, 3.045 / 0.105, 6.736 / 0.152
and 7.676 / 0.004 ns. Its views and constraints differ from sign-off's,
so its hold figures sit some 0.02 ns under sign-off's.

Power by corner
---------------

``make power-corners`` (not run for release 1.5) gave the workload's
power by corner, in mW:

==============================  ==========  ==========  ==========  =========
Level                           slow        typical     fast        Sign-off
==============================  ==========  ==========  ==========  =========
One partition                   19.63       23.53       28.74       23.59
Top with its four partitions    92.95       111.75      136.68      112.04
==============================  ==========  ==========  ==========  =========

The slow and fast figures are estimates, since the workload's activity
was recorded once, at the typical corner. The typical figures lie 0.28%
and 0.26% under sign-off's. The fast figure, 136.68 mW, is now under the
137.0 mW that the goal sets at the typical corner (release 1.4: 138.47
mW).

Figures
-------

==========================================  ==================  ==================
Release build                               Release 1.5         Release 1.6
==========================================  ==================  ==================
Partition verdict / release run             PASS / PASS         PASS / PASS
Top verdict / release run                   OPEN / FAIL         OPEN / FAIL
Partition starting utilization              54.1% (54.04% at    53.5% (53.55% at
                                            synthesis)          synthesis)
Synthesized cells / registers, partition    19,606 / 2,588      19,201 / 2,560
Synthesized cells / registers, top          10,344 / 2,208      10,344 / 2,208
Placed cells, partition / top               23,643 / 15,311     23,206 / 15,638
Cell area, partition / top                  373,322 / 268,664   369,599 / 272,191
                                            um2                 um2
Worst setup, partition                      +1.009 ns           +1.178 ns
                                            (``cfg_write``      (``cfg_write``
                                            into lane 0's tail  into lane 0's tail
                                            gate)               gate)
Worst setup, top                            +1.414 ns (512x32   +1.342 ns (512x64
                                            SRAM read data)     SRAM read data)
Hold, partition, func slow / fast           +0.308 / +0.111 ns  +0.319 / +0.118 ns
Hold, partition, shift slow / fast          +0.308 / +0.111 ns  +0.319 / +0.118 ns
Hold, top, func slow / fast                 +0.385 / +0.120 ns  +0.305 / +0.099 ns
Hold, top, shift slow / fast                +0.188 / +0.029 ns  +0.305 / +0.099 ns
Hold, top, shift fast, with fill grounded   +0.006 ns           +0.086 ns
Hold-repair area, partition / top           2.26 / 2.94%        2.39 / 4.22%
Power, partition / top with partitions      23.90 / 113.13 mW   23.59 / 112.04 mW
Static IR drop, partition / top             0.08 / 0.10%        0.07 / 0.12%
Density, partition Activ / metals           37.0 / 39.5-49.2%   37.0 / 39.5-49.4%
Density, top Activ / metals                 38.3 / 42.7-52.5%   38.3 / 42.7-52.7%
Mutants caught, all / control, partition    90.0 / 85%          90.0 / 80%
Mutants caught, all / control, top          93.3 / 95%          93.3 / 90%
==========================================  ==================  ==================

What failed or went unchecked
-----------------------------

- The flat setup slack fell from +1.400 to +1.241 ns, 0.159 ns where the
  release was to give away at most 0.1 ns. The path is inside the
  partition, from ``cfg_addr_q[4]`` through a 13-gate read-back decode to
  ``cfg_rdata[10]``, with two 200 um wires on ``nor3_1`` and ``nand3_1``
  drivers, a draw of synthesis and placement that release 1.5 did not
  have. Two attempts did not mend it. A post-route ECO that held every
  partition path to +1.3 ns passed in the flow's own timing (+1.338 ns)
  but left the path at +1.242 ns in sign-off, since the flow's extraction
  reads these long wires about 0.3 ns faster than sign-off's, and a
  placement repair that split every wire over 150 um routed the path at
  +1.119 ns. Neither went into the release. The partition (+1.178 ns) and
  the top (+1.342 ns) each stay within 0.1 ns of release 1.5.
- The top's functional hold fell from +0.120 to +0.099 ns at the fast
  corner and from +0.385 to +0.305 ns at the slow one, on
  ``u_frame_path.u_sorter.group_high[8]`` into
  ``u_frame_path.u_formatter.trg_data[0]``. The scan-input repair does not
  touch that path: on release 1.5's partition the same change left every
  functional hold of the top within 1 ps. The rebuild places the top anew
  because the partition's timing views changed, and the hold repair keeps
  0.03 ns of margin, so release 1.5's figure on a path that it drew
  differently is not held.
- The top is SIGNOFF OPEN, not PASS, on the notch windows, so the hand-off
  was written with ``HANDOFF_UNSIGNED=1``.
- The partition's shift-mode hold repairs run without wires, as the top's
  did. Its shift hold is +0.118 ns, so it was left as it is.
- The partition's spares follow the placement: 561 here against 598 in
  release 1.5. With 598 the utilization check would count 53.6%.
- The assertion check starts at the copies' clock pins. The assertion of
  both reset ports reaches the flops asynchronously (RST-6), and paths
  from those ports through a clear arc are not timed.
