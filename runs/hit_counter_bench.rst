Hit counter testbench, release 1.1
==================================

Release 1.1 adds HIT_SELECT (8'h0E) and HIT_COUNT (8'h0F) to the top, as the
interface specification describes under Register map, Hit counter (release
1.1), Command timing and Resets. The RTL change is ``eco/rtl.patch``. We
verified it from the specification with two more patches and a new set of
cases. ``make eco-sources`` applies the patches to the copy under
``build/eco/src``:

==========================  =======================================================
File                        Change
==========================  =======================================================
``eco/model.patch``         the model counts the frame whose word 0 the next edge
                            puts on ``trg_data``, with the select write, CLEAR,
                            saturation, channels 24 to 31 and the core reset as
                            specified
``eco/bench.patch``         ``+cases=FOLDER`` under ``tests/cases`` (default
                            ``top``), several cases in one run (``+test=A,B``),
                            arrays for 2^19 core cycles and 2^18 downlink edges,
                            and an own check of the hit counter
``tests/gen_hit_cases.py``  the cases in ``tests/cases/hit_counter``, written by
                            ``make eco-hit-cases`` from the patched model
==========================  =======================================================

The bench may have 12 runs at most, and the 11 released runs plus config
already fill them. The twelfth run is therefore
``+cases=hit_counter +test=config,hit_counting,hit_resets,hit_saturation``,
which replays four cases one after another. Each case starts with both resets
asserted, which clears the chip between cases. We tried this sequencing on
the released RTL first: eight released cases in one run, and reset_both,
close_pulses, counters and workload in another, all passed as they do alone.

The cases and sign-off runs below are those of commit ``13b250d``. The
scratch runs on changed copies of the RTL were made at ``b6f13ce`` unless a
table says otherwise.

Cases
-----

The bench compares every output word of every case with the patched model.
The generator also recounts each HIT_SELECT and HIT_COUNT reply from the
model's frames by the specification's rules, and stops on a difference. It
prints the cycles that each corner hits, which are quoted here. Cycles are
those of the expected-output file, and a is a command's arrival cycle.

==============  =======  ==========================================================
Case            Cycles   Content
==============  =======  ==========================================================
config          20,904   the released config case, with the read of 8'h0E after
                         the write of 16'hFFFF expecting 16'h001F
hit_counting    38,691   pileup on all 24 channels, every channel selected in turn
                         and read twice (1 to 9 frames at the second read), 8
                         event packets between the reads, select changes, CLEARs
                         and reads placed on frames (below), writes of 16'h1234,
                         16'hFFFF and 0 to HIT_COUNT (ignored), HIT_SELECT written
                         24 to 31, 16'hFFFF, 16'h00F8, 16'h7FFB and 16'h8000 plus
                         a channel (read back as bits 4..0, no count above 23);
                         from cycle 35,931 on, refused reads and 8'h0E and 8'h0F
                         in the other blocks (below); 130 hit counter replies
hit_resets      12,035   each reset four times in mid-count, followed by a write
                         of HIT_SELECT, a read of HIT_SELECT, a write of HIT_COUNT
                         or a read of HIT_COUNT as the first command, 66 replies
hit_saturation  401,360  channel 9 with a pulse every other crossing, HIT_COUNT
                         read at 16'hFFFE, at the saturating frame and after a
                         would-be wrap, a CLEAR of the saturated count and the
                         channel written again, 12 replies
==============  =======  ==========================================================

Corners of hit_counting:

===================================  ====================================================
Corner                               Cycles and replies
===================================  ====================================================
HIT_SELECT 18 to 22                  a = 26053, the frame at 26055 carries bits 22 and 18
                                     and is not counted; read at 26059 returns 0
HIT_SELECT 22 written again          a = 28555, the frame at 28557 carries bit 22 and is
                                     not counted; read at 28561 returns 0
CLEAR, counted frame in its cycle    a = 31534, frame at 31536 with bit 22; read at 31540
                                     returns 1
CLEAR, frame without the bit         a = 31666, frame at 31668; read at 31672 returns 0
CLEAR, no frame in its cycle         a = 32205, nothing at 32207; read at 32211 returns 0
read, counted frame at a+1           a = 32516 and 33392, frames at 32517 and 33393
                                     included
