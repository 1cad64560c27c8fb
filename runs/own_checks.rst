Own checks on the clock-tree and routed databases
=================================================

The sign-off command leaves some targets of the specification unmeasured:
the scan chains as shifted, unknown outputs after reset, partition
utilization, channel widths, hold-repair area, insertion delay through the
hierarchy, flat timing across the levels and the split of the IR-drop budget.
Our own scripts in ``scripts/checks/`` measure these. ``make own-checks``
runs them all on the final, routed database of each level, with one target
each (table below), and ``make own-checks OWN_STAGE=4_cts`` runs the layout
checks on the clock-tree stage instead.

We ran them first on the clock-tree databases (at commit ``d895291``) and
then on the routed databases (at commit ``5be9f02``). No sign-off run of
either routed level had finished, so for the routed run we had sign-off
extract each level alone (``signoff run signoff/NAME.toml --only parasitics
--out build/checks/signoff/NAME``, about 30 s each) and pointed the checks
there with ``make -k own-checks SIGNOFF_OUT=build/checks/signoff``. That run
read these files:

=================================================================  =============  ============
File                                                               Written (UTC)  sha256
=================================================================  =============  ============
``build/pnr/tpg_partition/1_floorplan.odb``                        23:26:45       19140f635841
``build/pnr/tpg_partition/final.odb``                              23:27:10       de1a070544e9
``build/pnr/tpg_partition/tpg_partition_slow_1p08V_125C.lib``      23:27:11       da744d6ca22d
``build/pnr/laholm_tpg/final.odb``                                 23:27:48       30bc2eb9459e
``build/checks/signoff/tpg_partition/layout/final.v``              23:31:06       2f2610c7a6f5
``build/checks/signoff/tpg_partition/parasitics/slow_*.spef``      23:31:13       a74b22baa42f
``build/checks/signoff/tpg_partition/parasitics/fast_*.spef``      23:31:13       0f5913b0bca1
``build/checks/signoff/laholm_tpg/layout/final.v``                 23:30:28       6e3221f78ae8
``build/checks/signoff/laholm_tpg/parasitics/slow_*.spef``         23:30:32       1bb4785b3082
``build/checks/signoff/laholm_tpg/parasitics/fast_*.spef``         23:30:32       f76a852c4014
=================================================================  =============  ============

The clock-tree run read ``4_cts.odb`` of both levels (sha256 ``49e495c63e1a``
and ``e42bb46fc19c``, written at 23:04). Each run was one make call, with the
same hashes before and after. The layout was rebuilt several times while the
checks were written, and figures of other builds differ by up to a few
hundred hold buffers and 0.1 ns of clock latency.

Results
-------

==========================  ==================  =====================  =====================  ======
Check (make target)         Target              Clock tree             Routed                 Routed
==========================  ==================  =====================  =====================  ======
Scan shift                  every chain, delay  8 and 39 chains, all   8 and 39 chains, all   pass
(check-scan-shift)          equal to length     at their length        at their length
Unknown outputs             none after reset    0 of 900 cycles        0 of 900 cycles        pass
(check-reset-x)
Utilization                 53%                 53.0%                  53.0% (floorplan)      pass
(check-utilization)
Channels (check-channels)   at most 25 um       15.12 um (all three)   15.12 um (all three)   pass
Hold-repair area            under 8% a level    2.17% and 6.20%        2.46% and 3.78%        pass
(check-hold-area)
Insertion delay             at most 5.1 ns      2.064 ns               2.009 ns               pass
(check-insertion-delay)
Approved list               no cell off it      24,169 and 13,943      58,231 and 114,434     pass
(check-approved-final)                          instances              instances
Flat timing                 no negative slack   not run                setup +1.018 ns, hold  pass
(check-flat-timing)                                                    +0.023 ns
IR split (check-ir-split)   3% per rail         not run                no IR figure           fail
Clock-path slew             only if set         no limit set           no limit set           pass
(check-clock-slew)
==========================  ==================  =====================  =====================  ======

Partition and top figures are given in that order. The IR split fails
because the reports of ``--only parasitics`` runs hold no ``ir_drop_pct``
(``FAIL IR split: no IR-drop figure of the partition ... KeyError('ir_drop_pct')``).
It needs a whole sign-off run of each level. Without ``SIGNOFF_OUT``, ``make
own-checks`` reads those whole runs under ``build/signoff/``, and until they
exist insertion delay, flat timing and the IR split fail there for want of
their inputs.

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
earlier, at no other delay.

=========================  ================================  ================
Chains                     Flops                             Clock
=========================  ================================  ================
partition 0 to 6           341 each                          clk_core
partition 7                342                               clk_core
top 0 to 31                the partitions' chains, in order  clk_core
top 32 to 37               316 or 317 each                   clk_core
top 38                     283                               clk_dl
=========================  ================================  ================

The top's 39 chains hold 13,098 flops, and every scan flop of both netlists
lies on a chain. Both databases gave the same chains.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator runs the RTL top in four states, with the kit's cell and SRAM
models and without delays. Both resets are asserted from time 0 and released
after 20 core cycles. Random samples with a phase marker every third cycle
follow, then downlink packets that start all eight lanes, read ID, STATUS and
a partition address, and four accepts. The check samples ``trg_data``,
``trg_first``, ``ro_data``, ``ro_valid``, ``ro_first`` and ``scan_out`` at
every falling clk_core edge from the first cycle on. It also fails when no
frame or no readout word comes out, since such a run shows nothing. Both runs
gave 287 frames and 136 readout words.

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
such cell fails, because the naming would then have changed. On the routed
databases:

