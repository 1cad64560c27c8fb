Release 1.1: the hit counter ECO
================================

Release 1.1 adds HIT_SELECT and HIT_COUNT to the top (``doc/interface.rst``,
Hit counter) as a functional ECO on the signed-off layout of release 1.0.
The plan is ``doc/eco_plan.rst``, and its review is in
``doc/design_review.rst`` (ECO-1 to ECO-11). This record covers the
netlist change, the layout stage and its sign-off. The testbench, model and
cases are in ``runs/hit_counter_bench.rst``.

The ECO in brief
----------------

The RTL change is ``eco/rtl.patch`` (``reg_map``, ``tpg_frame_path`` and
``laholm_tpg``). The cells that go into the layout come from a module of
their own, ``eco/netlist/hit_counter_patch.v``, synthesized alone on the
approved list: 162 cells, 21 of them flops. ``flow/laholm_tpg/hit_counter.tcl``
reads release 1.0's top after its post-route repair (``7_eco.odb``) and:

#. connects the patch to the released nets at the cut points of the plan,
   each released net taking one new load, with a fan-out buffer where the
   patch reads an input on several pins (stage address, stage read, reset);
#. moves the D pins of the 16 ``u_regs.reply_top_data`` flops to the patch's
   outputs, which OR the counter's read value into the released value;
#. swaps the 21 flops to their scan twins and names them as synthesis of
   the patched RTL does (``u_regs.hit_count[i]``, ``u_regs.hit_select[i]``);
#. puts each new cell at the centre of its connections, then clocks the
   flops from three new ``sg13g2_buf_4`` leaves on ``clknet_6_7__f_clk_core``
   and ``clknet_6_22__f_clk_core``, each checked to hang below buffers only;
#. takes each flop's scan enable from the nearest released scan-enable net
   with room, and stitches the 21 flops into chain 33 after
   ``u_regs.reply_top_data[4]``;
#. holds every released cell and net (dont_touch), repairs the new ones,
   legalizes with released cells locked, places fill again and reroutes
   the touched nets incrementally.

The stage log gives::

    reset: net1543, room for 6
    patch: 165 cells, 21 flops
    clock: clkbuf_eco_hit_0 on clknet_6_7__f_clk_core, 7 flops, 73 um from the feed's driver
    clock: clkbuf_eco_hit_1 on clknet_6_7__f_clk_core, 7 flops, 66 um from the feed's driver
    clock: clkbuf_eco_hit_2 on clknet_6_22__f_clk_core, 7 flops, 126 um from the feed's driver
    clock: clkbuf_eco_hit_0 below 7 buffers from clk_core, no gate
    scan: 21 flops after u_regs.reply_top_data[4]$_DFFE_PP0P_, before u_regs.reply_top_data\[5\]$_DFFE_PP0P_

Cells added, by type (``8_hit.rpt``): 11 ``sg13g2_buf_2`` (3 of synthesis,
3 fan-out buffers at the cut points ``rst_n``, ``stage_read`` and
``stage_address[1]``, and 5 that ``repair_design`` put on 4 new nets, the
reset's fanout of 21 among them), 16 ``sg13g2_sdfrbpq_1`` and 5
``sg13g2_sdfrbpq_2`` (setup repair sized 26 new cells up), 3 ``sg13g2_buf_4``
clock leaves, and 138 logic gates of 23 types. Setup repair before routing
took the counter's worst path from -0.226 ns (placement estimate, before
legalization) to +0.083 ns by sizing new cells alone. Hold repair found
nothing to do, and no repair round was needed on the extracted wires.

Results
-------

Figures of release 1.0 are those of its release build (``runs/release.rst``),
and the release 1.1 build (``runs/release_1_1.rst``) gave the same ones for
release 1.0 again. The ECO figures come from the release 1.1 build.

