Laholm-TPG design review
========================

DR-1 to DR-10 are faults found in the plan against the statement of work
before any design work. Each was shown with a concrete failing case, and the
plan was changed as stated. DR-11 onwards came from a second reading of the
plan, in which nothing was run, and are entered the same way; each was then
tried on the design with the bench run named. The design now handles them as ``doc/interface.rst`` specifies. The
last column names the bench run (``tb/laholm_tb.sv`` with ``+test=NAME``) or
the run record that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The buffer was addressed by crossing number. With a counter reset at
       crossing 1000 and a trigger latency of 100, the accept for crossing
       950 resolves to number 4038 after the reset and reads address 454,
       which holds crossing 966. Frames written after the reset also
       overwrite frames less than 512 crossings old.
     - The buffer is written at a free-running 9-bit pointer that a counter
       reset never loads, and accepts are resolved by crossings counted in
       the input stage.
     - ``+test=counter_reset``, with accepts whose target lies before a counter
       reset, and an accept on each of the 16 crossings after one.
   * - DR-2
     - high
     - A fast command reaches the core in one of two cycles. When the two
       straddle a crossing boundary, which happens on about one chip in
       three, a counter reset numbers the crossings one apart from chip to
       chip or from orbit to orbit.
     - The arrival phase of each fast command is kept in ``STATUS``, and
       ``CMD_OFFSET`` (0 to 2 cycles) is set per chip so that both arrival
       cycles give the same crossing.
     - ``+test=cmd_offset``, with fast commands within 300 ps of a core edge in
       every phase of a crossing, at each offset.
   * - DR-3
     - high
     - A downlink reset alone cleared the write pointer from Gray 0101 to
       0000 while the core ran. The core's synchronizer could catch 0100
       and replay an entry pushed eight commands earlier, or count 11
       entries.
     - The pointers and their synchronizers are cleared only while both
       domains are in reset. A reset of one domain alone stops that side's
       transfers, and after a core reset the core discards the entries by
       stepping its read pointer one Gray step at a time. The minimum reset
       lengths cover the synchronizers and this discard.
     - ``+test=reset_core``, ``+test=reset_dl`` and ``+test=reset_both``,
       with each reset in each cycle around a pointer update, both together, and
       commands on each downlink edge after the release.
   * - DR-4
     - high
     - With a trigger latency of 480, a five-frame window and eight accepts
       on consecutive crossings, the frames of the fifth packet onwards had
       been overwritten before they were read. They went out under the old
       header without a flag.
     - The specification derives the largest and the smallest latency, the
       register map refuses values outside them, and every frame read is
       checked (by age since DR-14).
     - ``+test=readout_full`` at the largest latency with a full queue, and
       ``+test=rejected`` for the refused values. No bench run forces an
       overwritten frame yet, because legal settings cannot reach one.
   * - DR-5
     - medium
     - A stopped lane's clock was gated, so a tail memory write was lost and
       its read-back never returned. A lane stopped just after a found pulse
       kept reporting that pulse on all three of its channels.
     - The SRAM, its port registers and the read-back path have their own
       clock gate, enabled while the lane runs or an access is pending. A
       stopped lane's found flag is forced low from an ungated flop. A
       restart clears the pending corrections and the filter history and
       holds off decisions until the history is full.
     - ``+test=lane_stop``, with stops around a found pulse, tail memory write
       and read-back on the stopped lane, and a restart.
   * - DR-6
     - medium
     - With a negative first tail coefficient, a pulse at crossing m-2 lifts
       the value of m-1. That crossing can then be found with its energy and
       tail address taken from the value before the correction, and the
       model and the RTL can disagree.
     - The first coefficient is unsigned, and the energy and tail address
       are taken from the value before its correction. The model does the
       same and asserts that no found pulse had a nonzero correction of its
       own value.
     - Model assertion, and ``+test=close_pulses`` with pulses one to four
       crossings apart.
   * - DR-7
     - medium
     - Side by side, the two buffer SRAMs need 1,201 um, more than the hub's
       width. Stacked with both pin edges north, the lower one's pins face
       the back of the upper one.
     - The 512x64 is flush with the hub's south edge, mirrored so that its
       pins face north. The 512x32 sits above its west end with its pins
       facing south, and a band of 60 to 80 um between them holds the shared
       registers and hold buffers.
     - Floorplan script and the CI floorplan check (orientations, band), and
       the placed picture in runs/.
   * - DR-8
     - medium
     - The 69 east-side nets of ``u_part3`` and the 27 readout and downlink
       nets shared a 40 um strip, about 97% of the global router's capacity
       there.
     - Strip s is 70 um wide. The partition's east pins sit low on its edge,
       and the readout, downlink and ``clk_dl`` pins are at the foot of the
       neighbour's west edge, so their nets leave the strip at once.
     - Global-route congestion report of the top, with strip s named in the
       run record in runs/.
   * - DR-9
     - medium
     - The plan added 1,100 cells a partition for each step of TAIL_LEN. The
       coefficient bits are 48, 60, 60 and 63 for TAIL_LEN 4 to 7, so above
       5 a step adds only 300 to 400 cells.
     - The partition is synthesized at each TAIL_LEN from 4 to 7, and
       TAIL_LEN is chosen from that table. A count still off target is
       reported, never padded.
     - Run record in runs/ of the four syntheses and the chosen value.
   * - DR-10
     - medium
     - SRAM input hold is about 1.0 ns at the slow corner against 0.3 ns from
       the driving flop, so every SRAM input pin needs six or seven
       ``sg13g2_buf_2``. That is about 900 cells a partition that the size
       estimate left out.
     - Each SRAM's clock pin is taken 0.5 to 0.7 ns ahead of its port
       registers, hold is repaired at both corners, ties are shared, and
       these cells are counted before the outline is sized.
     - Hold-repair area script at each level after the first routed run, and
       the cell count used for the outline.
   * - DR-11
     - high
     - An accept named its crossing by the four low bits of the crossing
       number, matched against a history of the last 16 crossing numbers.
       After a counter reset two entries of that history can match.
       With a counter reset after crossing 0x030 the history holds 0x02F,
       0x030, 0x000 and 0x001, and a late accept for 0x030 also meets 0x000.
     - The accept carries its delay d (0 to 15) instead. The requested
       crossing is found by counting back L + d crossings on the input
       stage's own index, which a counter reset does not touch.
     - ``+test=counter_reset``, with accepts of delay 15 and 3 on each crossing
       after a counter reset, and accepts that reach back across one.
   * - DR-12
     - high
     - A reset of one domain alone cleared that side's write request
       asynchronously. Inside the setup window of the pointer that stays out
       of reset, the binary count and its Gray copy could take different
       values, and old entries were replayed.
     - For one domain alone the assertion is synchronized. The pointer's
       enable is blocked from a flop first and the rest of the domain is
       cleared one edge later. The asynchronous pointer clear is kept for
       both resets together.
     - ``+test=reset_core`` and ``+test=reset_dl``, with each reset alone, at its
       minimum length, asserted in each cycle around a pointer update.
   * - DR-13
     - high
     - The largest trigger latency left out late accepts and register
       replies. At the old bound of 420 with a five-frame window, an accept
       delayed by 15 crossings asks for an oldest frame 437 crossings old,
       then waits behind eight packets of about 10.7 crossings each and is
       read at an age of about 522, after it was overwritten. The next
       bound, L <= 475 - WB - 16w, held only the oldest frame to an age of
       511. At w = 15 and L = 228, with an accept of delay 15 on every
       crossing and a reply between packets, the newest frame was read at an
       age of about 525, and frames R + 3 to R + 7 were the ones written 512
       crossings later.
     - The bound counts 15 crossings of accept delay, one reply between
       event packets, and the reading of the window, whose newest frame is
       read w - 1 crossings older than its oldest: L <= 476 - WB - 17w (389
       for a five-frame window, 214 for fifteen frames).
     - ``+test=readout_full`` at the bound for several window sizes, 15
       frames among them, with delay 15 on every crossing, a full queue and
       a reply between packets, every frame checked against ``trg_data``
       and no overwritten flag; ``+test=rejected`` refusing the first value
       above the bound and taking the bound itself.
   * - DR-14
     - medium
     - Each frame read was checked against the crossing number it should
       carry. When a window spans a counter reset, the numbers jump to 0, and
       good frames were marked as wrong.
     - Overwriting is detected by age. The extended crossing index of the
       window is saved with each accept and compared with the frame count
       when the frame is read.
     - ``+test=counter_reset`` with counter resets inside the windows of
       queued accepts.
   * - DR-15
     - high
     - After a core reset, an accept whose window reached back before the
       reset returned frames left in the buffer from before it as valid
       data.
     - Frames written since the core reset are counted with a saturating
       counter. A requested frame before them is sent as zero words and the
       packet gets the missing flag.
     - ``+test=readout_full`` with accepts after a core reset whose windows
       reach back before the first frame.

