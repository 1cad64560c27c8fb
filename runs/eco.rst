Post-route ECO
==============

Both levels now have an ECO stage between detailed route and the final
database. It reads ``6_route.odb``, extracts the routed wires with the flow's
own RC rules and times both modes (func and shift) at the slow and fast
corners, four scenes in all. Whatever fails is repaired with approved cells
and rerouted incrementally, and the stage writes ``7_eco.odb``, ``.def`` and
``.v`` with ``write_stage``, like the other stages. The final stage reads
``7_eco.odb``. The scripts are ``flow/tpg_partition/eco.tcl`` and
``flow/laholm_tpg/eco.tcl``, with the shared procedures in
``flow/lib/eco.tcl``. ``make eco-partition`` and ``make eco-top`` run the stage
alone, and ``make layout`` and ``make signoff`` run it on the way to GDS, on
the routing stages' eight threads.

How the stage works
-------------------

The extraction reaches the timer only through a SPEF file, so the stage writes
``7_eco_before.spef`` and reads it back before it counts anything. It then
counts five classes against the ECO margins: setup endpoints, hold endpoints,
and the slew, capacitance and fanout limits. Both margins are 0 ns by
default, which is sign-off's own criterion. ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` (in ns) raise them, and they are part of the stage's
stamp. When no class fails, the stage changes nothing and says so in the
first line of ``7_eco.rpt``.

When a class fails, one round of repair runs on the failing classes only, in
this order:

#. The fill is removed and an incremental global route is opened.
#. ``repair_design`` runs if a limit fails.
#. Setup is repaired by sizing alone (no buffering, buffer removal, cloning
   or pin swaps), and only if endpoints still fail, with buffering as well.
   Neither pass takes its last-resort changes to the clock tree.
#. Hold is repaired wherever it fails by now, also where setup repair broke
   it.
#. Every cell that was there before with its own master is locked around
   ``detailed_placement``, so only new and resized cells move, and each gets
   its own status back afterwards. The fill goes in again.
#. The wires of every net whose pins changed, or that touches a new, resized
   or moved cell, are destroyed. The incremental global route is closed and
   ``detailed_route`` wires those nets again.

The stage extracts and times again after each round, and runs up to three
rounds while each one lowers the count of violations. A class that still
fails then stops the flow with an error, after the report is written.

In every case the stage checks the placement and the clock cell rule of the
plan (Clocks and clock tree), with the clock stage's own
``check_clock_cells``. Clock nets may be driven only by ``sg13g2_slgcp_1`` and
by buffers and inverters of drive 4, 8 and 16. After a repair it also checks
the supply pins and the antenna rule, and it fails if the router leaves more
violations than detailed route left (the top's 61 between port pins and the
die's notch, which ``6_route_drc.rpt`` already holds). The make rule then runs
``scripts/check_approved.py`` on ``7_eco.v``, as ``check-approved`` does, so
a cell off the approved list fails the stage.

Two known hazards were checked. With several corners loaded,
a generated clock's latency mixes corners, but the four constraint files
create ``clk_core`` and ``clk_dl`` on their ports and no generated clock, so
the trap does not apply here. The stage never calls ``remove_buffers``, which
strips every buffer, the clock tree included, when it gets an empty list.

The report gives the worst setup and hold slack of each scene before and
after, the five classes before and after, and the changes. This is the start
of the report of the partition's trial with raised margins (see the trials
below)::

    tpg_partition ECO: repaired in 1 round(s)
    margins: setup 1.100 ns, hold 0.120 ns
    routing violations: 0 after the ECO, 0 after detailed route
    ...
    cells resized                     2
    cells inserted                  413
    nets rerouted                   759
      sg13g2_buf_2                  410
      sg13g2_buf_4                    3
    fill cells, old / new    1211 / 1020

The full report then lists each resized cell with its old and new master,
each inserted cell and each rerouted net.

On the present layouts
----------------------

``make layout`` at ``888b1a4`` ran the stage at both levels on the routed
databases of ``9ce3297``, and again at ``b8f3ad2`` after the repair settings
changed. Nothing failed at either level, so nothing was changed.

=================  ===================  ===================
Worst slack (ns)   tpg_partition        laholm_tpg
                   setup / hold         setup / hold
=================  ===================  ===================
func, slow         +1.005 / +0.247      +1.399 / +0.341
func, fast         +2.692 / +0.083      +3.078 / +0.110
shift, slow        +16.847 / +0.247     +6.508 / +0.099
shift, fast        +18.533 / +0.083     +7.581 / +0.021
Failing ends       0 / 0                0 / 0
Slew, cap, fanout  0, 0, 0              0, 0, 0
=================  ===================  ===================

The final DEF kept its hash at both levels:

=============  ========================  ========================
Level          ``final.def`` before      ``final.def`` after
=============  ========================  ========================
tpg_partition  ``29117f6435cafba7...``   ``29117f6435cafba7...``
laholm_tpg     ``f2faa834f1fe4298...``   ``f2faa834f1fe4298...``
=============  ========================  ========================

``7_eco.odb`` is byte for byte ``6_route.odb``, because with nothing to
repair the stage only reads, extracts and times, and the extraction goes to
the SPEF file and the timer rather than into the database. The final
database, netlist, SPEF and GDS of both levels and the partition's LEF and
Liberty views came out identical, so the abstract and every stage of the top
after it were not run again.

