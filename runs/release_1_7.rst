Release 1.7 build
=================

Release 1.7 corrects the register map's upper bound on the trigger latency.
The bound of release 1.6 and before, ``L <= 475 - WB - 16w``, held only the
oldest frame of a window to an age of 511 when it is read. Frames are read
oldest first, one every 6 cycles, while the buffer takes one frame a
crossing, so the newest frame is read w - 1 crossings older than the
oldest. With a 15-frame window at L = 228 and an accept of delay 15 on every
crossing into a full queue, the newest five frames of most packets were the
ones written 512 crossings later, under the overwritten flag. The register
map now refuses L above ``476 - WB - 17w`` (``459 - 18 WB - 17 WA``), and
the plan's derivation, the interface, DR-13, the model and the unit tests
carry the same bound.

The change is in the top's register map alone. The top was laid out again
by the flow from its synthesis, on release 1.6's outline, pins and fill; no
ECO was made. The partition's RTL did not change, and its routed DEF is
release 1.6's to the byte. The top's flow also gained one step, which keeps
the buffers of the ``scan_en`` and reset trees within the spares' reach
(below).

The release build
-----------------

Release 1.7 is commit ``a4039e1``. A clean clone of it, with an empty
``build/``, ran these steps one after another:

==========================================  ==============
Step                                        Time
==========================================  ==============
``make signoff SIGNOFF_FLAGS=--record``     54 min 25 s
``make handoff`` (refused)                  50 s
``make handoff HANDOFF_UNSIGNED=1``         38 s
``make handoff-timing``                     11 s
``signoff run --release``, partition        5 min 7 s
``signoff run --release``, top              20 min 5 s
``make signoff-extra-rules-partition``      10 min 38 s
``make signoff-extra-rules-top``            15 min 32 s
``make fill-coupling``                      1 min 55 s
``make power-corners``                      46 s
``make metal-trial``                        9 min 9 s
``make metal-trial-signoff``                24 min 14 s
``make metal-trial-signoff``, ``--record``  25 min 40 s
``make metal-trial-signoff``, again         23 min 25 s
==========================================  ==============

A CI run of the project in another clone shared the machine for the first
ten minutes of step 1.

The routed DEFs have the hashes of ``runs/release_1_7_defs.sha256``
(partition ``7df4a69c...``, the same as release 1.6's, and top
``0e65eed6...``), which ``make check-routed-defs`` holds. A build of the
same sources in the working clone gave the same hashes before the release
commit recorded them.

