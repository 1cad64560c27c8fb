Own checks on the clock-tree databases
======================================

The sign-off command leaves some targets of the specification unmeasured:
the scan chains as shifted, unknown outputs after reset, partition
utilization, channel widths, hold-repair area, insertion delay through the
hierarchy, flat timing across the levels and the split of the IR-drop budget.
Our own scripts in ``scripts/checks/`` measure these, and ``make own-checks``
runs them all, with one target each (table below). The layout checks read
the final, routed database of each level by default. Routing has not run
yet, so this record comes from ``make -k own-checks OWN_STAGE=4_cts``, which
reads the clock-tree stage instead, at commit ``d895291`` on these
databases:

===================================================  =============  ============
File                                                 Written (UTC)  sha256
===================================================  =============  ============
``build/pnr/tpg_partition/1_floorplan.odb``          23:03:45       19140f635841
``build/pnr/tpg_partition/4_cts.odb``                23:04:19       49e495c63e1a
``build/pnr/tpg_partition/*_slow_1p08V_125C.lib``    23:04:20       5afb1a267cf8
``build/pnr/laholm_tpg/4_cts.odb``                   23:04:39       e42bb46fc19c
===================================================  =============  ============

The databases were rebuilt several times while the checks were written, so
figures from an earlier database differ (the top then had 1,359 hold cells,
5.0% of its area, and 2.23 ns of insertion delay). All checks ran in one make
call on the files above, with the same hashes before and after.

Results
-------

==================================  ======================  ===============================  ======
Check (make target)                 Target                  Measured on the files above      Result
==================================  ======================  ===============================  ======
Scan shift (check-scan-shift)       every chain, delay      partition 8 chains (7 x 341,     pass
                                    equal to its length     1 x 342 flops), top 39 chains
                                                            with 13,098 flops
Unknown outputs (check-reset-x)     none after reset        0 of 900 cycles, 287 frames,     pass
                                                            136 readout words
Utilization (check-utilization)     53%                     53.0% (50.7% without the         pass
                                                            layout reserve)
Channels (check-channels)           at most 25 um           15.12, 15.12 and 15.12 um        pass
Hold-repair area                    under 8% a level        partition 2.17%, top 6.20%       pass
(check-hold-area)
Insertion delay                     at most 5.1 ns, slow    2.064 ns through u_part0, top's  pass
(check-insertion-delay)             corner                  own registers 1.965 ns
Approved list                       no cell off the list    partition 24,169 and top 13,943  pass
(check-approved-final)                                      instances
Flat timing (check-flat-timing)     no negative slack       not run, no routed database      fail
IR split (check-ir-split)           3% per rail             not run, no sign-off report      fail
Clock-path slew (check-clock-slew)  only if constrained     no ``-clock_path`` limit set     pass
==================================  ======================  ===============================  ======

Scan shift
~~~~~~~~~~

The script writes a Verilog netlist from each level's database, traces every
chain from ``scan_in[i]`` through scan inputs, buffers, inverters and, at the
top, through the partition's own chains, and counts its flops. It then builds
the netlist in the simulator's two-state mode with cells from the slow
Liberty, its own model of ``sg13g2_slgcp_1`` (which the Liberty models leave
out) and the kit's SRAM models. Every register starts from a random value.
With ``test_mode`` and ``scan_en`` at 1, the resets released and both clock
ports on one 25 MHz clock, a random pattern goes into every chain for 502
cycles. A chain passes when its output equals its input exactly its length
earlier, at no other delay. Chains 0 to 31 of the top run through the
partitions, 32 to 37 hold the top's clk_core flops (316 or 317 each) and 38
its 283 clk_dl flops. Every scan flop of both netlists lies on a chain.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator runs the RTL top in four states, with the kit's cell and SRAM
models and without delays. Both resets are asserted from time 0 and released
after 20 core cycles. Random samples with a phase marker every third cycle
follow, then downlink packets that start all eight lanes, read ID, STATUS and
a partition address, and four accepts. The check samples ``trg_data``,
``trg_first``, ``ro_data``, ``ro_valid``, ``ro_first`` and ``scan_out`` at
every falling clk_core edge from the first cycle on. It also fails when no
frame or no readout word comes out, since such a run shows nothing.

Utilization and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is taken on the partition's floorplan database, as the plan
defines it: the synthesized cells (scan flops included) plus the 16,330 um2
that layout adds later, over the core less each tail memory with a 10 um halo
on the two sides that face the lane. The cells alone fill 50.7%. A result
within one point of 53% passes.

::

    utilization: 20881 cells, 352674 um2, layout reserve 16330 um2, core 814009 um2, SRAM keep-outs 118155 um2
    utilization: 53.0% with the reserve, 50.7% of the cells alone, target 53%

The channels are the gaps between the placed boxes of ``u_part0`` to
``u_part3``, sorted from the south. Each must be wider than 0 and at most
25 um, and the boxes above and below it must overlap in x.

Hold-repair area
~~~~~~~~~~~~~~~~

Hold repair names its buffers ``hold<N>``, and nothing else in the flow uses
that name. Their area is taken over every standard cell of the level (fill
and decap aside, the top's partitions and SRAMs left out). A level with no
such cell fails, because the naming would then have changed.

::

    hold area: 879 cells (811 sg13g2_buf_2, 68 sg13g2_buf_4), 8344 um2 of 384372 um2, 2.17% (limit 8%)
    hold area: 1589 cells (1351 sg13g2_buf_2, 238 sg13g2_buf_4), 15711 um2 of 253541 um2, 6.20% (limit 8%)

Insertion delay
~~~~~~~~~~~~~~~

Each level is timed in its own session at the slow corner with its
functional constraints, derates included, and propagated clocks. The
partition session takes the latest clock arrival at any register or memory
clock pin. The top session adds that to the arrival at each partition's
clock pin and takes the latest arrival at its own registers. The partition's
internal latency therefore comes from its own port slew, not from the top
tree's slew at the pin. Before routing, wires are estimated from placement.
On the final layout the check reads sign-off's extracted SPEF of each level.

::

    insertion delay: partition, 2731 clock pins, latest 1.366 ns at g_lane[1].u_lane.u_tail.read_data[60]$_DFF_PN0_/CLK
    insertion delay: u_part0/clk_core 0.699 ns + 1.366 ns inside = 2.064 ns
    insertion delay: top clk_core, 1901 clock pins, latest 1.965 ns at u_frame_path.u_buffer.write_q$_DFF_PP0_/CLK
    insertion delay: top clk_dl, 283 clock pins, latest 1.033 ns at u_fifo.g_entry[5].word[10]$_SDFF_PP0_/CLK

Flat timing, IR split and clock-path slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reads the netlist and the slow and fast SPEF that sign-off writes
for each level (``build/signoff/NAME/layout/final.v`` and
``parasitics/slow_1p08V_125C.spef`` or ``fast_1p32V_m40C.spef``), links the
top with the partition's netlist, annotates each of the four copies with the
partition's SPEF (``read_spef -path``), and reports the worst setup and hold
slack in each mode and corner, one session each. The cells are timed by the
platform's Liberty, as sign-off times them. Neither level is routed, so all
four sessions fail with ``no routed database``, which is the expected result
for now. On the clock-tree netlists with hand-written parasitics (the bad
input below) a session linked and timed the whole chip in about a second.

The IR split reads each level's sign-off report, the figure ``ir_drop_pct``
and the drop of each supply net (its items ``drop/NET``), and fails when a
rail's drops through both levels add to more than 3%. Where one level has no
rail of that name, its worst drop stands in. The
partition's 2.0% and the top's 1.0% are each held by their own sign-off run,
so the script only prints them beside the sum. No sign-off report exists
yet, so it fails.

No constraint file sets ``set_max_transition -clock_path``, so there is no
clock-path slew of our own to measure. The check fails as soon as one does,
until that measurement is written.

Bad inputs
----------

``make test-own-checks`` runs each check on a bad input kept in
``tests/cases/checks/`` (or on a missing file) and passes only when every one
of them fails with the expected message. Its run on the files above:

==========================  ========================================================================
Bad input                   How the check failed
==========================  ========================================================================
scan_chain_cut.sed          The netlist's first SCD is tied low: ``FAIL chain 5: 0 scan loads on
                            net ... after 102 flops``, and 239 scan flops on no chain.
scan_enable_lost.sed        That flop's SCE is tied low. The chain is intact, so only the
                            simulation sees it: ``FAIL chain 5: 341 flops, pattern out after no
                            delay cycles``.
missing netlist             ``FAIL scan shift: missing build/checks/tests/none.v``
reset_x_sending.sed         The formatter's ``sending`` flag has no reset: ``FAIL reset X: 17
                            cycles with an unknown output`` (``trg_first`` unknown from cycle 24).
partition_sparse.def        Two SRAMs and four cells: ``FAIL utilization 2.4%, target 53% within
                            1 points``.
missing floorplan           ``[ERROR ORD-0007] build/checks/tests/none.odb does not exist``
top_wide_channel.def        u_part1 is 15 um higher: ``FAIL channels over 25.0 um ...: u_part0 to
                            u_part1: 30.12 um wide``.
hold_heavy.def              Two hold buffers among ten other cells: ``FAIL hold area 8.93%, limit
                            8%``.
partition_latency_late.txt  4.5 ns inside the partition: ``FAIL insertion delay over 5.1 ns:
                            through the partitions 5.199 ns``.
netlist_and4.v              ``check_approved: FAIL, 1 of 3 instances ... are outside the approved
                            list``
no sign-off output          ``FAIL flat timing: no routed database`` in all four sessions.
flat_top_heavy_input.spef   50 pF on ``smp_mark``, clock-tree netlists, no other wires: ``FAIL flat
                            timing func slow_1p08V_125C: setup -61.968 ns, hold -0.478 ns``.
ir_*_report.json            VDD 1.9% and 1.2%, VSS 1.4% and 0.9%: ``FAIL IR split over 3.0%: VDD
                            3.10%``.
missing top report          ``FAIL IR split: no IR-drop figure of the top``
clock_path_limit.sdc        The ``-clock_path`` line is found, and the check fails.
==========================  ========================================================================

Not run
-------

Flat timing and the IR split wait for routed databases and a sign-off run of
each level. The layout checks have run only on the clock-tree stage, with
wires estimated from placement, and must be repeated with ``make
own-checks`` on the final layout. Flat timing has been seen to fail on
negative slack only with planted parasitics, not on a real extraction. The
hold slack of that trial has no meaning, since it has no wires. The shift
simulation has no delays, so it shows the chains' order and length but not
their hold margins, which sign-off times in the shift mode. The four-state
run covers the RTL only, not the netlists.