Release 1.1 ECO plan
--------------------

The ECO plan for the hit counter (``doc/eco_plan.rst``) was reviewed in the
same way, by a reviewer who had only the interface specification, the plan
and the ECO plan. ECO-1 to ECO-11 are its findings. Where a finding rests on
a reading of the plan that the design does not share, the fix column says
so and names the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - high
     - The plan ORs the counter into the reply register's D input whenever
       the staged command reads 8'h0E or 8'h0F. If the register holds its
       value through a mux (D = Q), a read of HIT_COUNT refused while a
       TRIG_LATENCY reply waits would OR 16'h0013 into the waiting 16'h0064
       and send 16'h0077.
     - No change to the design. A refused read is staged as a refusal, and
       the staged read that enables the OR is set only for an accepted read,
       which always loads the reply register. The ECO plan now says so.
     - Equivalence of the ECO netlist with the patched RTL (sign-off
       ``equiv`` and ``rtl``, and ``make equiv-eco``), which covers refused
       reads; bench runs with refused reads of the new addresses.
   * - ECO-2
     - medium
     - A leaf buffer hung on a net below a clock gate gets no edges when
       that gate's enable is low, so the counter would miss frames.
     - The ECO stage follows each new leaf's feed back to ``clk_core`` and
       stops unless every driver on the way is a buffer or inverter.
     - ECO stage log (``clock: ... below 7 buffers from clk_core, no
       gate``); sign-off ``clocks`` on the ECO configuration.
   * - ECO-3
     - medium
     - Released nets that gain a pin, and the clock nets that feed the new
       leaves, change released timing, while repair may not touch released
       cells. A released hold path with a few picoseconds of slack could
       fail.
     - Released figures are timed before and after the ECO on extracted
       wires, and the stage stops if any endpoint fails. Worst hold moved
       from 0.100 to 0.103 ns (func, fast) and from 0.048 to 0.045 ns
       (shift, fast).
     - ``8_hit.rpt`` of the ECO stage; sign-off ``slack`` on the ECO
       configuration; the own flat timing on the ECO top.
   * - ECO-4
     - low
     - The hit map lies 480 to 1,280 um from the register map, and the
       select lines from HIT_SELECT cross that distance too, so the
       counter's path could take about 1.5 ns of wire against 1.87 ns of
       estimated slack.
     - The cells are placed at the centre of their connections, which put
       the counter between the two regions. The new paths are timed with
       the rest.
     - Sign-off ``slack`` on the ECO configuration (``runs/eco_hit_counter.rst``).
   * - ECO-5
     - low
     - One new buffer cannot carry the scan enable to 21 flops under the
       fanout limit of 8.
     - The scan enable is taken from released scan-enable nets that drive
       fewer than 8 pins, nearest first, with no new buffer.
     - Sign-off ``electrical`` (fanout) on the ECO configuration.
   * - ECO-6
     - low
     - The chain links into and out of the new flops run between different
       leaf buffers, and the plan listed only functional hold paths.
     - Hold repair in the ECO stage covers both modes' scenes.
     - Sign-off ``slack`` (shift mode) and the own scan shift check on the
       ECO top.
   * - ECO-7
     - low
     - With as many repair cells as ``cells_added`` allows, the rerouted
       nets would exceed the ``nets_rerouted`` goal of 400.
     - None. The goals stand as set before the first run; the run added 173
       cells and rerouted 247 nets.
     - Sign-off ``goals`` on the ECO configuration.
   * - ECO-8
     - low
     - Fill is removed and placed again, so a frozen placement that counts
       fill would fail.
     - The frozen placement check leaves fill aside. An exception for fill
       was tried and refused by sign-off as matching no change, and was
       removed.
     - Sign-off ``frozen`` on the ECO configuration.
   * - ECO-9
     - medium
     - Equivalence holds the scan enable low, so a wrong scan-enable or
       chain connection would pass it.
     - The own checks run on the ECO top as on release 1.0's: scan shift
       through all 39 chains, four-state reset, approved list.
     - ``make eco-own-checks``.
   * - ECO-10
     - low
     - The patch is a module of its own, so its flops would not match the
       RTL's register names.
     - The inserted flops take the names that synthesis of the patched RTL
       gives (``u_regs.hit_count[i]``), and the comparison is flat.
     - Sign-off ``equiv`` and ``rtl`` on the ECO configuration.
   * - ECO-11
     - low
     - HIT_SELECT values 24 to 31 must select no channel, which the
       planned select logic did not state.
     - The patch reads the hit map widened with 8 zero lines, as the RTL
       does.
     - Bench run with channels 24 to 31 selected; equivalence.