Verdicts::

    SIGNOFF PASS tpg_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN laholm_tpg (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

The partition passes every check. The top is open on the 800 um window
rules alone, in the windows over the notch, which ``signoff/pending`` lists
as rows whose reasons start with 'tool:'. ``make check-notch-windows``,
which stands in for them, passed on the run's markers. Every own check
passed.

The release runs (``signoff run --release``), which allow nothing open::

    SIGNOFF PASS tpg_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL laholm_tpg (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The partition's release run passed. The top's failed on the notch windows'
AFil.g2 and M1Fil.h to M5Fil.h alone (6, 4, 5, 5, 4 and 4 markers), the
rules of the 'tool:' rows, which a release cannot leave open.

``make handoff`` refused the top, which is not SIGNOFF PASS, and ``make
handoff HANDOFF_UNSIGNED=1`` wrote the 37 files with each level's verdict
in the manifest. Timed from the hand-off alone (``make handoff-timing``)::

    handoff timing func slow_1p08V_125C setup 1.395 hold 0.354
    handoff timing func fast_1p32V_m40C setup 2.967 hold 0.102
    handoff timing shift slow_1p08V_125C setup 6.705 hold 0.354
    handoff timing shift fast_1p32V_m40C setup 7.681 hold 0.114

Tests of the bound
------------------

The top cases ``readout_full`` and ``rejected`` were built again from
``tests/gen_cases.py``. ``readout_full`` writes WINDOW 0x77 and L = 214,
then L = 228, which the register map refuses. Once the buffer has wrapped
it sends an accept of delay 15 on every downlink edge, with a read of
MARKED as every 2w-th command, so that the queue stays full and a reply
stands between every two event packets, at the bound of four window sizes.
Its labelled check holds every frame of every window against the frames
sent on ``trg_data``::

    WINDOW 77, L 214, 15-frame windows: 56 event packets, 47 back to back ..., each frame as sent, no flag,
      a reply between every two, the oldest frame out at most 490.3 and the newest at most 504.3 crossings after they were sent
    WINDOW 73, L 286, 11-frame windows: 60 event packets, 51 back to back ..., newest at most 504.3
    WINDOW 22, L 389, 5-frame windows: 70 event packets, 62 back to back ..., newest at most 504.3
    WINDOW 00, L 459, 1-frame windows: 111 event packets, 87 back to back ..., newest at most 504.3

``rejected`` refuses the first value above the bound and takes the bound
for the default, 15-, 11- and 1-frame windows, and a value that fits only
in its low nine bits, with REFUSED read after each write. Both cases pass
the bench on this RTL (sign-off's bench, coverage, mutants and gate-level
runs above) and fail on release 1.6's RTL: 1,992 mismatches in
``readout_full``, the first at the read-back of REFUSED after the write of
228, and 45 in ``rejected``, the first at the read-back of TRIG_LATENCY
after the write of 390. On a copy of the model with release 1.6's bound,
the same stimulus at L = 228 flagged 47 of 56 packets and lost 215 frames,
the first in the stream's tenth packet, as the fault was first reported.

``make test-frame-path-bound-sweep`` runs the frame path's model for each
of the 64 windows at its bound, with an accept of delay 15 on every crossing
and a reply offered whenever the reply buffer is free. No packet is flagged
and no frame lost, and the overwritten flag's prediction reaches 503 at
most. At release 1.6's bound the sweep fails at 21 windows (w of 10 and
up), with frames lost from w = 11 up, 448 of them at w = 15. The frame
path's unit test gained the same traffic as a kind of its own. CI runs both.

Spare reach at the top
----------------------

The first build of the new top failed ``make check-spares``::

    FAIL spare cells: logic cell scan_enable_delay_2 is 308.7 um from the nearest island cover16, beyond the reach of 300.0 um

The islands are placed before the clock stage builds the ``scan_en`` and
reset trees, whose buffers sit at the centres of their loads around the
empty hub. Ten such buffers lay between 263 and 309 um from their nearest
island, so release 1.6 had passed by a small margin. The top's clock stage
now moves any tree cell farther than 270 um from every island straight
toward the nearest one before legalization (``pull_into_spare_reach`` in
``flow/lib/scan_enable.tcl``). Fourteen cells moved, among them the root of
the ``scan_en`` tree, which had been placed over a partition at (879.7,
737.7) and left for legalization to push into the channel. In the release
build the farthest logic cell of the top is ``rst_src2_1_1``, 276.9 um from
island ``cover16``, and the partition's is ``hold3112``, 259.9 um from
``lane0_control``.

Figures against release 1.6
---------------------------

==========================================  ==================  ==================
Figure                                      Release 1.6         Release 1.7
==========================================  ==================  ==================
Setup, partition / top (sign-off)           +1.178 / +1.342 ns  +1.178 / +1.436 ns
Setup flat (own check)                      +1.241 ns           +1.241 ns
Hold fast, partition / top func / top       +0.118 / +0.099 /   +0.118 / +0.117 /
shift (sign-off)                            +0.099 ns           +0.122 ns
Hold slow, top func (sign-off)              +0.305 ns           +0.384 ns
Hold flat, fast corner (own check)          +0.099 ns           +0.122 ns
Reset recovery, top / flat (own check)      +5.989 / +5.853 ns  +5.978 / +5.978 ns
Reset assertion, flat output (own check)    +0.708 ns           +0.836 ns
Hand-off timing, shift fast hold            +0.081 ns           +0.114 ns
Power, partition / top (sign-off)           23.59 / 112.04 mW   23.59 / 112.02 mW
IR drop, top (sign-off)                     0.12%               0.09%
Hold-repair area, top (own check)           4.22%               3.66%
Placed cells, top                           15,638              15,556
Spare and tie cells, top                    1,066               1,103
Insertion delay through both levels         2.112 ns            1.945 ns
==========================================  ==================  ==================

The partition's figures are release 1.6's, since its layout is the same.
The flat setup slack stays on the partition's read-back from its address
register (``runs/release_1_6.rst``), 0.159 ns below release 1.5's. The top's
functional hold at the fast corner, +0.117 ns, is 3 ps below release 1.5's
+0.120 ns and 18 ps above release 1.6's.

The kit's extra rules
---------------------

``make signoff-extra-rules-partition`` passed (``PASS drc``, 3 of 3 items,
632 s). At the top (``make signoff-extra-rules-top``, 932 s) the run
counted only the notch windows, open as in the main run. Its marker file of
the extra rules (``extra5.lyrdb``) holds 8 M3.d markers, two on the east
edge of each partition copy at x = 1571.1 to 1571.6 um, 115.4 and 160.8 um
above the copy's origin. Release 1.6 had the same 8 and one M2.d. The
partition's own run of the extra rules has none; the shapes under these
markers were located but not read.

Coupling
--------

``make fill-coupling`` draws each level's fill as grounded metal and runs
the timing groups of sign-off on it, an estimate that overstates the
coupling of floating fill:

==========================================  ==================  ==================
Worst slack (ns)                            Without fill        Grounded fill
==========================================  ==================  ==================
Partition setup, func slow                  +1.178              +0.864
Partition hold, fast                        +0.118              +0.112
Top setup, func slow                        +1.436              +1.456
Top hold, func fast                         +0.117              +0.109
Top hold, shift fast                        +0.122              +0.109
==========================================  ==================  ==================

Power by corner
---------------

``make power-corners`` (the slow and fast figures are estimates on the
activity recorded at the typical corner):

===============================  ===============  =============  ===============
Level (mW)                       slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
===============================  ===============  =============  ===============
tpg_partition                    19.63            23.53          28.74
laholm_tpg, own cells and SRAMs  14.42            17.62          21.71
laholm_tpg with its partitions   92.94            111.73         136.67
===============================  ===============  =============  ===============

Metal trial
-----------

``make metal-trial`` ran on the release build's layouts (commit
``a4039e1``) and made one fix at each level from the spares alone, with the
trial GDS filled as the release's is. The partition's stage put
``spare_config_buf_2_0`` in ``net833`` on the path from lane 1's
``energy_s[3][4]`` to ``corr[48]`` (+1.133 to +1.161 ns extracted in the
flow), and the top's put ``spare_cover11_buf_8_0`` as a repeater in the 699
um net from ``u_output_sync`` to ``ro_data[1]`` (+1.590 to +1.627 ns). Three
nets were rerouted at each level, and no cell was added, removed, resized
or moved.