::

    hold area: 1013 cells (952 sg13g2_buf_2, 61 sg13g2_buf_4), 9522 um2 of 386522 um2, 2.46% (limit 8%)
    hold area: 999 cells (924 sg13g2_buf_2, 75 sg13g2_buf_4), 9471 um2 of 250249 um2, 3.78% (limit 8%)

Insertion delay
~~~~~~~~~~~~~~~

Each level is timed in its own session at the slow corner with its
functional constraints, derates included, and propagated clocks. The
partition session takes the latest clock arrival at any register or memory
clock pin. The top session adds that to the arrival at each partition's
clock pin and takes the latest arrival at its own registers. The partition's
internal latency therefore comes from its own port slew, not from the top
tree's slew at the pin. The clock-tree stage has wires estimated from
placement. The final layout is read with sign-off's extracted SPEF of each
level. On the routed databases:

::

    insertion delay: partition, 2731 clock pins, latest 1.384 ns at g_lane[1].u_lane.u_regs.g_bank[2].energy_shift_q[0]$_DFFE_PN0P_/CLK
    insertion delay: u_part3/clk_core 0.625 ns + 1.384 ns inside = 2.009 ns
    insertion delay: top clk_core, 1901 clock pins, latest 1.729 ns at u_frame_path.u_buffer.read_crossing[6]$_DFF_PP0_/CLK
    insertion delay: top clk_dl, 283 clock pins, latest 0.990 ns at u_fifo.g_entry[7].word[10]$_SDFF_PP0_/CLK

Flat timing
~~~~~~~~~~~

Flat timing reads the netlist and the slow and fast SPEF that sign-off writes
for each level (``build/signoff/NAME/layout/final.v`` and
``parasitics/slow_1p08V_125C.spef`` or ``fast_1p32V_m40C.spef``), links the
top with the partition's netlist and annotates each of the four copies with
the partition's SPEF (``read_spef -path``). It then reads the top's
constraints and reports the worst setup and hold slack in each mode and
corner, one session each (about two seconds). The cells are timed by the
platform's Liberty, as sign-off times them.

The first trial on routed databases (written at 23:13, with the top's netlist
and SPEF from the router) read the constraints before the parasitics, and
without marking the tree as built. The port budgets then counted from an
ideal clock edge instead of the registers' mean arrival, and an input port's
hold path read -0.903 ns (``smp_mark`` to ``u_frame_path.u_input.locked``,
captured at 1.48 ns of clock latency). Sign-off reads the SPEF first and
sets ``::clock_tree_built``, so the script now does the same. The last column
is the routed run of the results table, on sign-off's extraction of both
levels:

================  ====================  ====================  ====================
Mode and corner   23:13, before         23:13, after          Routed run
================  ====================  ====================  ====================
func, slow        +0.683 / -0.903 ns    +1.285 / +0.270 ns    +1.018 / +0.263 ns
func, fast        +2.525 / -0.394 ns    +3.237 / +0.052 ns    +3.197 / +0.074 ns
shift, slow       +6.507 / -1.138 ns    +6.507 / +0.154 ns    +6.506 / +0.263 ns
shift, fast       +7.584 / -0.559 ns    +7.584 / +0.005 ns    +7.607 / +0.023 ns
================  ====================  ====================  ====================

Figures are setup and hold slack. In the routed run the worst setup path
lies inside ``u_part3`` (``cfg_addr_q[2]`` to ``cfg_rdata[8]``), and the
worst hold is the top's own port path from
``u_frame_path.u_buffer.enable_low`` to ``scan_out[35]`` in shift mode at
the fast corner, which sign-off also times at the top alone.

IR split and clock-path slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR split reads each level's sign-off report, the figure ``ir_drop_pct``
and the drop of each supply net (its items ``drop/NET``), and fails when a
rail's drops through both levels add to more than 3%. Where one level has no
rail of that name, its worst drop stands in. The partition's 2.0% and the
top's 1.0% are each held by their own sign-off run, so the script only
prints them beside the sum. No sign-off report exists yet, so it fails.

No constraint file sets ``set_max_transition -clock_path``, so there is no
clock-path slew of our own to measure. The check fails as soon as one does,
until that measurement is written.

Bad inputs
----------

``make test-own-checks`` runs each check on a bad input kept in
``tests/cases/checks/`` (or on a missing file) and passes only when every one
of them fails with the expected message. Its run on the clock-tree databases:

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
                            timing func slow_1p08V_125C: setup -57.763 ns, hold 0.095 ns``.
ir_*_report.json            VDD 1.9% and 1.2%, VSS 1.4% and 0.9%: ``FAIL IR split over 3.0%: VDD
                            3.10%``.
missing top report          ``FAIL IR split: no IR-drop figure of the top``
clock_path_limit.sdc        The ``-clock_path`` line is found, and the check fails.
==========================  ========================================================================

Not run
-------

The IR split waits for whole sign-off runs of both routed levels. Insertion
delay and flat timing ran on sign-off's extraction of each level, made by
``--only parasitics`` runs of our own, and must be repeated on the whole
runs with a plain ``make own-checks``. The shift simulation has no delays, so
it shows the chains' order and length but not their hold margins, which
sign-off and flat timing cover in the shift mode. The four-state run covers
the RTL only, not the netlists.