Release 1.2 power plan
----------------------

The Power section of the plan (``doc/plan.rst``) was reviewed by a reviewer
who had only the interface specification and the plan. PWR-1 to PWR-5 are
its findings. Cases that it worked through without a fault were threshold
equality, ties with the previous and the next value, negative and saturated
values, a value that qualifies only through a pending or first-coefficient
correction, a gain switch, the first candidates after a lane start, a stop
and restart and a core reset, changes of the other channel registers while
the lane runs, tail memory loading and read-back on a stopped lane, the
tail rejection flag, and the new gates in scan shift and capture.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - PWR-1
     - high
     - THRESHOLD lowered from 1000 to 100 while the lane runs, with r = 500
       rising above the previous stored value 200. The plan said a write
       "at the partition's input register" lets the threshold test through,
       which misses a strobe that is on the partition's port in the
       candidate's own cycle: the candidate fails against 1000, the decision
       two cycles later passes against 100, and the pulse is found with
       another candidate's energy and products.
     - The design takes that strobe from the partition's ``cfg_write`` port
       itself (``cfg_write_next``), beside the lane's own bus, so both
       alignments that can change the threshold between candidate and
       decision let the test through. The plan now gives the timing of both.
       The reviewer had placed the candidate one cycle earlier, at the
       energy's cycle, and so counted a third alignment, which does not
       occur.
     - ``+cases=regress +test=threshold_writes``, both alignments on every
       lane, which fails on copies without either strobe; Z3 proof of the
       lane against release 1.1's lane with configuration writes free in
       every cycle (``make check-lane-power-proof``), which ends undecided on
       those copies; model assertion that every found pulse was a
       candidate, on every case.
   * - PWR-2
     - low
     - The plan's scan section said the new gates open "for a candidate or a
       tail command". A refused tail read on a running lane in a
       candidate's cycle would then replace that candidate's tail word.
     - Only a tail command on a stopped lane opens the memory, as in release
       1.1. Both sections now say so.
     - ``+test=rejected`` (tail access on a running lane); Z3 proof.
   * - PWR-3
     - low
     - The memory's new clock gate adds a gate delay to the SRAM clock and
       eats into its 0.5 to 0.7 ns lead over its port registers (DR-10),
       which would cost one hold buffer per SRAM input for each 0.13 ns
       lost.
     - The flow copies the memory's own gate higher in the tree, as it did
       the branch's gate. The leads as built are 0.596 and 0.623 ns.
     - Partition clock stage report; hold-repair area check.
   * - PWR-4
     - low
     - The interface gave the threshold compare as "unsigned, zero
       extended". Read for m, a value m = -1 would be a pulse in release
       1.1 and not a candidate in release 1.2.
     - The interface now says that the compares are signed, with THRESHOLD
       zero extended, so a negative m is never a pulse, as both releases
       build it.
     - Z3 proof; ``+test=close_pulses`` (saturation in both gain ranges).
   * - PWR-5
     - low
     - The plan gave 157.0 mW for release 1.1 and a table summing to
       156.8 mW, and its partition estimate did not match the measured
       23.6 mW without saying why.
     - The plan now names the ECO layout's 157.0 mW and the folded design's
       156.8 mW, and says where the further saving comes from. The top's
       figure is taken from its sign-off run.
     - ``runs/power_1_2.rst``.

Release 1.3 spare plan
----------------------