read, counted frame at a+2           a = 33049 and 34051, frames at 33051 and 34053 left
                                     out (16'h0022, 16'h004B), then counted by the reads
                                     at 33058 and 34060 (16'h0023, 16'h004C)
read, counted frames at a+1 and a+2  a = 34382; a mark in phase 1 at 34371 makes one
                                     crossing one cycle long, so that frames with bit 6
                                     go out at 34383 (included, cut after word 0) and
                                     34384 (left out)
===================================  ====================================================

Two frames can only meet a+1 and a+2 of one read when a mark error shortens a
crossing, since frames are three cycles apart otherwise. Channel 7's pulse is
then labelled channel 6, because the lane keeps its own rotation while the
sorter labels decisions by the input stage's phase. The a+1 and a+2 cases are
therefore also shown with regular frames, in separate reads.

In hit_resets, the first command after each reset is placed with its first
byte on the first downlink edge 8 downlink cycles or more after the later
release, the earliest point at which the Resets section says every command is
taken. Commands in the window before it may be taken or lost, and none was
placed there. Each reset came after a read that returned a count above 0
(3 to 7).

=====  ====================  ======================  ==================================
Reset  First command         Arrival                 Reply or effect
=====  ====================  ======================  ==================================
core   write HIT_SELECT 22   3076 (8.69 cycles)      HIT_SELECT 22, counted from 3079
core   read HIT_SELECT       3931 (8.74 cycles)      0
core   write HIT_COUNT       4795 (8.78 cycles)      ignored, channel 0 counted from the
                                                     reset (16'h000E at 5392)
core   read HIT_COUNT        5650 (8.83 cycles)      0
dl     write HIT_SELECT 22   6512 (8.50 cycles)      count zeroed, counted from 6515
dl     read HIT_SELECT       7064 (8.50 cycles)      22, kept through the reset
dl     write HIT_COUNT       7625 (8.50 cycles)      ignored, count runs on
dl     read HIT_COUNT        8177 (8.50 cycles)      8, the count ran through the reset
both   write HIT_SELECT 22   8750 (8.33 cycles)      HIT_SELECT 22, counted from 8753
both   read HIT_SELECT       9614 (8.37 cycles)      0
both   write HIT_COUNT       10487 (8.42 cycles)     ignored, channel 0 counted from the
                                                     reset (16'h000F at 11084)
both   read HIT_COUNT        11351 (8.47 cycles)     0
=====  ====================  ======================  ==================================

The downlink cycles in brackets are from the release to the first byte edge.
After a core reset the lanes are stopped and their registers reset, so
channels 0 and 22 are configured and started again. Channel 0 is then counted
from the first frame after the reset, as the reads at 4528, 6248, 10211 and
11948 show (16'h000C to 16'h0010).

A channel can be hit in every other frame at most, because a pulse at
crossing n-1 leaves crossing n no larger than its left neighbour. Saturation
therefore takes 131,070 crossings (393,210 cycles), not 65,535 crossings.
In hit_saturation, HIT_SELECT 9 arrives in cycle 1602, so that frame 65,535 of
the channel lands at 394812, cycle a+1 of the read arriving at 394811, which
returns 16'hFFFF. The read at 394806 returns 16'hFFFE, and the read at 394823,
whose a+1 is frame 65,537, returns 16'hFFFF. The CLEAR arriving at 398998 has
a frame of the channel at 399000 and leaves 1 (read at 399004).

Refused reads and the other blocks
----------------------------------

The last 2,761 cycles of hit_counting cover refused reads of the two new
registers and the addresses with a low byte of 8'h0E or 8'h0F in the other
blocks. The 35,930 cycles before them are unchanged, line for line, in all
five files of the case. HIT_SELECT holds channel 22 throughout, and the
count is above 0 at every access in the table (the generator asserts it).

=====================================  ===================================================
Corner                                 Cycles and values
=====================================  ===================================================
write of 0 to HIT_COUNT                a = 35951 at a count of 16'h0007, ignored (16'h0009
                                       at the read arriving in 35984)
HIT_SELECT written 16'hFFF6            a = 36002, read back as 16'h0016 at 36130, channel
                                       22 counted from 36005 (16'h0006 at 36139)
writes to 11'h50E and 11'h10E (16'h3)  a = 36246 and 36282, counts 16'h0009 and 16'h000B;
and 11'h50F, 11'h10F, 11'h70F          HIT_SELECT reads 16'h0016 at 36476 and the count
                                       runs on from 36005 (16'h0010 at 36485, 16'h0048 at
                                       38605)
reads of 11'h50E, 11'h60E, 11'h70F     a = 36554, 36595, 36637; 16'h0000, on ro_data 4
                                       cycles after arrival, as a top read's reply
reply waiting behind an event packet   accept with a window of 15 frames; TRIG_LATENCY
                                       read at a = 36864, offered in 36866 inside the
                                       93-word packet of cycles 36856 to 36948
refused reads of HIT_COUNT and         a = 36873 and 36882, count 16'h001C; no reply, and
HIT_SELECT behind it                   the TRIG_LATENCY reply (16'h0064) goes out in 36950,
                                       after one idle cycle; REFUSED 0 to 2
read of 11'h10E, then HIT_COUNT        a = 37395, reply 16'h0000 in 37402 (3 cycles after
at a+5                                 a top read's); HIT_COUNT read at 37400 refused,
                                       count 16'h0025
read of 11'h10F, then HIT_SELECT       a = 38400, reply 16'h0000 in 38407; HIT_SELECT read
at a+5                                 at 38405 refused, count 16'h0045; REFUSED 2 to 4
=====================================  ===================================================

A second read can only arrive five cycles after the first when its last
byte edge comes 5.96 core cycles after the first read's, so the first byte
edge must fall less than 0.3 ns after a core edge. The generator takes the
pair with the widest margin on both sides: 135 ps after and 161 ps before a
core edge for 11'h10E, 155 ps and 141 ps for 11'h10F. The HIT_COUNT read at
a+5 is refused because the partition read is unanswered, and the REFUSED
count shows it.

The register map lists no lane register at 8'h0E or 8'h0F, so 11'h10E and
11'h10F are unmapped addresses of partition 0 and read 0. The RTL and the
model send these reads over the partition bus and answer in cycle a+5, as for
any address of blocks 1 to 4. We read the Command timing table's "unmapped
read" (cycle a+2) as a read of blocks 5 to 7, which matches. The table does not
say this in words.

The generator was seen to fail on four scratch copies of the model, each with
one change in ``regs.py`` (``make eco-hit-cases`` options, hit_counting only):

=====================================  =====================================================
Change                                 Generator
=====================================  =====================================================
HIT_SELECT written from any block      4 replies not as specified, the first the read of
                                       8'h0E at 36476 (16'h0003 for 16'h0016)
no refusal while a read is in flight   REFUSED 16'h0002 to 16'h0002 behind the partition
                                       reads, expected +2
blocks 5 to 7 read as the top          6 findings, reads of 11'h50E, 11'h60E and 11'h70F
                                       return 16'h0016 and 16'h0014
write to HIT_COUNT acts as CLEAR       4 replies not as specified, the first at 34639
                                       (16'h0001 for 16'h0014)
=====================================  =====================================================

Own check
---------

The bench counts, for every HIT_COUNT read that a case lists in its
``.hit.hex`` file, the frames seen on ``trg_data`` with the selected channel's
hit bit from the row's first cycle to a+1, and compares the reply with that
count, saturated at 16'hFFFF. The rows give only the selected channel, the
first cycle and the read's arrival, from the specification's timing. HIT_SELECT
replies are compared with the channel held. A frame cut after word 0 hides the
bits of channels 0 to 3, and the check fails rather than guess.

It was seen to fail on two kinds of bad input. First, ``bad_hit_counting`` is
hit_counting with three expected replies made wrong. Run with
``+own=expected`` on sign-off's build of the bench, the check finds exactly
those three::

    cycle 20857: check failed: HIT_COUNT read arriving in cycle 20852 returns 0000, but 1 frames of channel 0 were sent in cycles 20772 to 20853
    cycle 33054: check failed: HIT_COUNT read arriving in cycle 33049 returns 0023, but 34 frames of channel 22 were sent in cycles 32207 to 33050
    cycle 35479: check failed: HIT_SELECT read arriving in cycle 35474 returns 000f, expected 001f
    BENCH FAIL 3 mismatches, 3 failed checks

Second, four scratch copies of the patched RTL, each with one change in the
hit counter of ``reg_map.v``, were run through the three hit cases. The bench
was built with the simulator and options of sign-off's bench check, because
the project's simulator failed the released vectors (``tools/README.rst``).
The model comparison failed in each, and so did the own check:

======================================  =====================================================
Change                                  Own check
======================================  =====================================================
CLEAR zeroes without keeping the frame  fails in hit_counting (read at 26560 returns 0 for 1)
                                        and hit_saturation (399004)
no saturation                           fails in hit_saturation only: the read at 394823
                                        returns 16'h0001 for 65,537 frames
select write counts the old channel's   fails in hit_counting (5 replies) and hit_saturation
frame                                   (2 replies)
select write counts the new channel's   fails in all three cases
frame
======================================  =====================================================

These scratch runs used the cases of an earlier generation, before the
select-change window was widened, so their cycle numbers differ from the
committed cases.

Three more scratch copies of the patched RTL were run at ``13b250d`` on the
committed hit_counting case, built as sign-off builds the bench:

======================================  =====================================================
Change in ``reg_map.v``                 Result
======================================  =====================================================
HIT_SELECT written from any block       4 mismatches from cycle 36481 and 4 own check
(``stage_write`` for ``top_write``)     failures, the first ``HIT_SELECT read arriving in
                                        cycle 36476 returns 0003, expected 0016``; none
                                        before the new corners
write to HIT_COUNT acts as CLEAR        4 mismatches from cycle 34644 and 4 own check
                                        failures
blocks 5 to 7 answer with the top       3 mismatches (cycles 36559, 36600, 36642); the own
value                                   check looks at 8'h0E and 8'h0F of the top only
======================================  =====================================================

Released cases
--------------

The released config vectors in ``tests/cases/top`` on the patched RTL fail at
the reply to the read of 8'h0E and nowhere else (sign-off's bench build,
``+test=config``)::

    cycle 819: mismatch: trg_first 0 trg_data 0f801f00 ro_first 0 ro_valid 1 ro_data 001f, expected 0 0f801f00 0 1 0000
    test config: 20904 cycles, 6833 frames, 663 packets, 1 mismatches, 0 failed checks

The config case in ``tests/cases/hit_counter`` is the released builder run
with the same seed on the patched model, with that read's expectation set to
16'h001F. The generator checks that its parameter, core and downlink files
equal the released ones line for line, header aside, and that the expected
outputs differ in line 821 alone (cycle 819, ``ro_data`` 16'h0000 to
16'h001F).

``make eco-released-cases`` rebuilds all twelve released cases and
``bad_checks`` on the patched model into ``build/eco/released_cases`` and
compares them with ``tests/cases/top``. All 52 files are identical except
``config.exp.hex``, which differs in that one line. So the hit counter
changes no output of the released runs other than that reply.

Sign-off, function checks
-------------------------

Both runs were made at ``13b250d`` on ``signoff/laholm_tpg_eco.toml`` with
``-j 4``. The lock check was left out, because there is no lock folder to
compare with.

=====================  =====================================  ================================
Check                  ``--only design,bench,coverage``       ``--only design,bench,``
                       (``build/signoff_eco_review``)         ``mutants,coverage``
                                                              (``build/signoff_eco_review_``
                                                              ``mutants``)
=====================  =====================================  ================================
design                 pass, 12 runs (at most 12)             pass
bench                  pass, 12 of 12 runs, 9.3 s of RTL      pass, 6.9 s of RTL simulation
                       simulation
coverage               pass, lines 802 of 802, branches 360   pass, 100 % and 100 %
                       of 360 (100 %)
mutants                not run                                pass, 29 of 30 (96.7 %, bar 85)
                                                              and 20 of 20 in control (bar
                                                              70), 260 s
verdict                SIGNOFF PARTIAL                        SIGNOFF PARTIAL
wall time              29 s                                   4 min 21 s
=====================  =====================================  ================================

The runs at ``b6f13ce`` (``build/signoff_eco_func`` and
``build/signoff_eco_mutants``) gave the same verdicts, with 4.86 s of RTL
simulation and the same mutant figures. The draw is the same, so its mutants
are the same 30 and 20.

The one survivor is mutant 16, the test enable of a clock gate inverted at the
SCE pin of a lane's datapath gate. It keeps that gate open, which changes no
output that the bench sees, and it survived release 1.0's draw in the same
way. No mutant of
this draw lies in the hit counter.

To see the hit counter's own logic under mutation we ran three more draws
at ``b6f13ce`` (``--seed 1``, ``2``, ``3``, ``--only mutants``), which were
not repeated on the new cases. Draws 2 and 3 drew
``hit_lines[hit_select]`` stuck at 1 in ``reg_map.v``, and the hit counter run
caught it both times. Draws 2 and 3 pass (86.7 % and 96.7 % overall, 100 %
and 90 % in control). Draw 1 fails its overall bar with 25 of 30 (83.3 %), and
19 of 20 in control. Its survivors all lie in release 1.0 logic: a saturation
condition of ``tpg_lane_correct.v``, ``u_fifo.active``, ``u_frame_path.tag``
and ``u_part3.cfg_addr_q`` without their resets, ``~start`` stuck at 1 in a
lane's ``keep``, and ``read_d[2]`` stuck at 1 in ``tpg_lane_regs.v``. They are
listed here as weaknesses of the released cases, which stay as they are for
this release. The survivors of draws 2 and 3 (four and three) are in release
1.0 logic as well. The default draw, which sign-off judges, passes.

Bench runs
----------

Wall time of each bench run, from the logs of ``build/signoff_eco_review``
(without mutants) and ``build/signoff_eco_review_mutants`` (with mutants):

=================================================  =========  ==========  ==========
Run                                                Simulated  Without     With
                                                              mutants     mutants
=================================================  =========  ==========  ==========
workload                                           268 us     0.373 s     0.474 s
rejected                                           48 us      0.097 s     0.087 s
readout_full                                       88 us      0.112 s     0.144 s
reset_core                                         63 us      0.062 s     0.121 s
reset_dl                                           41 us      0.070 s     0.083 s
reset_both (random start)                          54 us      0.053 s     0.091 s
counter_reset                                      52 us      0.077 s     0.097 s
cmd_offset                                         33 us      0.054 s     0.059 s
lane_stop                                          108 us     0.107 s     0.180 s
close_pulses                                       128 us     0.232 s     0.135 s
counters                                           552 us     0.626 s     0.523 s
config, hit_counting, hit_resets, hit_saturation   4 ms       7.452 s     4.870 s
total                                                         9.3 s       6.9 s
=================================================  =========  ==========  ==========

The new corners add 2,761 cycles to the 470,000 of the twelfth run, yet its
wall time rose from 3.56 s at ``b6f13ce`` to between 4.9 s and 7.5 s. The
machine was slower at the time: the bench built at ``b6f13ce`` took 7.0 s on
the same cases, and the new build 5.3 s when run alone. Either way the bench
stays well inside the 40 s that the bench rule allows. Generating the cases
takes 2 min 52 s, most of it the two model passes of hit_saturation.

Not run
-------

Gate-level simulation, equivalence and the layout checks of the ECO were not
run here, and no ECO netlist exists yet. The lock check had no lock folder to
compare with. The randomly started run reset_both stays a released run, and no
hit counter case starts from a random state. Commands in the window between a
reset's release and the eighth downlink cycle after it, where the
specification leaves the outcome free, were not placed. The refused reads
were placed only where the specification fixes the outcome. No read was
placed in cycle a+2 of a top read, where it could be refused either as in
flight or as behind a waiting reply, and the scratch copies of the RTL were not
put through sign-off's mutant draws.
