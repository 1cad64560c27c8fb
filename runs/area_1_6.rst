Release 1.6 partition area
==========================

Release 1.5 left the partition's starting utilization at 54.1% (54.05%) in
``make check-utilization`` and 54.04% of the frozen outline in the
floorplan's fit check, against 53% within the plan's one point. Release
1.4.1 had stood at 53.95% at synthesis. This record finds the area that
grew, and recovers area at the source of two groups of registers that
only repeated a sign bit. Synthesis settings, function, scan, spares,
clock gating and the layout reserve are as in release 1.5, and both checks
count as before.

Every synthesized figure below is the floorplan's count: registers as
their scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2), the synthesized
buffers left out. The percentage adds the 22,784 um2 that the fit check
reserves for the layout and the spares and divides by the 648,189 um2 of
free core.

What grew from release 1.4.1 to 1.5
-----------------------------------

``scripts/area_by_unit.py`` compares two netlists unit by unit. It gives
each gate to the unit of the nearest register or macro that it feeds. For
the partitions of release 1.4.1 (``9ac5b60``) and 1.5 (``4d17604``), both
lanes added together:

================================  =======  ==========  =======  =========  ============
Unit                              Logic    Inverters   Buffers  Registers  Change (um2)
================================  =======  ==========  =======  =========  ============
Partition ports and read-back     +167     -33         -34      -9         +91
Lane correction                   +29      0           -38      0          -9
Lane filter                       -44      +319        -76      +36        +236
Lane registers                    +4       +51         +16      +9         +80
Lane tail path                    +2       +69         +85      -36        +120
Lane and its gate                 0        -22         +24      0          +2
Reset copy (``u_reset``)          0        0           0        +64        +64
All                               +158     +385        -24      +64        +582
================================  =======  ==========  =======  =========  ============

Only two cells come from the change itself: the copy's flop (63.5 um2 as
a scan flop) and its bypass multiplexer (18.1 um2) in the read-back row.
The rest is spread over every unit that release 1.5 left unchanged, with
the filter's inverters the largest part. That is the synthesis's redraw
of unchanged logic. Any change of the source text draws the cells anew,
and one source gives areas about 500 um2 apart from one seed to the next.
``make synth-seed-spread`` draws the partition at sixteen seeds of one
revision:

===================================  ============  ============  =========  =================
Revision                             Seed 0        Mean of 16    Std. dev.  Range
===================================  ============  ============  =========  =================
Release 1.4.1 (``9ac5b60``)          326,902 um2   327,292 um2   550 um2    53.89% to 54.20%
                                     (53.95%)      (54.01%)
Release 1.5 (``4d17604``)            327,508 um2   327,613 um2   418 um2    53.94% to 54.17%
                                     (54.04%)      (54.06%)
===================================  ============  ============  =========  =================

Over sixteen seeds release 1.5 is 321 um2 larger, with a standard error
of about 170 um2, against 606 um2 at seed 0. The copy and its multiplexer
are 82 um2 of it. So the 540 um2 of the pending row was mostly the draw,
and release 1.4.1 itself stood within the spread of 54%. No setting of
the synthesis can take out a draw, and the two attempts of release 1.5,
which changed settings, moved the figure only by the draw (54.03% and
54.09%).

Registers that repeat a sign
----------------------------

Release 1.5's synthesis keeps every register of the source, so that
sign-off's register-by-register check of the RTL can pair them. A trial
that let synthesis drop registers equal to others from reset on took out
18 registers, all in the lane correction's pending corrections
(``pending1`` bits 39, 58 and 59, ``pending2`` and ``pending3`` bits 19,
38 and 39, in each lane). Each pending entry is a 20-bit sum of tail
products of 18 bits, and the entry that holds a single product, or two,
never needs more than 18 or 19 bits, so the bits above only copy its sign.

The filter's products hold the same kind of bit that no proof from reset
can find. A linearized sample is the difference of two 12-bit values,
shifted left by at most three, so it stays within +/-32,760, and a product
of such a sample and an 8-bit coefficient stays within +/-4,193,280. That
fits 23 bits, and the 24th bit of each of the ten product registers only
repeats the 23rd.

Commit ``2af9e88`` removes both at the source. Each pending entry is a
register of its own width (18, 19 or 20 bits by the number of products it
can sum) that is sign-extended where it is read, and each product register
keeps 23 bits. The function is unchanged in every reachable state. The
locked bench, coverage and mutants pass at both levels, and the
partition's unit test passes. The lane's proof against release 1.1's lane
(``make check-lane-power-proof``) pairs each released pending word with
the sign-extended entries and each released product with the 23-bit one.
It holds every linearized sample within +/-32,760 as an invariant, and
takes release 1.1's products as free values that a lemma, proved first on
a multiplier of the same widths, bounds to 23 bits, because the solver no
longer finished through the multipliers. One mutant of sign-off's draw
survives because of the change: a start that no longer clears the stored
values, now that the pending entries sit in blocks of their own. The same
proof shows it unobservable (``stored_clear_dropped``), and a start that
also keeps the hold-off fails it from reset.

Recovery, step by step
----------------------

Each step was built through the routed partition with the flow's own
timing (the ECO stage's report). Step 1 is a scratch build of commit
``2af9e88`` with release 1.5's filter, and step 2 is the commit itself.

==============================  ===============  ===============  ===============
Figure                          Release 1.5      1: pending       2: products
                                                 entries          (``2af9e88``)
==============================  ===============  ===============  ===============
Registers                       2,588            2,570            2,560
Synthesized, seed 0             327,508 um2      325,783 um2      324,335 um2
Fit check                       54.04%           53.78%           53.55%
Mean of 16 seeds                327,613 um2      326,081 um2      324,507 um2
                                (54.06%)         (53.82%)         (53.58%)
``make check-utilization``      54.05%           53.6%            53.5%
Spares placed                   598              487              561
Setup, slow corner (flow)       +1.060 ns        +1.070 ns        +1.133 ns
Hold, fast corner (flow)        +0.073 ns        +0.083 ns        +0.086 ns
Hold-repair area (flow)         8,446 um2        9,175 um2        8,842 um2
==============================  ===============  ===============  ===============

The spares follow the placement, since the islands are added until every
logic cell is within reach of one, so their count changes from build to
build. With release 1.5's 598 spares step 2 would count 53.6%. Both
figures are within 53.7% at seed 0, and of sixteen seeds of step 2 the
largest draw stays under 53.8%.

Other ways that were tried
--------------------------

These were run by hand on a scratch copy of the synthesis script and were
not taken:

- A build that weighs area over timing took 283 um2 off the mean of eight
  seeds of step 1's source, and nothing at seed 0, where the balanced build
  stood.
- A synthesis clock 0.7 ns longer than the constraints' took about
  1,100 um2 off the mean of eight seeds of step 1's source, but the spread
  hides it at any one seed, and the partition's internal paths, routed at
  +1.40 ns, would lose the margin that keeps them behind the port paths.
- A free period weighed against area built a faster and larger partition
  at each of nine weights on release 1.5's source (seed 0).
- Letting synthesis drop the 18 equal registers gave the same register
  count as step 1 on release 1.5's source, but sign-off's register check
  could then no longer pair the source with the netlist.