The Spare cells section of the plan was reviewed by a reviewer who had only
the specification, the plan and the floorplan pictures with the islands.
SPR-1 to SPR-20 are its findings, with what we changed. Cases that it worked
through without a fault were the coverage radius measured on the pictures,
the island's area and cell count, the approved list, tie isolation, the
spare flops through the tree, legalization and hold repair, the spare
buffers unused on ties, the utilization margin, power, four-state
simulation, reset values of 1 through inverters, scan after a stitched fix,
fixes that are pure rewires, boundary fixes with a register workaround, one
layout for four partition instances, and strip s.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SPR-1
     - high
     - A wrong select in one compare-exchange of the sorter needs a MUX2
       for each of an entry's 15 bits. An island had 2, and only one
       island lay within 300 um of the inner corner.
     - The sorter's island holds 16 MUX2 and 2 XOR2. The plan says that a
       change to the whole network is beyond the spares.
     - Spare check on the final top (the sorter row of its table).
   * - SPR-2
     - high
     - The downlink decoder had no island and the chip one ``clk_dl``
       spare flop, so neither a decoder state bit nor a synchronized flag
       into ``clk_dl`` could be made.
     - A decoder island inside the ``clk_dl`` logic with three ``clk_dl``
       flops, and two flops on each clock in the FIFO's island.
     - Spare check (spare flops by clock); insertion-delay check.
   * - SPR-3
     - medium
     - A new bit of a lane's per-channel setting takes three flops and five
       MUX2, more than a control island held.
     - Each lane's control island holds three flops and five MUX2.
     - Spare check on the final partition.
   * - SPR-4
     - medium
     - A saturating counter that wraps needs a 16-bit all-ones detect, far
       beyond an island, and the bench saturates only MARK_ERRORS and
       HIT_COUNT.
     - The plan lists it as beyond the spares. Release 1.4 drives
       DROPPED, REFUSED and COLLISIONS past 16'hFFFF in
       ``tests/cases/saturation`` and reads each at FFFE, FFFF, one and
       1,000 events past, after CLEAR and after one more event. MARKED
       cannot get there within the bench's 2^19 cycles, so a k-induction
       proof on the register map covers all four counters.
     - ``make test-saturation-cases`` (each case fails on a copy whose
       counter wraps) and ``make check-saturation-proof
       test-saturation-proof`` (``runs/saturation.rst``), both in CI.
   * - SPR-5
     - medium
     - An off-by-one in the readout's window, age or latency-bound
       arithmetic takes 10 to 20 gates, and a wrong refusal bound has no
       register workaround.
     - The plan lists these as beyond the spares, with the workarounds
       that exist (``TRIG_LATENCY``, ``CMD_OFFSET``, ``THRESHOLD``).
     - ``+test=readout_full`` and ``+test=rejected`` (bounds); no new case.
   * - SPR-6
     - medium
     - The plan's 0.2 to 0.3 ns for a fix assumed a buffer drove the wire.
       Drive-1 spares take 0.5 to 0.8 ns into 300 um, and the tap loads the
       driver of the tapped net as much again.
     - The plan gives about 1 ns at full reach and half that within
       150 um, and names the spare ``buf_4`` for tight paths.
     - Metal-only trial (``runs/metal_trial_1_3.rst``). No timing what-if
       at every island was run.
   * - SPR-7
     - medium
     - A reset, ``scan_en`` or clock leaf that drives eight loads breaks the
       fanout limit with a ninth, and an island has two data buffers to
       split leaves with.
     - Rule in the plan: split the leaf with a spare buffer first.
     - Open: no check of leaf fanout near the islands.
   * - SPR-8
     - medium
     - A gated leaf needs a clock gate, and the island had none.
     - Every unit island but the decoder's holds one ``sg13g2_slgcp_1``,
       its clock pin tied low with its other inputs.
     - Spare check (clock gates counted, inputs tied).
   * - SPR-9
     - medium
     - A spare ``buf_8`` put in front of one sink of a full leaf delays it
       by 0.1 to 0.25 ns against its chain neighbour, which breaks hold in
       shift mode.
     - Rule in the plan: move a whole group of sinks with their chain
       neighbours.
     - Open: no hold what-if was run.
   * - SPR-10
     - medium
     - Islands beside the SRAM pin edges and in the band between the frame
       SRAMs sit under the busiest routing, and nothing keeps tracks free
       over them.
     - None in the layout. The trial rerouted its nets to its spares.
     - Metal-only trial; a congestion report by island was not run.
   * - SPR-11
     - medium
     - A 300 um fix wire into a NAND2 input can break the antenna rule, and
       a diode is a base-layer change.
     - Rule in the plan: jumpers, no diode.
     - Sign-off's antenna check on the trial, where run.
   * - SPR-12
     - high
     - The metal-only fix had never been rehearsed, and disconnecting a pin
       of a dont-touch spare stops the router's database.
     - The trial clears the mark of the spares that it uses, makes a
       timing fix on a copy of each routed level, and is judged by sign-off
       with the base layers frozen.
     - ``make metal-trial``; ``runs/metal_trial_1_3.rst``.
   * - SPR-13
     - medium
     - Spare flops were the only spares left unmarked, so dead-logic
       removal in any later stage would take them.
     - They are marked dont-touch once the tree is built.
     - Spare check on the final database of both levels.
   * - SPR-14
     - medium
     - A spare flop used as an RTL register would leave one unpaired
       register on each side of equivalence.
     - Rule in the plan: the fix renames it to the register's netlist
       name.
     - Open: not rehearsed (the trial adds no register).
   * - SPR-15
     - low
     - A fix that re-drives an SRAM input after the pin's hold buffers
       loses their delay.
     - Rule in the plan: fix upstream of the hold buffers.
     - None run.
   * - SPR-16
     - low
     - The ``clk_dl`` spare flop at the FIFO's median could stretch the
       ``clk_dl`` tree.
     - The decoder island lies in the ``clk_dl`` logic.
     - Insertion-delay check; hold-area check.
   * - SPR-17
     - low
     - Every logic spare is tied low, so a fix that needs a 1 would borrow a
       flop's ``tiehi`` and share it.
     - Rule in the plan: take a 1 from an unused spare's output.
     - Spare check fails on a shared tie (``spare_tie_shared``).
   * - SPR-18
     - low
     - The extra-register row left out the read-back term, and "full scan"
       left out the spare flops.
     - Both stated in the plan.
     - Scan shift check on the final netlists.
   * - SPR-19
     - low
     - Sink count given as a range, placed-cell count without spares, and
       the input strip said to hold no likely fix.
     - Corrected in the plan and the README.
     - Reading.
   * - SPR-20
     - low
     - The spare check was said to confirm presence only, and had no
       failing run.
     - The check covers ties, open outputs, fixed placement, chains, the
       tree and reach.
     - ``make test-spares`` (ten bad inputs).

