Release 1.2 build
=================

The release build was a clean checkout of commit ``1a37a01`` in a folder
beside the specification's limits, with an empty ``build/``. It ran, one
after another:

#. ``make signoff SIGNOFF_FLAGS=--record`` (39 min 53 s, exit 0)
#. ``make handoff`` (26 s, exit 0)
#. ``make handoff-timing`` (14 s, exit 0)
#. ``signoff run signoff/tpg_partition.toml --release --out build/release/tpg_partition``
   and ``signoff run signoff/laholm_tpg.toml --release --out
   build/release/laholm_tpg``

Sign-off
--------

::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS laholm_tpg: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` was not applicable because ``--record`` wrote the figures to
``runs/signoff.csv``, which is committed since. The goals (``power_mw``
23.641 against 30 and 111.59 against 137 among them), worst paths and notes
are in ``runs/signoff_excerpt_1_2.rst`` (``make signoff-excerpt``). The
layouts and figures are those of the second run of ``runs/power_1_2.rst``;
only the mutant figures differ, since the ``threshold_writes`` case came in
between (partition 90.0% and 85% in control, against 86.7% and 80%).

Sign-off's mutant draws left survivors that no output can see, each proved
so by the own checks below: in the partition, 9 (a bit of the corrected
value's saturation constant), 20 (a datapath gate's enable stuck at 1), 25
(the memory's read enable held during tail writes), 102 (the memory gate's
enable stuck at 1), 104 (``candidate_3`` without its reset) and 106 (the
memory clock held on by ``access_d``); at the top, 15 (a datapath gate's
test enable inverted) and 100 (the candidate's threshold term stuck at 1).

Own checks
----------

::

    scan shift tpg_partition: 8 chains, 2581 flops, 483 cycles: PASS
    scan shift laholm_tpg: 39 chains, 12527 flops, 483 cycles: PASS
    reset X: 900 core cycles, reset released at cycle 20, 287 frames and 136 readout words, 0 cycles with an unknown output
    utilization: 53.6% with the reserve, 51.0% of the cells alone, target 53%
    channels: u_part0 to u_part1 15.12 um wide, 1514.88 um long
    hold area: 977 cells (901 sg13g2_buf_2, 76 sg13g2_buf_4), 9277 um2 of 363107 um2, 2.55% (limit 8%)
    hold area: 1338 cells (153 sg13g2_buf_4, 1185 sg13g2_buf_2), 12971 um2 of 256153 um2, 5.06% (limit 8%)
    insertion delay: worst through both levels 2.057 ns (limit 5.1 ns)
    check_approved: PASS, 53804 instances of 46 cells in build/checks/netlist/tpg_partition.final.v
    check_approved: PASS, 107565 instances of 46 cells in build/checks/netlist/laholm_tpg.final.v
    flat timing func slow_1p08V_125C: worst setup 1.341 ns, worst hold 0.330 ns
    flat timing func fast_1p32V_m40C: worst setup 3.168 ns, worst hold 0.113 ns
    flat timing shift slow_1p08V_125C: worst setup 6.506 ns, worst hold 0.330 ns
    flat timing shift fast_1p32V_m40C: worst setup 7.606 ns, worst hold 0.109 ns
    IR split: VDD 0.18% through both levels (limit 3.0%)
    IR split: VSS 0.15% through both levels (limit 3.0%)
    PASS mutant proof r_next_negative_bit19: outputs equal, k-induction depth 32, smtbmc z3, 254 s
    PASS mutant proof stored_next_saturation_bit1: outputs equal, k-induction depth 32, smtbmc z3, 269 s
    PASS mutant proof stored_next_condition_stuck: outputs equal, k-induction depth 32, smtbmc z3, 253 s
    PASS gate mutant proof datapath_gate_test_enable: outputs equal, k-induction depth 8, smtbmc z3, 294 s
    PASS gate mutant proof datapath_gate_enable_stuck: outputs equal, k-induction depth 8, smtbmc z3, 292 s
    clock cells: PASS
    clock cells: PASS
    lef pins: laholm_tpg: size, origin, 250 pins with their shapes and the OVERLAP outline equal; obstructions and antenna areas not compared
    PASS lane power proof: found, energy and cfg_rdata equal to release 7cfb59a's lane in every cycle, k-induction depth 4, smtbmc z3, 72 s
    PASS lane power proof candidate_stuck_high (expected to pass): ... 57 s
    PASS lane power proof clears_stuck_high (expected to pass): ... 46 s
    PASS lane power proof macro_gate_enable_stuck (expected to pass): ... 105 s
    PASS lane power proof read_gate_enable_open (expected to pass): ... 89 s
    PASS lane power proof product_gate_enable_run (expected to pass): ... 61 s
    PASS lane power proof ram_read_access_stuck (expected to pass): ... 76 s
    PASS lane power proof candidate_3_not_reset (expected to pass): ... 61 s
    PASS lane power proof access_clock_stuck (expected to pass): ... 62 s
    own checks: every check failed on its bad input

Every lane power proof line also names its assumptions: ``cfg_write`` in a
cycle is announced by ``cfg_write_next`` in the cycle before, scan_en is
low, the reset is asserted in the first step, inputs change at the rising
edge, the tail array is shared and written by release 1.1's lane with the
current lane's writes asserted equal, and twin multipliers are shared where
their operands agree. ``test-own-checks`` saw each check fail on its bad
input, the lane proof end undecided on the three copies whose qualification
is too strict, and the LEF comparison fail on a pin moved by 0.48 um.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` (37 files) and held the top's
abstract to release 1.0's::

    lef outline: laholm_tpg SIZE 2742.24 x 2109.24, notch (1644.96, 1368.36) to (2742.24, 2109.24) free of 327 shapes, OVERLAP 4971089.491 um2
    lef pins: laholm_tpg: size, origin, 250 pins with their shapes and the OVERLAP outline equal; obstructions and antenna areas not compared
    hand-off: tpg_partition: SIGNOFF PASS tpg_partition (signoff 1.6d, build/signoff/tpg_partition/report.json)
    hand-off: laholm_tpg: SIGNOFF PASS laholm_tpg (signoff 1.6d, build/signoff/laholm_tpg/report.json)

