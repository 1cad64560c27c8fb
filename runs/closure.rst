Closure on the frozen outline
=============================

The layouts signed off at ``4742e32`` were held to the frozen outline
(``runs/outline.rst``), given a post-route ECO stage (``runs/eco.rst``) and
handed off (``runs/handoff_timing.rst``). Two faults came up on the way, and
both were fixed at their cause. ``make signoff`` was run before and after
the fixes on the same build folder.

Partition views without wires
-----------------------------

The partition's Liberty views were written from the routed partition with
its extraction, but the router's timer only sees an extraction made with
``-for_timing`` (or read back from its SPEF). The views were therefore timed
on the placement estimate of the wires, and so were the final reports of
both levels. The slow view put the partition's clock tree at 0.829 ns where
the extracted wires give 1.018 ns (``max_clock_tree_path`` of ``clk_core``
at the smallest transition), and the top's clock tree had been balanced
against the shorter figure. Sign-off times the layout flat, so it was not
misled, but the views are part of the hand-off and the top's tree was
built against them.

``flow/tpg_partition/abstract.tcl`` now extracts with ``-for_timing``, and
``final.tcl`` of both levels reads its SPEF back before the report. The
partition's layout is unchanged (same DEF), and the top was rebuilt from its
floorplan against the corrected views.

Untimed shift paths into the command FIFO
-----------------------------------------

The top's shift constraints held ``dl_data`` at 0, as the tester holds it
while shifting. The constant holds the enables of the command FIFO's clock
gates low, and the timer then takes the gated clocks as stopped, although
``scan_en`` is high at the gates' test inputs. The shift paths into those
registers (the FIFO words and some decoder registers) were not timed at all,
and neither the sign-off command nor the project's checks flagged them as
unconstrained. A plain OpenSTA session of the hand-off listed 233 of them.
Sign-off's count of timed endpoints shows the effect:

====================================================  ===========
Shift constraints of the top                          Timed ends
====================================================  ===========
``dl_data`` held at 0 (before)                        12,963
``dl_data`` free, without an input delay              13,451
``dl_data`` with the shift budget of 10 ns (after)    13,459
====================================================  ===========

The second line failed sign-off's constrained check (eight inputs without
an input delay), so the downlink inputs now get the shift budget of the
scan ports, counted from the mean ``clk_dl`` arrival. The limits give
``dl_*`` a budget in ``func`` only, so ``signoff/laholm_tpg.toml`` lists
the shift budget as the project's own, beside the specification's. Holding
the sample inputs at 0 leaves every register clocked, since freeing them
too only added their 105 ports to the count, so they stay held.

Results
-------

Both runs are ``make signoff`` in the same build folder, the first at
``2a15171`` on the layouts of ``4742e32``, the second at ``2a2b445`` after
both fixes, the ECO stage and the hand-off changes. The partition's figures
did not change.

=======================================  ===============  ===============
Top level                                Before           After
=======================================  ===============  ===============
Setup, slow, func                        +1.467 ns        +1.366 ns
Hold, worst (shift, fast)                +0.066 ns        +0.097 ns
Timed endpoints                          12,963           13,459
Excepted endpoints                       4,262            4,320
Placed cells                             13,917           13,774
Hold-repair area                         3.72%            3.32% (889 cells)
Cell area                                252,116 um2      250,824 um2
Power, workload at typical               156.40 mW        156.69 mW
Static IR drop                           0.112%           0.159%
Insertion delay through both levels      1.925 ns         2.002 ns
Verdict                                  SIGNOFF PASS     every check but
                                                          record passed
=======================================  ===============  ===============

The second run's top failed only sign-off's record check, which compares
the run's figures with ``runs/signoff.csv``: the timed and excepted
endpoints had moved by more than its tolerance, as intended. Every own
check passed in both runs.