Release 1.3.1 channel mask
--------------------------

The ECO plan of release 1.3.1 (``doc/eco_plan.rst``) was reviewed by a
reviewer who had no part in it and had the specification, the interface
change, the plan, the stage and its result on the release build. ECO-1 to
ECO-4 are its findings; none is high. Cases that it worked through without
a fault were the effect cycle (MASK loads at edge a+4 and governs
``cand_found`` from cycle a+5, as the interface states), RUN and MASK in one
write, a tail command while the lane is stopped, a stop and restart, the
mask flops' reset recovery and removal against RUN's, hold of the new scan
links and functional paths at the fast corner, the kit's stricter antenna
deck on both GDS files, the fanout of every tapped net, one layout for the
four instances with MASK bit 1+j masking channel 3(2p+l)+j, the read-back
with a write in the same cycle, and the plan's slack and reach figures.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO-1
     - low
     - The channel select reads the tail address register's phase bits,
       which hold the decided phase only while the lane runs. Equivalence
       cannot check that, since the RTL states the same select, and the
       cases after a start fall inside the 24-decision hold-off, where the
       select does not matter.
     - A proof of the invariant: whenever ``keep`` can be 1, the select's
       bits equal the previous cycle's ``phase_c``.
     - ``make check-mask-select-proof`` (k-induction), failing on a select
       of the wrong bits.
   * - ECO-2
     - low
     - The integration notes and the README still gave 322 or 323 flops a
       partition chain and no spare flop on a chain, where two chains of
       each partition now hold 325.
     - Chain lengths as built in the notes, the hand-off text and the
       README.
     - Scan shift check on the changed levels; the hand-off's chain lists.
   * - ECO-3
     - low
     - The stage checked only the cell of two tapped decode nets, so a
       net of that name with another function would have passed.
     - The stage holds both nets to their gates two levels deep.
     - Equivalence of the changed partition with the patched RTL.
   * - ECO-4
     - low
     - The plan said every MUX2 of both control islands was used, that
       jumpers were placed, and named the sign-off files wrongly.
     - Corrected: two MUX2 of lane 0's control island stay free, the
       antenna repair found no violation and added no jumper, and the
       files are ``*_1_3_1.toml``.
     - Reading; the spare check's table of used spares.

Release 1.4 test plan
---------------------

