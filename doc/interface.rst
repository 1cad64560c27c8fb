Laholm-TPG interface
====================

Laholm-TPG is the trigger primitive generator of a 24-channel calorimeter
front end. This document gives what is seen at its ports and registers, with
enough detail to predict every output word from the inputs. It describes
release 1.4 and says where earlier releases differ. The plan
(``doc/plan.rst``) gives the internal structure.

Numbers are decimal unless written in Verilog form (``8'h40``). A crossing is
one bunch crossing, three ``clk_core`` cycles.

Ports
-----

Top level, ``laholm_tpg``:

============  ====  =====  ========  =====================================================
Port          Dir   Width  Clock     Function
============  ====  =====  ========  =====================================================
clk_core      in    1      none      core clock, 120.24 MHz (8.3167 ns)
clk_dl        in    1      none      downlink clock, 40.08 MHz, asynchronous to clk_core
rst_core_n    in    1      none      core reset, active low
rst_dl_n      in    1      none      downlink reset, active low
smp_data      in    104    clk_core  eight 13-bit sample words, word w in bits 13w+12..13w
smp_mark      in    1      clk_core  high with the phase-0 words of a crossing
trg_data      out   32     clk_core  trigger frame word
trg_first     out   1      clk_core  high with word 0 of a frame
ro_data       out   16     clk_core  readout word
ro_valid      out   1      clk_core  ro_data holds a word
ro_first      out   1      clk_core  first word of a readout packet
dl_data       in    8      clk_dl    downlink byte
scan_en       in    1      none      scan shift enable
test_mode     in    1      none      reset synchronizer bypass for test
scan_in       in    39     shift     scan chain inputs
scan_out      out   39     shift     scan chain outputs
============  ====  =====  ========  =====================================================

Scan chains 0 to 31 belong to the partitions (chain 8p+i is chain i of
``u_part<p>``). Chains 32 to 37 hold the top's ``clk_core`` registers and
chain 38 its ``clk_dl`` registers. In the RTL the scan outputs are tied low.
The chains are stitched after placement.

Partition, ``tpg_partition`` (instances ``u_part0`` to ``u_part3``):

=============  ====  =====  ==========================================================
Port           Dir   Width  Function
=============  ====  =====  ==========================================================
clk_core       in    1      core clock
rst_core_n     in    1      core reset, already synchronized by the top
smp_data       in    26     lane 0 word in bits 12..0, lane 1 word in bits 25..13
smp_phase      in    2      crossing phase of the words (0, 1, 2)
cand_found     out   2      one decision per lane per cycle
cand_energy    out   20     lane 0 energy in bits 9..0, lane 1 in bits 19..10
cfg_addr       in    8      register address within the partition
cfg_wdata      in    16     write data
cfg_write      in    1      write strobe, one cycle
cfg_read       in    1      read strobe, one cycle
cfg_rdata      out   16     read data
cfg_rvalid     out   1      read data valid, one cycle
scan_en        in    1      scan shift enable
test_mode      in    1      test mode
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs
=============  ====  =====  ==========================================================

Every partition port is registered at the partition boundary.

Channels and phases
-------------------

In phase k of a crossing (k = 0, 1, 2), sample word w carries channel 3w+k.
Word w is served by lane w mod 2 of partition w/2 (integer division), so
partition p serves channels 6p to 6p+5 and lane l of partition p serves
channels 6p+3l to 6p+3l+2. Within a lane, channel index j = k is the phase.

Bit 12 of a sample word is the gain bit (1 for the low-gain range), bits 11..0
are the ADC code.

The input stage counts the phase. After a core reset it is unlocked. The input
stage ignores ``smp_mark`` at the first three ``clk_core`` edges after
``rst_core_n`` rises. The first later cycle with ``smp_mark`` high locks it
and is phase 0; each later cycle advances the phase by one, modulo 3. While
locked, a cycle in which ``smp_mark`` disagrees with the count (high at phase
1 or 2, or low at phase 0) increments the mark error counter and sets the
sticky status bit. The count
is then taken from the mark (a high mark makes the cycle phase 0). A low mark
where phase 0 is expected leaves the cycle at phase 0, so the count runs on.

The crossing counter is 12 bits wide. The first locked crossing after a core
reset is crossing number 0, and the number increments by one at each phase 0,
wrapping from 4095 to 0. A counter reset command (below) gives the crossing at
which it applies the number 0.

A high mark at phase 1 or 2 cuts the running crossing short, so marks that
come one or two cycles apart give crossings of one or two cycles. For
example, with marks in cycles 0, 3, 4, 6 and 9, crossings start in cycles 0,
3, 4, 6 and 9. The crossing of cycle 3 lasts one cycle, that of cycle 4 two
cycles, and cycles 4 and 6 are mark errors. Every crossing gets a crossing
number and a frame on ``trg_data``. Only a crossing of three cycles is a full
crossing: full crossings are the ones that accepts count and the primitive
buffer stores. With a mark in every cycle, every cycle is a mark error and a
crossing of one cycle, and no crossing is full. MARK_ERRORS stops at 16'hFFFF,
and STATUS bit 3 stays set until a CLEAR.

Lane arithmetic
---------------

All arithmetic is two's complement with the widths given. ``sat_N(v)`` clamps
v to the N-bit signed range, ``>>>`` is an arithmetic shift right (rounding
towards minus infinity).

For one channel at crossing n, with its registers as defined in the register
map:

1. Linearize. ``x[n] = (code - PEDESTAL)`` (13 bits signed), shifted left by
   ``GAIN_SHIFT`` when the gain bit is 1. x is 16 bits signed.
2. Filter. ``y[n] = (sum over k = 0..4 of COEFF_k * x[n-k]) >>> 6``, 20 bits
   signed, with COEFF_k 8 bits signed. The sum is exact.
3. Correct. ``r[n] = sat_20(y[n] - P[n])``, where P[n] is the channel's
   pending correction for crossing n.
4. Decide. When r[n] is known, crossing n-1 is a pulse if
   ``m > l``, ``m >= r[n]`` and ``m > THRESHOLD``, where m is the stored
   value of crossing n-1 and l that of crossing n-2. All three compare signed
   values, THRESHOLD zero extended, so a negative m is never a pulse.
   The stored value of a crossing is its r, less the first-coefficient
   correction described below.
5. Energy. ``E = min(1023, m >>> ENERGY_SHIFT)`` for a pulse, 10 bits
   unsigned. A decision with no pulse reports energy 0.
6. Subtract. For a pulse with energy E at crossing n-1, the tail word T is
   read at address ``{j[1:0], g, range}``, where j is the channel index in the
   lane, g is the gain bit of the sample of crossing n-1, and range is
   ``max(0, msb(E) - 2)`` (msb(E) is the index of the leading one, and range
   is 0 for E < 8). Coefficient i of T is ``T[W*i + W-1 : W*i]`` with
   ``W = min(12, 64 / TAIL_LEN)``, i = 0 to TAIL_LEN-1. t_0 is unsigned and
   t_1 and later are signed. ``corr_i = ((E * t_i) << ENERGY_SHIFT) >>> (W-1)``.

   - The stored value of crossing n becomes ``sat_20(r[n] - corr_0)``.
   - For i = 1 to TAIL_LEN-1, ``P[n+i] = P[n+i] + corr_i``.

   P needs no saturation. Two pulses of one channel are at least two
   crossings apart (a pulse at n-1 leaves crossing n no larger than its left
   neighbour), so at most three corrections meet on one crossing, each at most
   1023 * 2048 * 128 / 2048 = 130,944 in size. Their sum stays within
   392,832, inside the 20-bit range.

The energy E and the tail address are computed from r[n-1], the value before
any first-coefficient correction. Because t_0 is unsigned, a crossing whose
value was lowered by the correction of its left neighbour can never be a pulse
(its left neighbour was at least as large), so this is exact. The model
asserts that no found pulse had a nonzero correction of its own value.

With TAIL_LEN = 5, W = 12 and 60 of the 64 bits are used. The remaining high
bits of the tail word are stored and read back but not used.

The lane reports one decision per cycle, for the channel of the phase it
processes, on ``cand_found`` and ``cand_energy``, unless that channel is
masked (Channel mask, below).

Lane run control
----------------

A lane is stopped after a core reset (``RUN`` = 0). While stopped, its found
flag is 0, its energy is 0, and its tail memory can be written and read. A
core reset keeps the tail memory's contents.

When RUN is set, the lane clears its filter history, its stored values, its
pending corrections and its decision register, and reports no pulse for the
first 7 crossings of each channel (21 decisions) after the write takes effect.
Counted at the partition ports, with the write on ``cfg_write`` in cycle c,
the lane takes samples from cycle c+1 on, the decisions for the samples of
cycles c+1 to c+21 are suppressed and add no corrections, and the first
possible pulse is on ``cand_found`` in cycle c+29. When RUN is cleared in
cycle c, the last decision is reported in cycle c+2 and the found flag and
energy are 0 from cycle c+3.

While RUN is 1, a tail memory access (``TAIL_CMD`` with bit 0 or bit 1 set)
is rejected: the memory is not touched, ``TAIL_DATA`` keeps its value and the
sticky status bit ``tail_rejected`` is set. A TAIL_CMD in cycle c, like a
read, sees RUN as written up to cycle c-1. With both bits set the command
is a write. A TAIL_CMD with both bits clear does nothing.

A lane's state follows the cycle rotation, not the phase input. If the phase
jumps (a mark error), the channels' state is mixed for about 7 crossings and
then settles. In that time, which channel's THRESHOLD, ENERGY_SHIFT, tail
word and mask bit a decision uses is free. The lane is not restarted.

Channel mask
------------

Bits 3..1 of LANE_CTRL are MASK, and bit 1+j masks channel j of the lane. A
masked channel is still filtered, decided and corrected, so its found pulses
go on subtracting their tails from its later values. Only its report is
removed: in the cycles of its decisions the lane gives ``cand_found`` 0 and
``cand_energy`` 0. A masked channel therefore never appears in the hit map,
the four pulses of a frame, HIT_COUNT, the primitive buffer or the readout,
and the fifth largest pulse of a crossing can take the place of a masked one.
Because the corrections go on, clearing a mask gives at once the decisions
of a run in which the channel was never masked. Masking does not restart the
lane, and there is no hold-off.

Every write to LANE_CTRL sets RUN and MASK together. With RUN 0 the lane
reports nothing whatever MASK holds, and MASK is only seen in the read-back.
A core reset clears MASK with RUN, so every channel is reported once a later
write sets RUN, unless that write sets MASK as well.

A LANE_CTRL write whose command arrives in cycle a governs the decisions on
``cand_found`` from cycle a+5 on, which are the decisions on the sample
words that are on ``smp_data`` from cycle a-3 on. For a channel of phase k,
the first decision masked by a write that sets its bit is its first decision
on ``cand_found`` in cycle a+5 or later, and a write that clears the bit
makes that decision the first one reported. In frames, the channel of phase
k follows the new value from the frame whose word 0 is on ``trg_data`` in
cycle a+11-k or later. For example, for a write arriving in cycle 1000,
frames whose word 0 is on ``trg_data`` in cycle 1011 or later follow the new
value in all three phases, a frame at cycle 1010 in phases 1 and 2, a frame
at cycle 1009 in phase 2 alone, and frames at cycle 1008 or earlier not at
all.

MASK came with release 1.3.1 as a metal-only change, and release 1.4 has it
in its base layers. The mask behaves the same in both, with the effect
cycles, the reset and the read-back given above. In release 1.3 and
earlier, bits 3..1 of a LANE_CTRL write are ignored and read back as 0. ID
reads 16'h7470 in all of these releases, so software tells them apart by
writing LANE_CTRL with ones in bits 3..1 and RUN as wanted, and reading it
back. Releases 1.3.1 and 1.4 return the ones, and release 1.3 returns 0 in
bits 3..1. Note that the write masks all three channels of the lane until
the next write to LANE_CTRL. The mask does not tell release 1.3.1 from
release 1.4.

Trigger frame
-------------

The frame of crossing N holds the pulses whose peak is crossing N, that is,
the decisions made when the samples of crossing N+1 arrive. It is 96 bits:

==========  =====  ============================================
Bits        Width  Field
==========  =====  ============================================
95..84      12     crossing number of crossing N
83..60      24     hit map, bit c = pulse found on channel c
59..45      15     pulse 0: channel (5), energy (10)
44..30      15     pulse 1
29..15      15     pulse 2
14..0       15     pulse 3
==========  =====  ============================================

The frame of the locking crossing (crossing number 0) is the first frame sent
after a core reset. The locking crossing's own decisions are not in any
frame.

Pulses are the four found pulses of largest energy, in descending energy,
with equal energies ordered by lower channel number. A slot with no pulse
holds channel 31 and energy 0.

The frame is sent as three words on ``trg_data``, bits 95..64 first, with
``trg_first`` high on the first word. Word 0 of the frame of crossing N is on
``trg_data`` exactly 14 cycles after the cycle in which the phase-0 words of
crossing N+1 are on ``smp_data``. One frame is sent every crossing while the
input stage is locked. Outside that, and during a core reset, trg_data and
trg_first are 0.

The frame of crossing N goes out while crossing N+1 passes the pipeline, one
word a cycle. When a mark error cuts crossing N+1 to one or two cycles, the
next frame starts after word 0, or after words 0 and 1, and the frame of
crossing N holds only the decisions made in those cycles.

Downlink
--------

``dl_data`` is sampled on the rising edge of ``clk_dl``, one byte per bunch
clock. Bytes are:

================  ===============================================================
Byte              Meaning
================  ===============================================================
8'b0000_0000      idle
8'b00xx_xxxx      other values: ignored
8'b0100_dddd      accept, d = delay in crossings (0 to 15)
8'b0101_0000      counter reset
8'b01xx_xxxx      other values: ignored
8'b11pp_pppp      first byte of a configuration packet, payload p
8'b10pp_pppp      following byte of a configuration packet, payload p
================  ===============================================================

Fast commands are single bytes and may stand between the bytes of a
configuration packet, which they do not disturb. Idle bytes may also stand
between packet bytes. A new first byte abandons a packet in progress.

A configuration packet carries 6 payload bits a byte, first byte first:

=========  ===========================================================
Byte       Payload
=========  ===========================================================
0          op (1 = write, 0 = read) in bit 5, address bits 10..6
1          address bits 5..0
2          write only: data bits 15..10
3          write only: data bits 9..4
4          write only: data bits 3..0 in bits 5..2, bits 1..0 ignored
=========  ===========================================================

A read packet ends after byte 1, a write packet after byte 4. Following bytes
with no packet in progress are ignored. A downlink reset drops a packet in
progress.

An accept with delay d names the crossing that was exactly the trigger
latency old d crossings before the accept applies. The sender delays an accept
when its crossing's byte is taken by another command, and counts the delay in
d.

Command timing
--------------

Every completed command (accept, counter reset, register write, register
read) is written into an eight-entry FIFO on ``clk_dl`` and read on
``clk_core``. The clk_dl edge that samples the last byte of a command is
called its byte edge, and the command is written into the FIFO on that edge.
A command whose byte edge falls between core edges k-1 and k arrives in core
cycle k+5, that is, it is the command register's content in the cycle that
starts with edge k+5. This holds for any ratio of the two clocks, as long as
no clk_dl edge falls on a core edge, where either cycle is possible. Commands
arrive in order, at most one a cycle. A command that finds the FIFO full is
dropped. With the specified clocks the FIFO holds at most 4 entries.

The arrival phase of a fast command is the phase of the words that the input
stage sends to the partitions in its arrival cycle. A fast command that
arrives in a cycle of input phase p, in crossing X, is
applied at the start (phase 0) of crossing X+1 if ``p + CMD_OFFSET < 3``, and
of crossing X+2 otherwise. The phase p of the last fast command is kept in
``STATUS``. With the right offset, both cycles in which a command can arrive
give the same crossing. Fast commands that arrive while the input stage is
unlocked are ignored. Each crossing can apply one fast command. A second
command for the same crossing is dropped and counted (``COLLISIONS``). The
arrival phase in STATUS is updated by every fast command that arrives while
the input stage is locked, dropped ones included.

A counter reset applied at crossing Y gives crossing Y the number 0.

An accept with delay d applied at crossing Y requests crossing
``R = Y - L - d``, where L is ``TRIG_LATENCY``, and the window of crossings
``R - WB`` to ``R + WA``. Crossings here are the full crossings that the input
stage counts, so the request does not depend on crossing numbers or counter
resets. R is the (L + d)-th full crossing before crossing Y, counted back from
the last full crossing that ends before Y starts, and the window is the full
crossings around it. Crossings that mark errors cut short are skipped. An
accept can apply at the start of any crossing, also one of one cycle. L, WB
and WA are those held in the cycle in which crossing Y's phase-0 words are
on ``smp_data``. The header's crossing number is
read from frame R in the buffer before the packet starts.

Register accesses, for a command that arrives in cycle a:

============================================  ======================================
Access                                        Timing
============================================  ======================================
top register write, CLEAR                     in effect from edge a+2
top register read                             returns the values held in cycle a+1
REFUSED and STATUS bit 4 for a refused write  updated at edge a+3
REFUSED for a refused read                    updated at edge a+3
STATUS bits 1..0 for a fast command           updated at edge a+1
COLLISIONS and STATUS bit 5 for a fast        updated at edge a+2
command that is dropped
partition bus strobe (cfg_write, cfg_read)    on the partition ports in cycle a+2
partition register write                      register holds the value from edge a+4
reply of a top read or one of blocks 5 to 7   offered to the readout in cycle a+2
reply of a partition read, mapped or not      offered to the readout in cycle a+5
============================================  ======================================

On an idle readout a reply's word 0 is on ``ro_data`` 2 cycles after its
offer, in cycle a+4 for a top read and a+7 for a partition read.

The other counters and status bits follow the samples and the accepts. For
crossing Y, whose phase-0 words are on ``smp_data`` in cycle y, a cycle m
with ``smp_mark`` on the port, and an event packet whose word 0 is on
``ro_data`` in cycle w:

============================================  ======================================
Event                                         Timing
============================================  ======================================
CROSSING takes crossing Y's number            edge y+1
STATUS bit 2, for the mark that locks         edge m+1
MARK_ERRORS and STATUS bit 3, for a mark      edge m+2
error in cycle m
accept applied at crossing Y queued or        edge y+2
dropped
EVENTS or DROPPED counts it                   edge y+3
event packet's word 0, idle readout and       cycle y+9, y+7 when the window's
steady marks                                  first frame is missing but frame R
                                              is not, and y+5 when frame R is
                                              missing
window leaves the queue (flags decided)       edge y+3, or 4 edges before the last
                                              word of the event packet before it,
                                              whichever is later
MARKED counts the packet                      one edge after its window leaves
                                              the queue
window's place in the queue frees             edge w
============================================  ======================================

Inside the partition, with its write strobe in cycle c, PEDESTAL, GAIN_SHIFT
and COEFF apply from the sample on the partition port in cycle c+1,
THRESHOLD to decisions on the port from cycle c+4, and ENERGY_SHIFT to
pulses on the port from cycle c+7 (it travels with the candidate, so one
value serves both the energy and the tail products). A partition read strobe
in cycle c returns the data on ``cfg_rdata`` with ``cfg_rvalid`` in cycle
c+2, and sees writes made up to cycle c-1. A tail memory access writes the
memory at the end of cycle c+2, and a read of TAIL_DATA in cycle c+4 or
later returns the word read.

Primitive buffer and readout
----------------------------

The frame of every full crossing is also written into the primitive buffer,
whole, as it is formed for ``trg_data``. The buffer holds the last 512 such
frames, counted from the core reset. An accept queue holds up to 8 accepts
that wait for their packet; the packet being sent is not in the queue.

- An accept that finds the queue full is dropped and counted (``DROPPED``),
  and the next event packet to start after the drop has the dropped flag. The
  queue's eight places include the window whose first frame the readout is
  already reading ahead, which keeps its place up to the packet's word 0. An
  accept applied at crossing Y (phase-0 words in cycle y) is dropped if eight
  windows hold places in cycle y+1, so it finds the place of a packet whose
  word 0 is in cycle w free if y >= w-1. A packet whose word 0 is in cycle w
  has the dropped flag if an accept was dropped at an edge from the previous
  packet's word 0 to edge w-1, so a drop at edge w (y = w-2) marks the
  packet after it. The timing table under Command timing gives these edges.
- The accepted events are numbered from 0 after a core reset, in the order
  in which they are queued.
- A requested frame that was not written since the core reset (the window
  reaches back before the first frame) is sent as six zero words, and the
  packet has the missing flag. Its header carries crossing number 0 if the
  requested frame itself is missing.
- A frame that was overwritten before it is read is sent as read, and the
  packet has the overwritten flag. Because the flag goes out in word 0, it
  is decided when the window leaves the queue: the packet is flagged if the
  oldest frame present, aged by w + 2 more crossings, would be 512 or more
  frames old. The latency bounds below keep this from happening with legal
  settings. Settings
  changed while windows wait can make the prediction wrong.

An event packet, on ``ro_data``, one word a cycle with ``ro_valid`` high:

========  ============================================================
Word      Content
========  ============================================================
0         {2'b10, dropped, missing, overwritten, 7'b0, frames[3:0]}
1         event number, 16 bits
2         {4'b0, crossing number of the requested frame}
3..       frames R-WB to R+WA, oldest first, six words each, frame bits
          95..80 first
========  ============================================================

A reply packet is two words: ``{2'b11, 3'b000, address[10:0]}`` and the data.
A read of an unmapped address returns 0.

Packets are sent whole, with ``ro_first`` high on word 0, and with exactly
one idle cycle between packets that follow each other. ``ro_data`` is 0
whenever ``ro_valid`` is 0. When a packet ends and both a reply and an accept
wait, the reply goes first. On an idle readout a reply and an event packet
may go in either order. After a reply, a window that waits when the reply
ends goes next, so at most one reply stands between two event packets. There
is one reply buffer, which frees when the reply's second word is sent, so a
read that arrives in the cycle of that word is taken. A read that arrives
while a reply waits, or while an earlier read is still unanswered, is refused
(no reply) and counted (``REFUSED``).

The trigger latency bounds, with ``w = WB + WA + 1`` frames, are
``WA + 8 <= L <= 476 - WB - 17w``. The upper bound allows an accept delay of
15 crossings, a full queue of eight packets of ``3 + 6w`` words each with a
reply and an idle cycle after each, and the reading of the window, whose
newest frame is read 2(w - 1) crossings after its oldest. With
``WB = WA = 2`` the range is 10 to 389, and with ``WB = WA = 7`` it is 15 to
214. At the bound, the newest frame of a window is read at an age of at most
511 frames, so with legal settings no frame is overwritten before it is read
and no packet has the overwritten flag.

Mark errors change only which frames are stored. Frames of crossings cut
short are not written, so the buffer takes at most one write in three
cycles whatever the marks do, and a packet in flight reads every frame of
its window in time. Its frames and flags follow the rules above. The frames
are the stored frames of the window's full crossings, the missing flag
covers only frames from before the first stored frame, and the overwritten
prediction holds. A window around cut crossings therefore holds frames whose
crossing numbers skip the numbers of the cut crossings. For example, with
the marks of the example under Channels and phases, the crossings of cycles
0 and 6 are consecutive full crossings, and a window holding both has
consecutive frames with crossing numbers n and n+3. A stored frame whose
following crossing was cut short holds only the decisions of that
crossing's cycles, as described under Trigger frame.

Register map
------------

Addresses are 11 bits. Bits 10..8 select the block: 0 is the top, 1 to 4 are
partitions 0 to 3, and 5 to 7 are unmapped. Bits 7..0 are the address inside
the block. All registers are 16 bits, unused bits read 0.

Top registers:

=======  ============  ====  ========  ===================================================
Address  Name          Type  Reset     Content
=======  ============  ====  ========  ===================================================
8'h00    ID            RO    16'h7470  identification
8'h01    TRIG_LATENCY  RW    100       L, 9 bits, checked on all 16 bits written
8'h02    WINDOW        RW    16'h0022  WB in bits 2..0, WA in bits 6..4
8'h03    CMD_OFFSET    RW    0         bits 1..0 (others ignored), value 3 refused
8'h04    STATUS        RO    0         see below
8'h05    SCRATCH       RW    0         no function
8'h06    EVENTS        RO    0         accepts queued since CLEAR, wraps
8'h07    DROPPED       RO    0         accepts dropped, saturates
8'h08    MARKED        RO    0         packets with missing or overwritten flag, saturates
8'h09    MARK_ERRORS   RO    0         smp_mark disagreements, saturates
8'h0A    REFUSED       RO    0         refused writes and reads, saturates
8'h0B    COLLISIONS    RO    0         fast commands dropped, saturates
8'h0C    CLEAR         WO              clears 8'h06 to 8'h0B and sticky bits
8'h0D    CROSSING      RO              current crossing number
8'h0E    HIT_SELECT    RW    0         channel of HIT_COUNT in bits 4..0
8'h0F    HIT_COUNT     RO    0         frames with the selected hit bit, saturates
=======  ============  ====  ========  ===================================================

HIT_SELECT and HIT_COUNT came with release 1.1. In release 1.0, 8'h0E and
8'h0F are unmapped: writes are ignored and reads return 0.

A write to TRIG_LATENCY or WINDOW that would leave L outside its bounds, or to
CMD_OFFSET with the value 3, is refused: the register keeps its value,
REFUSED increments and the sticky bit is set. Writes to read-only or unmapped
addresses are ignored. CLEAR sets EVENTS to zero without changing the event
numbers of the packets, which count from the core reset. A counter event in
the cycle of a CLEAR is kept.

STATUS bits: 1..0 phase of the last fast command's arrival, 2 input stage
locked, 3 mark error seen, 4 write refused, 5 command collision.

Hit counter
~~~~~~~~~~~

HIT_COUNT gives the hit rate of one channel without reading frames out, for
threshold scans and searches for hot channels. HIT_SELECT bits 4..0 name the
channel c (0 to 23), and HIT_COUNT counts the trigger frames whose hit-map
bit c (frame bit 60+c) is set. Values 24 to 31 select no channel, and
HIT_COUNT then stays where it is. HIT_SELECT reads back bits 4..0, and bits
15..5 read 0. Writes to HIT_COUNT are ignored, and no write to either
register is refused.

A frame is counted at the ``clk_core`` edge that puts its word 0 on
``trg_data``, so in cycle f, with ``trg_first`` high, HIT_COUNT already
includes that frame. A frame is counted with its hit map as formed, also
when a cut crossing keeps its word 1 from being sent. The count stops at
16'hFFFF and stays there until it is zeroed. Only frames that are sent are
counted, so nothing is counted while the input stage is unlocked or the core
is in reset.

For a command that arrives in cycle a (the timing table above):

- A write to HIT_SELECT sets the channel and zeroes HIT_COUNT at edge a+2.
  The frame whose word 0 is on ``trg_data`` in cycle a+2 is not counted. The
  first frame counted for the new channel is the one whose word 0 is on
  ``trg_data`` in cycle a+3. A write of the value already held zeroes the
  count too.
- CLEAR zeroes HIT_COUNT at edge a+2 with the rule of the other counters: the
  frame whose word 0 is on ``trg_data`` in cycle a+2 is kept, so HIT_COUNT
  is 1 after edge a+2 if that frame has the selected bit set, and 0
  otherwise.
- A read of HIT_COUNT returns its value in cycle a+1. A frame whose word 0
  is on ``trg_data`` in cycle a+1 or earlier is included, and one whose word
  0 comes in cycle a+2, the edge at which the reply is loaded, is not. A read
  of HIT_SELECT returns the channel held in cycle a+1.
- A core reset sets both registers to 0, so channel 0 is counted from the
  first frame after a core reset.

For example, a write of 5 to HIT_SELECT that arrives in cycle 1000, and a
read of HIT_COUNT that arrives in cycle 1120, with no CLEAR between them:
the reply holds the number of frames with hit-map bit 5 set whose word 0 is
on ``trg_data`` in cycles 1003 to 1121.

Partition registers, per lane at base ``8'h00`` (lane 0) or ``8'h80``
(lane 1):

=========  ============  ====  ========  =============================================================================================
Offset     Name          Type  Reset     Content
=========  ============  ====  ========  =============================================================================================
8'h00      LANE_CTRL     RW    0         bit 0 RUN, bits 3..1 MASK (bit 1+j masks channel j)
8'h01      LANE_STATUS   RO    0         bit 0 running (equals RUN), bit 1 tail_rejected (sticky, cleared by any write to LANE_STATUS)
8'h02      TAIL_ADDR     RW    0         bits 5..0
8'h03      TAIL_CMD      WO              bit 0 write TAIL_DATA to TAIL_ADDR, bit 1 read TAIL_ADDR into TAIL_DATA
8'h04-07   TAIL_DATA0-3  RW    0         tail word bits 15..0 to 63..48
8'h10+16j  PEDESTAL      RW    0         channel j, bits 11..0
8'h11+16j  GAIN_SHIFT    RW    0         bits 1..0
8'h12+16j  THRESHOLD     RW    16'hFFFF  16 bits unsigned
8'h13+16j  ENERGY_SHIFT  RW    0         bits 2..0
8'h14+16j  COEFF0-4      RW    0         8 bits signed each, to 8'h18+16j, read back in bits 7..0 without sign extension
=========  ============  ====  ========  =============================================================================================

j is the channel index in the lane (0 to 2). A tail read takes effect in
TAIL_DATA within 4 cycles of the command, before any following command can
arrive. A read and a write of one partition register in the same cycle both
act, and the read returns the old value. The downlink cannot produce this,
because commands arrive one at a time.

Resets
------

Each domain has its own reset, and release passes a two-flop synchronizer in
the domain. ``test_mode`` bypasses the synchronizers so that the tester
drives the resets directly. A reset of one domain alone is asserted
synchronously inside the chip: the domain first stops its FIFO pointer at
the next clock edge, and its other registers are cleared one edge later, so
that the pointer that stays out of reset never sees its inputs change inside
its setup window. The trigger and readout outputs go to 0 at once when
rst_core_n falls. When both ports are low, everything is cleared at once,
the FIFO pointers included.

==========================  ================================================
Reset                       Effect
==========================  ================================================
rst_core_n alone            core logic returns to its reset state: input
                            stage unlocked, lanes stopped, registers at their
                            reset values, accept queue and reply lost, frame
                            count zero, trg and ro outputs 0. Commands in
                            the FIFO are discarded after the release.
rst_dl_n alone              the packet in progress is dropped. Commands
                            already in the FIFO are still executed. Frames
                            and readout go on.
both                        everything, including the FIFO pointers
==========================  ================================================

Minimum lengths, with both clocks running:

- rst_core_n alone: 16 clk_core cycles.
- rst_dl_n alone: 8 clk_dl cycles.
- both together: 8 clk_dl cycles of overlap.

The 16 cycles of a core reset make sure that the downlink side has closed its
FIFO input before the core leaves reset, so that the discard after the
release empties the FIFO. The logic itself needs 2 cycles of either reset.

No command is taken from the downlink while the core is in reset or is
discarding the FIFO. A command whose byte edge falls in that time is lost. A
command whose byte edge falls in the first two clk_dl cycles of a downlink
reset alone may still be executed. A command that completes within 8 clk_dl
cycles after a release may be taken or lost, except that after a release of
rst_dl_n alone, fast commands are taken from the third clk_dl edge on, and a
packet whose first byte comes on the fourth edge or later. Every command
whose bytes all come 8 clk_dl cycles or more after the later of the two
releases is taken.
