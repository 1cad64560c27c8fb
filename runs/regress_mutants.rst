Mutant survivors of the extra draws, and the regression cases
==============================================================

Release 1.1's extra mutant draw with ``--seed 1`` caught 25 of 30 mutants at
the top, under the 85% bar, and every survivor sat in release 1.0 logic,
whose cases in ``tests/cases/top`` are locked. We repeated the draws with
seeds 1, 2 and 3 at the top and seed 1 at the partition on ``7f1f7c0``,
wrote new cases for the survivors that an output can see, and worked out why
the others cannot be seen. The RTL and the draws were not changed.

The new cases are in ``tests/cases/regress``, written by ``make
regress-cases`` (``tests/gen_regress_cases.py``). Their README says what each
does. To fit them into sign-off's 12 bench runs, cmd_offset and lane_stop now
share one run, and the twelfth run plays the four new cases one after
another. Both design descriptions have the same 12 runs:

==  ======================================================================
#   Run
==  ======================================================================
1   ``+test=workload``
2   ``+test=rejected``
3   ``+test=readout_full``
4   ``+test=reset_core``
5   ``+test=reset_dl``
6   ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+2032``
7   ``+test=counter_reset``
8   ``+test=cmd_offset,lane_stop``
9   ``+test=close_pulses``
10  ``+test=counters``
11  ``+cases=hit_counter +test=config,hit_counting,hit_resets,hit_saturation``
12  ``+cases=regress +test=lane_restart,lane_registers,fast_bytes,sort_slots``
==  ======================================================================

The twelfth run is 91,016 core cycles (760 us simulated) and took 0.95 s in
sign-off's bench check at the top. All 12 runs took 12.6 s together there,
against the 40 s of the bench's budget.

Survivors
---------

The instance names are those of the top's draw. The partition draws its
mutants in ``dut.u_part0``.

====  ==========================================  =============================  ===========================
Draw  Survivor (file and line as the check        Change                         Now
      prints them)
