Saturating status counters
==========================

The interface specification (Register map) says that DROPPED, MARKED,
REFUSED and COLLISIONS stop at 16'hFFFF and that CLEAR zeroes them, keeping
an event of the CLEAR's own cycle. Until now no case drove any of them there,
so a counter that wrapped to 0 would have passed every bench run. We added
three cases that drive DROPPED, REFUSED and COLLISIONS past 16'hFFFF on the
top-level testbench, and a proof on the register map for all four counters,
which stands in for MARKED. The RTL, the model and the testbench were not
changed. Every run below is on the RTL of ``c6a5c07``.

Cases
-----

``make saturation-cases`` writes ``tests/cases/saturation`` from the model,
whose README gives the stimulus of each case. The generator steps the model
while it places commands, so each read lands on an exact count. It took
4 min 41 s for the three cases (77, 141 and 63 s).

=====================  ===========  ==============  =======================  ==========
Case                   Core cycles  Downlink edges  Events counted           16'hFFFE
                                                                             by cycle
=====================  ===========  ==============  =======================  ==========
dropped_saturation     208,084      69,351          66,536 accepts dropped   203,704
refused_saturation     442,708      147,546         66,536 reads refused     434,738
collisions_saturation  200,181      133,433         66,536 fast commands     196,808
                                                    collided
=====================  ===========  ==============  =======================  ==========

Each case reads its counter six times and writes CLEAR once. The cycles are
the arrival cycles of the commands, and the last row is what a counter that
wraps would return.

==================  ==========  ==========  ==========  ===========  =======  =======  =======
Case                16'hFFFE    16'hFFFF    one past    1,000 past   CLEAR    read 0   read 1
==================  ==========  ==========  ==========  ===========  =======  =======  =======
dropped             203,715     203,757     203,856     207,022      207,067  207,088  207,154
refused             434,797     434,893     434,989     441,683      441,788  441,809  441,878
collisions          196,816     196,854     196,891     199,923      199,946  199,964  200,001
reply               16'hFFFE    16'hFFFF    16'hFFFF    16'hFFFF              0        1
wrapping counter    16'hFFFE    16'hFFFF    0           16'h03E7              0        1
==================  ==========  ==========  ==========  ===========  =======  =======  =======

At the specified 40.08 MHz, one downlink byte arrives per crossing, so two
fast commands meet in one crossing only when the arrival phase slips across a
crossing boundary, which needs drift between the clocks. In a model run of
6,000 counter resets, one on every downlink edge with clk_dl 0.6% fast (half
period 12.4 ns, as in the hit counter cases), 36 collided in 5,963 crossings.
At that rate 65,536 collisions take about 33 million cycles. The collisions
case therefore runs clk_dl at 80.16 MHz (half period 6.238 ns). The interface's
rule for the arrival cycle holds for any ratio of the two clocks, and the
generator counted no command lost to a full FIFO. The other two cases run
clk_dl at its specified rate.

MARKED cannot be brought to 16'hFFFF in a bench run. A packet takes at least
10 cycles (three header words, six words of one frame and the idle cycle), so
65,536 marked packets need more than 655,360 cycles, where the testbench
holds 2^19 (524,288) for one case. Marked packets are also rare: a window
that reaches back before the first frame occurs only in the first 474
crossings after a core reset, which zeroes MARKED as well, and no frame is
overwritten before it is read unless the settings change while windows
wait.

Pass on rtl/, fail on a wrapping counter
----------------------------------------

``tests/wrap_counter.sh`` copies rtl/ and makes one counter wrap: the copy
gets a module ``event_counter_wrap`` without the stop at 16'hFFFF, and
``reg_map.v`` instantiates it for that counter alone. The script fails when
any of its edits is not made exactly once. ``make test-saturation-cases``
(``tests/run_saturation.sh``) builds the bench on rtl/ and plays the three
cases, then makes each wrapping copy, builds the bench on it and plays the
case of that counter. It requires the exact BENCH line, which the generator
predicts from the model's counts:

==========  =====================  ==================================================
Copy        Case                   Result (wall time of the run)
==========  =====================  ==================================================
rtl/        dropped_saturation     BENCH PASS (4 s)
rtl/        refused_saturation     BENCH PASS (7 s)
rtl/        collisions_saturation  BENCH PASS (4 s)
DROPPED     dropped_saturation     BENCH FAIL 2 mismatches, 0 failed checks (4 s)
wraps
REFUSED     refused_saturation     BENCH FAIL 70 mismatches, 0 failed checks (8 s)
wraps
COLLISIONS  collisions_saturation  BENCH FAIL 2 mismatches, 0 failed checks (3 s)
wraps
==========  =====================  ==================================================

The whole target took 1 min 6 s from an empty build folder, about 9 s of it
for each of the four Verilator builds. With the two proof targets below,
``make test-saturation-cases check-saturation-proof test-saturation-proof``
took 1 min 20 s. The mismatches are
the replies read after the wrap, for example in the dropped case::

    cycle 203940: mismatch: ... ro_data 0000, expected ... ffff
    cycle 207045: mismatch: ... ro_data 03e7, expected ... ffff

In the refused case, the 68 further mismatches are the answered reads of
REFUSED between the wrap and the CLEAR (16'h000B, 16'h0019, 16'h0028 and so
on, against 16'hFFFF).

We also ran the script once with the collisions case in place of the dropped
case on the DROPPED copy. The case passed there, and the script ended with
``SATURATION FAIL``. ``tests/wrap_counter.sh`` failed on a copy whose
``u_marked`` line had two spaces, and on an unknown counter name.

Proof on the register map
-------------------------

``scripts/checks/counter_saturation_proof.py`` checks reg_map against the
interface's rule at every edge of clk_core, for DROPPED, MARKED, REFUSED and
COLLISIONS:

- a counter at 16'hFFFF stays there unless a CLEAR applies at that edge or
  the reset is asserted;
- a CLEAR leaves 1 if the counter's event comes in its cycle, and 0
  otherwise;
- below 16'hFFFF the counter adds its event.

The check takes a CLEAR from the arrival register's inputs, two edges before
it applies, and not from the map's own decode. The event of REFUSED is the
map's refusal flag. All other inputs are free, the reset included, and clock
gates are modelled as the kit's cell. It is a k-induction (SBY, smtbmc on Z3,
depth 6, two steps a cycle), because no search from reset reaches 65,535
events.

=================================  =========================================================
Run                                Result
=================================  =========================================================
``make check-saturation-proof``    PASS, 1 s
``make test-saturation-proof``     each wrapping copy (DROPPED, MARKED, REFUSED, COLLISIONS):
                                   UNKNOWN, the saturation assert of that counter fails in
                                   the induction step, trace kept; a copy whose CLEAR drops
                                   the event of its cycle: FAIL from reset in step 5; depth 80
                                   with a 3 s time-out: TIMEOUT; no solver: ERROR; 16 s in all
=================================  =========================================================

An induction that fails leaves a trace from a state that the asserts allow,
which need not be reachable. Here that state has the counter at 16'hFFFF with
its event and no CLEAR. The third assert, proven on rtl/ and untouched by the
wrap edit, shows that the counter gets there from reset after 65,535 events,
and the three cases reach it on the RTL.

Model
-----

The model's register map stops all five counters at 16'hFFFF
(``saturating_add`` in ``model/tpg_model/regs.py``), so it needed no change.
The generator checks the model's DROPPED, MARKED, REFUSED and COLLISIONS
against its own count of their events at every core edge of every case, and
steps MARKED alone from 16'hFFFD with an event at every edge and a CLEAR:
16'hFFFE, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 1, 1. On a copy of the
model whose counters wrap, the generator stopped on both checks:

::

    NOT REACHED: MARKED in the model from 16'hFFFD, one event an edge, CLEAR:
        fffe ffff 0000 0001 0002 0001 0001, expected fffe ffff ffff ffff ffff 0001 0001
    AssertionError: collisions_saturation: COLLISIONS in the model is 0000 at core
        edge 196875, for 65536 events since the last CLEAR

Not run
-------

The three cases are not among sign-off's bench runs, which are all taken, so
sign-off's mutant check does not play them. They ran on the RTL only, not on
a netlist. MARKED is covered by the proof alone. No case places an event in
the cycle of a CLEAR of a saturated counter, which the proof covers for all
four counters.