The manifest names the commit as ``1a37a01 ... with uncommitted changes``.
The one change was ``runs/signoff.csv``, written by ``--record``. The
folder's ``README.rst`` is ``doc/handoff.rst`` as of that commit, which
still described release 1.1's ECO folder; the document was brought up to
date afterwards. The partition's timing views were written one corner a
session, and the fast view's clock-to-output of ``cand_found[0]`` is
0.687 ns against 1.587 ns in the slow one.

``make handoff-timing`` timed the top in plain OpenSTA from the folder
alone, one mode and corner a session::

    handoff timing func slow_1p08V_125C setup 1.307 hold 0.365
    handoff timing func fast_1p32V_m40C setup 3.183 hold 0.105
    handoff timing shift slow_1p08V_125C setup 6.514 hold 0.287
    handoff timing shift fast_1p32V_m40C setup 7.583 hold 0.076

Against sign-off (func slow setup +1.361 ns, shift fast hold +0.092 ns) the
plain session reads 54 ps less setup and 16 ps less hold. The two read
different cell views, extractions and port references, as
``runs/handoff_timing.rst`` lists for release 1.0, and we did not split the
gap among them.

Release runs
------------

::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS laholm_tpg: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run took 4 min 19 s and the top's 6 min 55 s.
As before, the release runs leave the kit's extra DRC rules out, which the
whole runs of ``make signoff`` included.

Not run
-------

- Density rules, as for releases 1.0 and 1.1.
- A rebuild of releases 1.0 and 1.1 from their commits in this session.