The Test section of the plan, with its timing modes and the ``scan_en``
distribution, was reviewed by a reviewer who had no part in it and had the
specification, the interface specification, the plan, the shift and
functional constraints of both levels, the RTL and the tree step
(``flow/lib/scan_enable.tcl``). The figures come from OpenSTA sessions on
the routed trial layouts of release 1.4 (top and partition, with their
extracted parasitics, the constraints as they stand and the partition's
timing views) and from the ``scan_en`` window script run flat on the same
layouts. TST-1 to TST-10 are its findings. Cases that it worked through
without a fault were the setup of ``scan_en`` from the last shift edge to
the capture edge and from the capture edge to the first shift edge at both
corners (worst slack 16.6 ns in the partition and 22.2 ns flat at the top,
slow corner), hold at every scan-enable pin with the budget counted from
the mean clock arrival as the constraints count it (worst 0.41 ns flat at
the top and 0.44 ns in the partition, fast corner), and the latch-based
clock gate. Its test enable passes the latch only while ``CLK`` is low, and
its setup and hold are checked at the rising edge that closes the latch, so
a fall of ``SCE`` anywhere else in the cycle cannot glitch ``GCLK``. Under
``test_mode`` every flop reset pin that is not tied traces to
``rst_core_n`` or ``rst_dl_n`` through the ``test_mode`` multiplexers or
the OR of both ports at the top, and straight to the port in the
partition, so no flop can be reset in a capture. The generator flops that a
capture or a shift changes reach only the deselected multiplexer inputs. A
capture on one clock is safe at every crossing (the FIFO's Gray pointers
and words, the ready and open flags, the reset generators), because the
launching flops hold still. The partition pins see ``scan_en`` 1.2 to 3.3 ns
after the top's mean clock arrival, inside the partition's 0 to 20 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - TST-1
     - high
     - At the slow corner 32 scan-enable pins of the top have a slew above
       the plan's 0.50 ns (worst 1.70 ns at
       ``u_regs.g_part[3].wdata_q[3]``, and still 0.68 ns at the fast
       corner), and 6 in the partition reach 0.533 ns. Leaf
       ``scan_enable_0_103``, a ``buf_2``, drives five sample registers of
       the west strip spread over 1.07 mm and one bus register on the
       column's east side 1.5 mm away, 0.51 pF in all. Bisection by count
       cuts across the partitions wherever the loads lie in two bands. The
       four leaves that carry a partition pin hold 0.17 to 0.41 pF, because
       the pin is 0.136 pF rather than one load. The partition's root is a
       ``buf_2`` at the partition's centre, 0.86 mm of wire from its east
       pin, and not the planned ``buf_8`` at the port, and the generic
       repair after the step added 31 buffers (529 in 7 levels against 498
       in 4). The top's tree reaches the partition pins 3.3 ns after the
       port at the slow corner, not "about 1 ns".
     - Fixed. The step now bounds each group by span as well as count (six
       loads within 80 um at the leaves, 400 um at the first branch level,
       700 and 1,000 um above at the top), runs in the clock stage once the
       clock tree has moved the gates, puts the root at the port or its
       port buffer, and keeps the tree's cells and nets from repair and
       sizing. A partition pin stays one load of a leaf, which meets the
       slew target with it. The plan's table gives the tree as built.
     - ``make check-scan-en-window`` at both levels and corners, part of
       ``make signoff``. It failed on the trial layouts as described here
       and passes on the release build.
   * - TST-2
     - high
     - The hold margin of ``scan_en`` is counted from the registers' mean
       clock arrival (0.70 ns after the ``clk_core`` pin at the fast
       corner, 1.77 ns at the slow), which a tester cannot see. When
       ``scan_en`` changes on the clock edge at the pins, 1,816 of the top's
       2,230 scan-enable pins fail hold at the fast corner (worst
       -0.293 ns at ``u_frame_path.u_sorter.list[1]``, 15 clock gates down
       to -0.086 ns) and 1,783 at the slow corner (worst -0.489 ns), and
       270 of the partition's 2,611 at the fast corner (worst -0.051 ns).
       A fall that beats the last shift edge makes that edge a capture at
       those flops, so the pattern is loaded wrongly. The chip's own clock
       path to the block adds to the error.
     - Fixed. The top's shift constraints add a minimum input delay of
       0 ns against each clock pin beside the budget from the mean arrival,
       and the top's tree has a chain of twelve ``buf_2`` ahead of its
       root, so that ``scan_en`` holds with the change at the clock pin's
       edge. The partition needs no chain, because the top's tree stands
       between its pin and the chip's. The integration notes give the
       tester's timing at the pins.
     - Sign-off's hold in shift mode at every corner, with that minimum.
       It failed by 0.257 ns at the fast corner and 0.467 ns at the slow
       one on a trial layout without the chain, and passes on the release
       build.
   * - TST-3
     - medium
     - The plan says the tester gives the two clocks no fixed phase, yet
       one change of ``scan_en`` a tester cycle is budgeted 0 to 10 ns
       against both clocks, which holds only if their edges lie within
       10 ns of each other, and neither the edge times nor the pulse width
       are stated (the constraints assume a rise at 0 and a fall at 20 ns).
       With ``clk_dl`` rising 20 ns after ``clk_core``, ``scan_en`` falling
       5 ns after the last ``clk_core`` shift edge reaches the ``clk_dl``
       flops 15 ns before their last shift edge. That edge then captures,
       and chain 38 and the FIFO's write side are loaded wrongly.
     - Fixed in the plan and the integration notes: both clocks rise at the
       start of the 40 ns tester cycle and fall at 20 ns, in shift and
       capture, and every input changes within 10 ns after that edge. The
       reason for pulsing one clock at a time is the untimed crossing
       (TST-4).
     - Reading. The scan capture check drives both clocks on one edge.
   * - TST-4
     - medium
     - An ATPG tool that is given both clocks on one timeplate may pulse
       them in one capture. Then ``u_write_gray_sync`` (4 bits),
       ``u_active_sync``, ``cmd_data`` (29 bits from the entry words),
       ``u_read_gray_sync`` (4 bits) and ``u_ready_sync`` capture values
       launched at the same edge. Hold between the clocks is a false path
       in shift, so which value is taken depends on the skew of two trees
       and nothing times it. The plan asks for two pattern sets, but the
       integration notes do not carry the rule to the chip's test
       engineer.
     - Fixed in the plan and the integration notes, which state the rule
       for the tester and ATPG and name the receiving flops to mask if a
       tool cannot keep it.
     - Reading. The scan capture check pulses each clock alone.
   * - TST-5
     - medium
     - The clk_core spares ``spare_fifo_sdfrbpq_1_0`` and ``_1_2`` lie 6.7
       and 4.7 um from a ``clk_dl`` chain flop and 40 and 54 um from the
       nearest ``clk_core`` one, and ``spare_cover4_sdfrbpq_1_0`` lies
       34 um from a ``clk_dl`` flop and 405 um from a ``clk_core`` flop.
       The rule "stitch it into the chain nearest to it" puts them into
       chain 38. Without a lockup latch that link races, and the shift
       constraints bound it only at 8.3 ns with no hold check, so no run
       would show it.
     - Fixed in the plan: the rule names the nearest chain of the spare's
       own clock. The spare check does not report the nearest chain flop
       by clock yet, which stays open.
     - Reading; the metal-only trial when it stitches a flop.
   * - TST-6
     - medium
     - A fix that puts a register bank behind a spare ``sg13g2_slgcp_1``
       leaves its ``SCE`` on the tie, because the rules only hook the test
       enable of spare flops. In shift that gate is closed whenever its
       functional enable is 0, and every chain through the bank stops. The
       window script leaves ``spare_*`` instances out by name, so that
       ``SCE`` would not be checked either.
     - Fixed in the plan: a used spare clock gate takes ``SCE`` from the
       nearest leaf with room. The window script leaves a spare out only
       while its ``SCE`` is on a tie cell. No bad input of ``make
       test-scan-en-window`` hooks a spare gate to a leaf yet, which stays
       open.
     - Scan shift check after the fix.
   * - TST-7
     - low
     - Four top leaves and two partition leaves already carry seven loads,
       because the router's antenna diodes sit on their nets, against the
       plan's six. A spare hooked there makes eight, the kit's limit.
       ``spare_cover10`` and ``spare_cover17`` at the top lie 270 and
       224 um from the nearest leaf, so a hook adds about 55 fF to a
       ``buf_2`` that already drives six pins.
     - The plan counts the diode on a leaf that carries a partition pin.
       A count of every input pin on the tree's nets after routing and the
       distance from each spare to a leaf with room are not checked yet,
       which stays open.
     - ``check_scan_enable_tree`` in the clock stage, before routing.
   * - TST-8
     - low
     - The latest arrival limit is 14.0 ns for the top and 24.0 ns for the
       partition, and the flat top check applies 14.0 ns to the
       partition's own pins. It fails at the slow corner with 16.25 ns at
       ``u_part0/g_lane[1].u_lane.u_datapath_gate``, which the plan's
       derivation allows.
     - Fixed. The plan derives one limit for every pin of the flat top,
       17.0 ns (the 10 ns budget and at most 7 ns through both trees), and
       24.0 ns for the partition alone (20 ns and 4 ns).
     - ``make check-scan-en-window-top``.
   * - TST-9
     - low
     - Step 3 says ``scan_en`` has the rest of its cycle and all of the
       next, "at least 30 ns", which is at least 70 ns, while the
       constraints time one period from the change to the capture edge.
       The plan says ``scan_en`` takes the crossing bound from the other
       clock, but ``set_max_delay -from [get_ports scan_en]`` is more
       specific than the clock-to-clock bound and wins (40 ns on the path
       into ``u_decoder.address_high[0]`` from the ``clk_core`` budget).
       The partition has 24 clock gates, not 22. The reason given for
       bypassing the generators says the chains could not load them, but
       they are in the chains, and a shift through ``hold_n`` would clear
       the domain mid-shift. ``test_mode`` has a case only at the top,
       because the partition does not use it.
     - Fixed. The plan gives the sequence as timed (the capture edge one
       tester cycle after the edge that ``scan_en`` follows), the 40 ns
       bound, the counts and the reason.
     - Reading.
   * - TST-10
     - low
     - The resets are held high in every capture, so faults of the reset
       network (the ``test_mode`` multiplexers, the OR of both ports and
       the reset pins of 12,322 flops stuck inactive) are covered by
       no pattern. Reset release between pattern sets has no removal
       check. That is harmless for the chains, which the next load
       overwrites, but not for the spare flops and the SRAM contents.
     - The plan lists these faults as untested by the scan patterns and
       says that the resets are released with the clocks stopped. Since
       release 1.5 a reset pattern for each port covers the reset network
       (RST-15). Removal at release and the SRAM contents stay uncovered.
     - ``make check-reset-pattern`` and its failing cases; the ATPG
       coverage report when it is run.