``signoff run --only slack,electrical`` on these layouts (``build/so_eco_part``
and ``build/so_eco_top``) gave::

    PASS  electrical   19 of 19 items passed, 30 s
    PASS  slack        42 of 42 items passed, 31 s
    figures: period_ns=8.3167 setup_slack_ns=0.97125 hold_slack_ns=0.11233
    SIGNOFF PARTIAL tpg_partition (not signed off): 2 passed; ...

    PASS  electrical   19 of 19 items passed, 22 s
    PASS  slack        45 of 45 items passed, 22 s
    figures: period_ns=8.3167 setup_slack_ns=1.4665 hold_slack_ns=0.065799
    SIGNOFF PARTIAL laholm_tpg (not signed off): 2 passed; ...

PARTIAL only means that the other checks were left out of these runs.

Trials of the repair path
-------------------------

``make eco-trial`` runs the stage on a copy of a level's routed database in
``build/eco_trial/<level>``, and builds nothing else, so the layout keeps its
own. Margins come from make's command line, and ``ECO_WEAKEN=paths`` or
``clock`` first weakens the partition's copy with
``tests/cases/eco/weaken.tcl``. ``paths`` puts every data cell on the three
worst setup paths at drive 1 (38 cells, 14 of them ``sg13g2_buf_1`` or
``sg13g2_inv_1``, which are off the approved list). ``clock`` makes the
``clk_core`` root buffer an ``sg13g2_buf_2``, an approved cell that the clock
rule does not allow. Both reroute what they touch. These trials ran at
``1e02a48``.

==========================================  ==============  ==================  ==========================================  ====================================
Trial                                       Failing before  Failing after       Changes                                     Result
==========================================  ==============  ==================  ==========================================  ====================================
partition, setup 1.1 ns, hold 0.12 ns       1 setup,        none                2 resized, 413 buffers (410 ``buf_2``),     passes, router clean, approved
                                            93 hold                             759 nets rerouted
top, hold 0.06 ns                           12 hold         none                153 buffers (131 ``buf_2``),                passes, 61 router violations as
                                                                                240 nets rerouted                           before, approved
top, setup 1.5 ns                           18 setup        14 setup            9 resized, 10 buffers, 26 nets rerouted     stops after round 2, which gained
                                                                                                                            nothing
partition, ``ECO_WEAKEN=paths``             8 setup         none                4 resized (``buf_1`` to ``buf_2``),         stage passes, then the approved
                                                                                6 nets rerouted                             list fails on 10 cells
partition, ``ECO_WEAKEN=clock``             none            none                none                                        stops on the clock cell rule
==========================================  ==============  ==================  ==========================================  ====================================

With raised margins the partition's slow setup went from +1.005 to +1.111 ns
and its fast hold from +0.083 to +0.141 ns. Setup was met by sizing alone,
and all 413 buffers are hold buffers. The top's 12 hold ends were all
shift-mode paths to ``scan_out`` ports, at +0.021 to +0.037 ns. The top's
1.5 ns setup margin cannot be reached, because the worst ends are the frame buffer's read
registers behind the SRAM (``u_frame_path.u_buffer.read_data``), so the stage
failed with ``ECO leaves failures after 2 rounds: setup ends``.

The weakened paths took the slow setup to -0.364 ns at eight ends, and four
resizes brought it back to +0.025 ns without a buffer. The stage left the
other weakened cells alone, since timing then met, and the approved-list
check of the make rule caught the ten that are off the list::

    check_approved: sg13g2_buf_1: 9 instances, removed (tpg_partition/hold4445, ...)
    check_approved: sg13g2_inv_1: 1 instances, removed (tpg_partition/_30870_)
    check_approved: FAIL, 10 of 53857 instances in build/eco_trial/tpg_partition/7_eco.v are outside the approved list

The weakened clock root still met timing (slow setup +0.974 ns, fast hold
+0.036 ns), and the clock check stopped the stage on it::

    1 clock nets driven by other cells, such as {clknet_0_clk_core (sg13g2_buf_2)}

A first weakening without the reroute left two nets open. The extraction
refused that layout, and the stage stopped before timing anything.

The DEFs before and after each passing trial were compared net by net. In
the weakened-paths trial exactly the six listed nets changed. In the margin
trials the router also moved the wires of 75 nets at the partition and 7 at
the top that the stage had not taken up.

Open points
-----------

- The stage times on the flow's extraction, one RC model for both corners.
  Sign-off reads the partition's setup 0.034 ns worse (0.971 against 1.005 ns)
  and its hold 0.029 ns better. At the top it reads setup 0.068 ns better and
  hold 0.045 ns better (0.066 against 0.021 ns in shift), so a 0 ns margin is
  pessimistic there but not at the partition's setup.
- The final stage and the abstract run the extraction but never read it
  back, so ``final.figures``, ``final.rpt`` and the partition's timing views
  are timed without it. At the partition, ``final.figures`` reads slow setup
  +1.690 ns and fast hold +0.051 ns, against +1.005 and +0.083 ns here. We
  left both scripts as they are. Changing the views would rebuild the top,
  and their effect on the top's timing was not measured.
- Hold repair goes well past the margin. In the top trial 153 buffers took
  hold to +0.110 ns for a 0.06 ns margin.
- The report lists the nets whose wires the stage took up, not those that
  the router moved on its own (see above).
- No layout has yet been changed by the stage in the default flow. A repaired
  final netlist would rest on sign-off's equivalence checks, since the
  project's own equivalence job covers the placed netlist only.
- A whole ``make signoff`` was not run. Only the slack and electrical groups
  were, on the unchanged layouts. No row was added to ``runs/runs.csv``.