Both trials are judged by ``signoff/*_metal_trial.toml``, which include
the release configurations' checks (``signoff/LEVEL.common.toml``) and add
the frozen table and the trial's own goals (no cell added, removed, resized
or moved). The first run of ``make metal-trial-signoff`` gave::

    SIGNOFF FAIL tpg_partition_metal_trial (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL laholm_tpg_metal_trial (not signed off): 30 passed; failed: drc, record; not applicable: rebuilt, faults

``record`` failed because ``runs/signoff.csv`` had no rows for the trial
configurations, and the top trial's ``drc`` on the same 28 notch windows as
the release (6, 4, 5, 5, 4 and 4 markers), which ``signoff/pending`` listed
for ``laholm_tpg`` only. The pending list now holds the two 'tool:' rows for
``laholm_tpg_metal_trial`` too, with the same reason (committed after the
release commit and copied into the release clone for the two later runs),
and a run with ``SIGNOFF_TRIAL_FLAGS=--record`` wrote the trials' rows::

    SIGNOFF PASS tpg_partition_metal_trial: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN laholm_tpg_metal_trial (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record

The next plain run, with the rows in place, passed ``record`` at both
levels::

    SIGNOFF PASS tpg_partition_metal_trial: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN laholm_tpg_metal_trial (not signed off): 31 passed; open: drc; not applicable: rebuilt, faults

At both levels ``frozen`` passed (0 changes to the base layers, pins and
outline), the goals held ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 with ``nets_rerouted`` at 3, and
the worst slacks stayed at the release's (partition +1.178 / +0.118 ns,
top +1.436 / +0.117 ns).

After the release
-----------------

Commit ``77363ca`` corrected the interface (the lock after a core reset
ignores the first three ``clk_core`` edges; the command timing of word 0
and of a window leaving the queue), removed the old bound's sweep from the
plan, and corrected the comments on the clock-crossing bounds of the top's
func constraints; no constraint changed. The top's flow reads that file, so
``make check-routed-defs`` ran from a clean clone of ``77363ca`` (partition
and top laid out again): both routed DEFs kept release 1.7's hashes. No
sign-off was run on that commit.

What was not done
-----------------

- The top is not signed off: the 800 um window rules over the notch stay
  open as 'tool:' rows, and the release run fails on them (28 windows: 6 of
  Activ, 4, 5, 5, 4 and 4 of Metal1 to Metal5, one of Metal3 more than
  release 1.6).
- The flat setup slack, +1.241 ns, is still 0.159 ns below release 1.5's;
  the partition was not changed in this release (``runs/release_1_6.rst``).
- The top's functional hold at the fast corner, +0.117 ns, is 3 ps below
  release 1.5's +0.120 ns.
- The latency bound's derivation leaves margin: at the bound the model's
  overwritten prediction reaches 503, not 511. The bound was kept as
  derived and was not tightened to the model's figure.
- The reset tree pictures were not redrawn (they show release 1.5's trees
  for ``runs/reset_1_5.rst``). The routed picture of the top was redrawn
  from this build; the partition's is unchanged.