Release 1.5 reset distribution
------------------------------

The reset distribution of the plan (Resets, Reset distribution) was
reviewed by a reviewer who had no part in it and had only the statement of
work and the plan. The reviewer worked each case by reasoning on the plan
and ran nothing. RST-1 to RST-21 are its findings, with the disposition
taken in this release. None was rated serious. Where the fix is a change of
the plan, the plan now reads as the fix says.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RST-1
     - moderate
     - The partition's copy beside its ports has ``rst_core_sync_n`` and
       ``rst_core_clr_n`` a few microns from its pins, with a ``-min``
       input delay of 0. Hold at D and removal at the clear can then miss
       at the fast corner by up to 0.2 ns, and the plan keeps those nets
       from repair. A copy that took ``run`` one edge off would release its
       region a cycle apart from the others.
     - Every copy, the partition's included, is placed at the centre of
       its region's loads. The partition's three reset ports reach it
       through ``buf_8`` repeaters every 400 um, about 0.4 ns at the fast
       corner, so hold and removal need no repair.
     - ``make check-reset-tree`` (removal at the fast corner in both
       modes, at each level and flat); sign-off's hold check.
   * - RST-2
     - minor
     - The release budget 8.317 - 0.25 - 0.25 - 3.5 = 4.3 ns leaves out the
       0.4 ns recovery time that the slew row allows, the skew between a
       copy and its leaves and on-chip variation. At the partition alone the
       copy's clear, reached from a port with half a period of input delay,
       cannot have 3.5 ns of recovery slack.
     - The budget is restated with them (3.8 ns). The 3.5 ns target holds
       at every pin that a copy's tree drives, at each level and flat, and
       at every reset pin flat. A clear pin reached from a partition port
       is held at the partition alone to its port budget (slack at least
       0), for the reason of RST-19.
     - ``make check-reset-tree``.
   * - RST-3
     - moderate
     - A partition copy at the east pins drives a 0.75 to 0.9 mm trunk from
       a drive-1 mux, which the estimate leaves out, which repair may not
       mend, and which is four times the antenna length.
     - Removed with RST-1: the copy drives its tree's root beside it. The
       port nets get repeaters from the tree step, counted as tree cells.
     - ``make check-reset-tree`` (slew, depth); sign-off's antenna check.
   * - RST-4
     - moderate
     - The copies share D, clock and clear, so a synthesis that merges
       equal registers folds them into one flop and equivalence still
       passes.
     - Synthesis keeps every register by name (the register policy
       ``keep``). The tree step stops where it finds fewer copies than the
       level has (four at the top, one in a partition), and prints each
       copy with its region.
     - The reset region proof, which compares each copy's flop; the tree
       step's log; ``make check-reset-tree`` (drivers by kind).
   * - RST-5
     - moderate
     - A very short overlap of both resets makes a runt on the clear,
       which can reach some copies and pointer bits and not others.
     - Unchanged from release 1.4.1: the specification's minimum overlap
       is 8 ``clk_dl`` cycles, and the reset region proof shows every
       region reset equal to release 1.4.1's for any sequence of the
       ports. The integration notes state the overlap rule.
     - ``+test=reset_both``; the reset region proof.
   * - RST-6
     - moderate
     - During a reset of both, the tail memories' port registers can clear
       on different sides of an SRAM edge and corrupt a tail word.
     - Not new: the assertion of both resets reached these registers over
       a longer spread in release 1.4.1. The specification keeps the tail
       memory's contents over a core reset alone, which asserts at one
       edge. The integration notes say that the tail memories are written
       again after a reset of both ports.
     - Reading.
   * - RST-7
     - minor
     - The timer does not time paths through a flop's clear-to-output arc,
       so a reset's assertion into SRAM pins, clock-gate enables or
       outputs is untimed.
     - Timed from release 1.6 on. ``make check-reset-assertion`` turns the
       timer's preset/clear arcs on and times every path from a copy's
       clock edge through a flop's clear-to-output arc, at each level and
       flat, in ``func`` at the slow corner. Every SRAM pin, clock-gate
       enable and output that the assertion reaches meets setup at the next
       edge (release 1.6: worst +0.202 ns at a tail clock gate through
       ``r_d``'s clear, +0.300 ns at a tail SRAM's ``A_MEN``, +0.708 ns flat
       at an output). Flop data pins reached this way are listed, not held,
       since the same tree holds those flops in reset at that edge.
     - ``make check-reset-assertion``, failing on a shorter period, a delay
       on the copy's reset net, the arcs left off and a log without a
       section (``make test-reset-assertion``).
   * - RST-8
     - moderate
     - A reset of one domain from a random start state leaves the FIFO
       pointers as they were, so the discard or the stale commands differ
       from the stated outcome.
     - Behaviour unchanged from release 1.4.1 (reset region proof). The
       specification's random start case is the reset of both.
     - ``+test=reset_both`` from a random start state.
   * - RST-9
     - moderate
     - The reset cases do not cover each cycle of a transfer between the
       clocks.
     - Behaviour unchanged. The locked bench's reset cases run a reset of
       minimum length in each cycle around a pointer update.
     - ``+test=reset_core``, ``+test=reset_dl``, ``+test=reset_both``.
   * - RST-10
     - moderate
     - After a downlink release the decoder is in reset for about four
       ``clk_dl`` cycles, so a packet whose first byte falls there is
       dropped although it completes after 8 cycles.
     - The specification already takes a packet whose first byte comes on
       the third edge or later, and leaves the outcome free for one that
       completes within 8 cycles. Unchanged.
     - ``+test=reset_dl``.
   * - RST-11
     - moderate
     - The partition port table, the strip's net count and the views miss
       the two new ports and ``test_mode``.
     - The plan's pin table and the integration notes list the ports. Each
       partition view is written per mode and corner, so the shift views
       carry ``rst_core_n`` to every reset pin.
     - ``make check-lef-pins`` (new pins named); the hand-off timing.
   * - RST-12
     - minor
     - The trees (about 500 buffers a partition) are not in the area
       budget.
     - They take the place of the buffers that repair put on the same nets
       in release 1.4.1. The reset record gives their cells and area.
     - The reset record; ``make check-utilization``.
   * - RST-13
     - minor
     - A copy's net may feed pins other than asynchronous resets, such as
       a clock-gate enable, which then hang on the tree.
     - Accepted: the RTL reads the reset as data in a few places, as it
       did before. Those loads are timed as data paths from the copy, and
       the tree's slew is checked at every pin.
     - ``make check-reset-tree``; sign-off's setup check.
   * - RST-14
     - minor
     - Keeping every reset net from repair also blocks shift hold repair
       on a copy's output, which feeds the next scan flop.
     - A copy's output net is not kept, so hold repair may reach the next
       scan flop. The kept nets run from each bypass to the reset pins and
       from the generators to the copies.
     - ``make check-reset-tree`` (drivers by kind); sign-off's hold check.
   * - RST-15
     - minor
     - No scan pattern asserts a reset, so faults of the reset network go
       undetected.
     - The reset pattern shifts the opposite of each flop's reset value
       into every chain, pulses one domain's reset with the clocks stopped
       and shifts out.
     - ``make check-reset-pattern`` and its failing cases.
   * - RST-16
     - none
     - A copy's output toggles during shift.
     - Every bypass selects the port, which the tester holds high.
     - ``make check-scan-shift``.
   * - RST-17
     - none
     - Clock gates around assertion and release.
     - A gate's latch closes while the clock is high, so no glitch.
     - Sign-off's gating checks.
   * - RST-18
     - none
     - Outputs in the cycle of assertion.
     - The output blanking keeps its own two-stage synchronizer on the
       port, unchanged.
     - ``+test=reset_core``.
   * - RST-19
     - minor
     - The release of the clear is asynchronous.
     - When a clear releases, every flop on it holds D = Q = 0 but the
       synchronizers' first stages, so its release time has no effect.
       Recovery on the clears is a bound, not a need for correctness. The
       plan says so.
     - ``+test=reset_both``; sign-off's crossing check.
   * - RST-20
     - none
     - The plan counts up to 8 discarded entries where its own bound is 7.
     - Text corrected.
     - Reading.
   * - RST-21
     - minor
     - The budget table claims a removal check in ``shift``, where none
       remains, and the leaf count for 2,600 loads is 434, not 432.
     - Text corrected.
     - Reading.
