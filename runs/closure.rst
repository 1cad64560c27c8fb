Closure on the frozen outline
=============================

The layouts signed off at ``4742e32`` were held to the frozen outline
(``runs/outline.rst``), given a post-route ECO stage (``runs/eco.rst``) and
handed off (``runs/handoff_timing.rst``). Four faults came up on the way,
and each was fixed at its cause: two in the flow and constraints, one in
the build's stamps, and one in the top's clock tree that the other fixes
brought out.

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

Stale placement of the top
--------------------------

The first clean build after these fixes gave a different top from the one
in the working build folder. The top's pdn, place, clock, detailed-route
and final stages read the partition's views, but their stamps did not hold
them, so the working build had kept a placement made against the old views
while the clean build placed against the new ones. Every stage of the top
now holds the views in its stamp (``f89fd67``), and a rebuild of the working
folder then gave the clean build's DEF of every stage.

Hold-repair area of the top
---------------------------

On the clean build of ``f89fd67`` both levels gave SIGNOFF PASS, but the
project's hold-area check failed at the top::

    hold area: 2258 cells (2097 sg13g2_buf_2, 161 sg13g2_buf_4), 21361 um2 of 262995 um2, 8.12% (limit 8%)

The clock stage alone put in 2,101 hold buffers, against 877 in the layout
signed off at ``4742e32``. Timing the clock stage's database before its hold
repair grouped the failing endpoints. Apart from the downlink inputs, which
failed before too, the new misses were between neighbouring registers of
the sorter and the frame queue, such as ``u_sorter.group_low[16]`` to
``u_sorter.list[32]`` (-0.111 ns), whose capture clock came 0.435 ns after
the launch. That capture clock ran through ``clkbuf_2_2_0_clk_core``
(0.256 ns, against 0.136 ns for its sibling), which drives the clock
buffer of the 512x64's early clock. With the memories left on their leaf
nets the same misses were gone, and the memory inputs failed instead. So
the pin that takes a memory's clock early, with its wire, slowed the trunk
buffer above it and skewed every register below that buffer.

Two changes followed, at the top only (the partition's memories take their
early clock through a cloned gate, and its layout did not change):

* Once a memory's clock pin is on its net up the branch, the net's driver is
  sized for the output arrival it had before (``restore_driver`` in
  ``flow/lib/clock.tcl``). ``clkbuf_2_2_0_clk_core`` became a ``buf_8`` and
  came within 1 ps of its old arrival. The 512x64's lead grew to 0.765 ns,
  which is above the plan's range of 0.5 to 0.7 ns, and the 512x32's is
  0.641 ns.
* The hold margin of 0.1 ns had been applied to every path, although it is
  meant for the memory inputs. The memories' clock pins now carry 0.07 ns
  more hold uncertainty during the repair, and every path gets 0.03 ns of
  margin, as the shift paths already did.

==========================================  ============  ============  =========
Top, clean build                            Hold cells,   Hold cells,   Hold area
                                            clock stage   final
==========================================  ============  ============  =========
Before (``f89fd67``)                        2,101         2,258         8.12%
Margin for the memories alone               2,080         2,190         7.82%
Both changes (``12c1d57``)                  1,674         2,035         7.24%
==========================================  ============  ============  =========

A third trial that sized the driver for each candidate net before choosing
one moved the 512x64 onto the 512x32's net and gave 8.25%, so it was not
kept.

Results
-------

The first column is ``make signoff`` at ``2a15171`` on the layouts of
``4742e32``, before any of these fixes. The second is the release build, a
clean checkout of ``f02d34e`` built and signed off by ``make signoff``
(``runs/release.rst``). The partition's layout and figures did not change.

=======================================  ===============  ===============
Top level                                Before           Release
=======================================  ===============  ===============
Setup, slow, func                        +1.467 ns        +1.398 ns
Hold, worst (shift, fast)                +0.066 ns        +0.069 ns
Timed endpoints                          12,963           13,459
Excepted endpoints                       4,262            4,320
Placed cells                             13,917           15,024
Hold-repair area                         3.72%            7.24% (2,035 cells)
Cell area                                252,116 um2      261,493 um2
Power, workload at typical               156.40 mW        156.80 mW
Static IR drop (VDD)                     0.112%           0.173%
Insertion delay through both levels      1.925 ns         1.953 ns
Verdict, own checks                      SIGNOFF PASS,    SIGNOFF PASS,
                                         all pass         all pass
=======================================  ===============  ===============

The top's hold-repair area more than doubled, and its placed cells grew by
1,107, because its tree now meets the partitions' real clock latency. It
stays within the 8% target, and the chip's placed cells are 104,916.

A whole run in between, at ``2a2b445`` on a top whose placement was stale
(above), failed only sign-off's record check, which compares a run's
figures with ``runs/signoff.csv``: the timed and excepted endpoints had moved
by more than its tolerance, as intended. The release run recorded the new
figures with ``--record``.