===============================  ==============  ==============
Top                              Release 1.0     Release 1.1
===============================  ==============  ==============
Setup, func slow (sign-off)      +1.398 ns       +1.264 ns
Hold (sign-off, worst)           +0.069 ns       +0.068 ns
Flat setup / hold (own)          +1.393 / 0.102  +1.263 / 0.100
Hold-repair area (own)           7.24 %          7.16 %
IR drop VDD / VSS (top)          0.173 / 0.113 % 0.174 / 0.113 %
IR through both levels (own)     0.24 / 0.18 %   0.24 / 0.18 %
Insertion delay, worst (own)     1.953 ns        1.954 ns
Power (workload, typ)            156.8 mW        157.0 mW
Cell area (sign-off)             261,493 um2     264,396 um2
Scan chain 33                    317 flops       338 flops
===============================  ==============  ==============

The worst setup path of release 1.1 is a new one, from
``u_regs.hit_select[0]`` through the 24-to-1 select and the increment to
``u_regs.hit_count[14]``, at +1.264 ns. That is the crossing that the
review's ECO-4 pointed at: the select lines run from the counter, which the
placement put between the register map and the hit map, to the select
beside the hit map and back. The hold-repair count did not change (2,035
cells), and the area share fell because the cell area grew.

The frozen table (``signoff/laholm_tpg_eco.toml``) passed with no change to
ports, pin shapes, pin order, outline or the placement of any released
cell, and the goals: 173 cells added (goal at most 350), 0 moved, 0
removed, 0 resized, 307 nets rerouted by sign-off's count (goal at most
400; the stage's own count, nets whose pins changed or that touch a new
cell, is 247). The router's own check keeps release 1.0's 61 markers at the
notch pins and adds none.

Equivalence: sign-off's ``equiv`` (against the patched RTL synthesized
whole) and ``rtl`` (against the patched RTL) pass on the ECO configuration,
and ``make equiv-eco`` proves the ECO's routed netlist equal to the patched
RTL's synthesized reference in functional mode::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ... assuming inputs held at constants: scan_en=0

The same run on a copy with the first inserted NAND made a NOR gives
``Verdict: NOT-EQUIVALENT (exit 1)`` (``make test-equiv-eco``).

Release 1.0 unchanged
---------------------

``eco/release_1_0.sha256`` holds the SHA-256 of both levels' final DEF and
GDS from the build of release 1.0 made at the start of this work, and
``make signoff`` checks the rebuilt files against it (``make
check-release-1-0``)::

    pnr/tpg_partition/final.def: OK
    pnr/tpg_partition/final.gds: OK
    pnr/laholm_tpg/final.def: OK
    pnr/laholm_tpg/final.gds: OK

What failed on the way
----------------------

- The first stage run stopped on ``ODB-0373``: a net set dont_touch takes
  no new pin. The released cells and nets are now held only after the
  patch, clock and scan connections are made.
- It then stopped on the router's 61 markers, the ones release 1.0's route
  already has at the notch. The stage now compares against
  ``6_route_drc.rpt`` of release 1.0, as the post-route stage does.
- Sign-off's ``parasitics`` found 64 nets without parasitics. The new flops'
  names held bare brackets (``u_regs.hit_count[0]$_DFFE_PN0P_``), which the
  DEF reader took as bus bits, so their pins fell off the nets. Instance
  names now escape the brackets as the released flops' names do. The same
  fault on the fan-out buffers' names left two nets open in the next run,
  and was fixed the same way.
- An exception for fill in ``[frozen]`` was refused as matching no change,
  since the placement check leaves fill aside. It was removed.
- With the released bench, the ECO configuration fails only the config run,
  at cycle 819, where the reply to the read of 8'h0E is 16'h001F against
  the released 16'h0000. That is the change itself. The ECO configuration
  runs config from ``tests/cases/hit_counter``, where only that expectation
  differs (``runs/hit_counter_bench.rst``). On the ECO's synthesized and
  final netlists, gate simulation passed the other 11 released runs.

Not run or left open
--------------------

- The ECO's repair ran with every released cell held, so a released path
  that the ECO had made fail could not have been mended; none failed.
- The hit counter flops keep the patch's suffix ``$_DFFE_PN0P_`` where
  synthesis of the whole patched top writes ``$_DFFE_PP0P_``. Sign-off pairs
  registers by their output nets, which carry the same names.
- Equivalence, as in release 1.0, is shown with the scan controls low only.