====  ==========================================  =============================  ===========================
top   ``rtl/tpg_lane_correct.v:33``,              bit 20 of ``{r_d[19], r_d} -   survives, proved
s1    ``u_part3.g_lane[1]`` stored_next           {1'b0, corr_first}`` stuck at  unobservable (below)
                                                  1 as the saturation's choice
top   ``rtl/cmd_fifo.v:63``                       ``u_fifo.active`` never reset  survives, unobservable
s1                                                                               (below)
top   ``rtl/tpg_lane.v:139``, ``u_part0``         ``~start`` stuck at 1 in       caught by lane_restart
s1    lane 1                                      ``keep``
top   ``rtl/tpg_frame_path.v:101``                ``u_frame_path.tag`` never     survives, unobservable
s1                                                reset                          (below)
top   ``rtl/tpg_partition.v:37``                  ``u_part3.cfg_addr_q`` never   survives, unobservable
s1                                                reset                          (below)
top   ``rtl/tpg_lane_regs.v:111``, ``u_part0``    ``read_d[2]`` stuck at 1 as    caught by lane_registers
s1    lane 1 (control)                            the load condition of
                                                  ``data_word``
part  ``rtl/tpg_lane_regs.v:33``, lane 0          ``cfg_addr[4]`` inverted in    caught by lane_registers
s1                                                ``cfg_addr == 7'h01``
top   ``rtl/readout_builder.v:67``                ``(fetch_left == 4'd0) &       survives, proved under
s2                                                ~frame_pending`` stuck at 1    an assumption (below)
                                                  in ``pop``
top   ``rtl/reg_map.v:176``                       ``u_regs.refuse_q`` never      survives, unobservable
s2                                                reset                          (below)
top   ``rtl/dl_decoder.v:30``                     ``dl_data[1]`` stuck at 0 in   caught by fast_bytes
s2                                                ``dl_data == 8'h50``
top   ``rtl/frame_merge4.v:51``,                  bit 15 of ``from_b`` inverted  caught by sort_slots
s2    ``u_merge_groups`` slot 3                   in slot 3
top   ``rtl/tpg_partition.v:37``                  ``u_part1.cfg_write_q`` never  survives, unobservable
s3                                                reset                          (below)
top   ``rtl/tpg_lane_regs.v:39``, ``u_part3``     ``cfg_wdata[1:0] != 2'b00``    caught by lane_registers
s3    lane 0 (control)                            stuck at 1 in ``cmd_valid``
top   ``rtl/tpg_lane_regs.v:83``, ``u_part0``     ``~run_d`` stuck at 0 in       caught by lane_restart
s3    lane 1 (control)                            ``start``
====  ==========================================  =============================  ===========================

Each caught mutant was first run through the new cases on the bench that
sign-off had built for its draw (``+signoff_mutant=N``), and then the whole
draw was repeated (table below).

Survivors that no output can see
--------------------------------

The saturation in ``stored_next`` only ever saturates downwards. Its input
is ``r_d`` less the first tail coefficient's product, and that product is
unsigned, so the difference lies between -2^19 - 2^18 + 1 and 2^19 - 1 and
can never exceed the positive limit. A mutant that always picks 20'h80000
therefore changes nothing. ``make check-mutant-proofs`` now proves this
(``stored_next_condition_stuck``, k-induction depth 32, smtbmc z3, 295 s).

The lost resets all sit on registers that load, at every edge, a value that
is held at its reset value by the same reset. The core reset that the
partitions and the frame path see is the output of a flop, so it always
spans at least one clock edge, and at that edge the register takes its
reset value anyway. Until then it feeds only registers that are still in
reset:

- ``u_frame_path.tag``: the mutated netlist removes the reset of stage 1 of
  the 13-stage tag line. Stage 1 loads stage 0, which is held at 0, and
  feeds only stage 2.
- ``u_part3.cfg_addr_q`` and ``u_part1.cfg_write_q``: partition input
  registers, loaded from the top's bus flops (``addr_q``, ``write_q``) and
  read only by the lanes' registers and the read-back register.
- ``u_regs.refuse_q``: loaded from the stage flops of the register map, and
  read only by REFUSED and the sticky bit in STATUS.
- ``u_fifo.active``: only a reset of both ports clears it, and the write
  side's ready synchronizer and run flag are cleared by the same reset, so
  ``active`` loads 0 at the first clk_dl edge in or after the overlap. A
  stale 1 can only hold the core's ``ready`` low for up to four core cycles
  after that edge. The write side's synchronizer first samples ``ready`` two
  clk_dl edges later (about six core cycles), because its own FIFO reset
  lasts two edges, and the read side has nothing to read, because the
  pointers were cleared.

The removed term of ``pop`` (all frames of the window fetched, none in
flight) holds whenever the other terms do. ``pop`` then needs a started
packet whose send side is at its last frame or has finished it. The send
side takes a frame from the read data register every six cycles. The fetch
side reads the next frame as soon as the register is free, which takes three
cycles from the read to the capture and a cycle more behind a buffer write
or the crossing number's read, so the frame is there before its take. By the
last frame's take nothing is left to fetch or in flight. Sign-off's own
proof was undecided after a minute. Our proof below covers it for buffer
writes at least three cycles apart.

Figures
-------

The first four rows ran on ``7f1f7c0``, before any change, and the others
on the sources of ``fc2bb75``. Every run used ``-j 4``, and the folders are
under ``build/so/``.

=========================  ==============  ===============  =============  ================
Draw                       Folder          All mutants      Control        Survivors
=========================  ==============  ===============  =============  ================
top, seed 1, before        top_s1_before   25 of 30, 83.3%  19 of 20, 95%  5, and 1 control
top, seed 2, before        top_s2_before   26 of 30, 86.7%  20 of 20       4
top, seed 3, before        top_s3_before   29 of 30, 96.7%  18 of 20, 90%  1, and 2 control
partition, seed 1, before  part_s1_before  29 of 30, 96.7%  20 of 20       1
top, default draw          top_after       29 of 30, 96.7%  20 of 20       1, proved [1]_
partition, default draw    part_after      28 of 30, 93.3%  20 of 20       2, proved [1]_
top, seed 1                top_s1_after    26 of 30, 86.7%  20 of 20       4
top, seed 2                top_s2_after    28 of 30, 93.3%  20 of 20       2
top, seed 3                top_s3_after    29 of 30, 96.7%  20 of 20       1
partition, seed 1          part_s1_after   30 of 30, 100%   20 of 20       0
=========================  ==============  ===============  =============  ================

.. [1] The top's survivor is the test enable of a lane's datapath clock gate
   (``datapath_gate_test_enable``), the partition's two are saturation
   values of the correction loop (``r_next_negative_bit19`` and
   ``stored_next_saturation_bit1``), all proved by ``make
   check-mutant-proofs``.

The seed 1 draw at the top failed its bar before (25 of 30, under 85%).
Every other draw passed before and after. The default draws ran with lock,
design, bench and coverage. In those, lines and branches were 100% at both
levels (top 802 of 802 lines and 360 of 360 branches, partition 265 of 265
and 135 of 135). Lock was not applicable, as there is no lock folder to compare
with. Design and bench passed.

``make test-regress-cases`` builds the testbench in Verilator with the kit's
cell and memory models, runs the four cases and the bad copy::

    lane_restart: BENCH PASS
    lane_registers: BENCH PASS
    fast_bytes: BENCH PASS
    sort_slots: BENCH PASS
    bad_lane_registers: BENCH FAIL 2 mismatches, 0 failed checks
    REGRESS PASS

The bad copy fails on exactly its two changed replies::

    cycle 366: mismatch: ... ro_data 8fc5, expected 1 06400000 0 1 3e3c
    cycle 1161: mismatch: ... ro_data 0003, expected 1 16d00000 0 1 0001

Proofs of the lost resets and of pop
------------------------------------

``make check-reset-mutant-proofs`` (``scripts/checks/reset_mutant_proof.py``)
now proves the six survivors above unobservable at the outputs of the
smallest module that holds them. Each proof builds the original module and a
mutated copy on shared inputs, asserts their outputs equal in every cycle
from reset, and asserts every register of the two copies equal as the
inductive invariant, apart from the mutated register while it may still
differ. Registers without a reset in both copies (the FIFO entries) start
from the same value. The proofs are k-induction on smtbmc z3. Any verdict
other than a finished proof fails.

A lost reset is made as the draw makes it. In the draw's mutant netlist the
register's reset pin is ``rst_n | on[N]``, so the register loses its reset
and loads at every clock edge, in reset too. The proof does the same to the
register's flop in the mutated copy, so its initial value is free.

=======================  ================  ===========================  =====  =====
Survivor                 Unit              Cut out                      Depth  Time
=======================  ================  ===========================  =====  =====
``tag`` stage 1          tpg_frame_path    every submodule              4      1 s
``cfg_addr_q``           tpg_partition     both lanes                   4      1 s
``cfg_write_q``          tpg_partition     both lanes                   4      1 s
``refuse_q``             reg_map           nothing                      6      7 s
``active``               cmd_fifo          nothing                      10     4 s
term of ``pop``          readout_builder   the buffer's two macros      8      12 s
                         and frame_buffer
=======================  ================  ===========================  =====  =====

The times are from one run of ``make check-reset-mutant-proofs`` on the
sources of ``e304e73``, 28 s in all, one proof at a time. Depths are in
solver steps. The register map, the FIFO and the readout run with their
clock gates (the kit cell's latch and AND) and one step per clock edge, so
there a cycle takes two steps.

The proofs rest on these assumptions:

- The reset is asserted in the first cycle, so at least one clock edge
  falls in it, and it is released only after an edge, as the flop that
  drives it does. Inputs change only after a rising edge of their clock.
  ``scan_en`` and ``test_mode`` are low.
- The frame path's submodules are cut out and their outputs are shared free
  inputs, so the tag line and the list flags are proved for any input
  stage. Everything that they drive is compared at the cut.
- The lanes are cut out of the partition in the same way. A lane's inputs
  are compared only where the lane uses them: while its reset is released,
  and its address and write data only in a cycle with its cfg_write or with
  ``cfg_read_q``. This rests on reading ``tpg_lane_regs``, whose registers
  load only on a write and whose read data is combinational from the
  address, and on ``found`` and ``energy`` leaving from registers.
- ``cfg_write`` and ``cfg_read`` are low while ``rst_core_n`` is, because
  the top's bus registers share the core reset. Without it a write just
  before a reset could reach a lane through ``cfg_write_q``.
- Both FIFO resets fall together, each rises only with its own clock, and
  clk_dl rises at least once inside every FIFO reset before either side
  leaves it. The specified overlap of 8 clk_dl cycles gives that. The two
  clocks are otherwise free, so the proof needs no clock ratio.
- The readout's windows hold 1 to 15 frames, with no more missing than
  there are frames, and the buffer is written at most once in three cycles,
  as the crossing starts come while the marks arrive where expected. The
  invariant of the pop proof also states the original's frame count
  (frames of the window not yet taken are in the fetch count, the read
  pipeline or the read data register) and a deadline for each word of a
  frame, so that a frame is always in the register at its take.

``make test-reset-mutant-proofs`` runs each proof on a mutant of the same
register or term that an output must show. It checks outputs alone, with no
invariant, to the depth given, and each run ends with a failed assertion at
an output or a cut pin:

==========================================  ===========  ===============================
Bad input                                   Steps        First difference
==========================================  ===========  ===============================
``tag`` stage 1 reset to a crossing start   16           frame start at the formatter
``cfg_addr_q[7]`` stuck at 1                8            a lane's ``cfg_write``
``refuse_q`` stuck at 1                     20           ``reply_data`` (REFUSED)
``active`` stuck at 1                       40           ``cmd_data``
send term of ``pop`` stuck at 1             40           ``pop``
==========================================  ===========  ===============================

The same target also sees the pop proof fail as undecided at depth 1, the
FIFO proof fail on a one-second time-out, and the register map's proof fail
with no solver.

Not covered by these proofs: the lanes and the frame path's submodules
themselves (cut out as stated), a reset that is released without a clock
edge inside it, and buffer writes closer than three cycles apart, as
consecutive misplaced marks would give. A bounded search for a trace of the
pop survivor with unrestricted buffer writes (``readout_pop_term_any_writes``
with ``--outputs-only --depth 70``) had reached step 17 after 3 minutes and
was stopped, so that case is open.

Not done
--------

- The survivor in ``pop`` is proved only for buffer writes at least three
  cycles apart (above).
- A case with core resets of 2 to 15 cycles, shorter than the specified 16,
  was tried for the tag line. It passed on the RTL but could not see the
  drawn mutant, for the reason above, and was not kept.
- The lane RTL changed for power after these cases. The cases check outputs
  only and still pass, and the saturation proof still finds its text.
