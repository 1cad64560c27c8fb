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
then on the first routed databases (at commit ``fa3406f``). Sign-off had
extracted the partition but not yet the top, and had written no report of
either level. The routed run read these files:

=================================================================  =============  ============
File                                                               Written (UTC)  sha256
=================================================================  =============  ============
``build/pnr/tpg_partition/1_floorplan.odb``                        23:12:18       19140f635841
``build/pnr/tpg_partition/final.odb``                              23:12:38       5d07618b21fe
``build/pnr/tpg_partition/tpg_partition_slow_1p08V_125C.lib``      23:12:45       39f6cbcfdabf
``build/pnr/laholm_tpg/final.odb``                                 23:13:36       35c1386af1a4
``build/pnr/laholm_tpg/final.v``                                   23:13:37       e6639492af5a
``build/pnr/laholm_tpg/final.spef``                                23:13:37       47e19d10d4c2
``build/signoff/tpg_partition/layout/final.v``                     23:13:01       c0a78ef87149
``build/signoff/tpg_partition/parasitics/slow_1p08V_125C.spef``    23:13:13       5d57916c36ea
``build/signoff/tpg_partition/parasitics/fast_1p32V_m40C.spef``    23:13:13       d7be58de2a71
=================================================================  =============  ============

The clock-tree run read ``4_cts.odb`` of both levels (sha256 ``49e495c63e1a``
and ``e42bb46fc19c``, written at 23:04). Each run was one make call, with the
same hashes before and after.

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
Hold-repair area            under 8% a level    2.17% and 6.20%        2.17% and 4.84%        pass
(check-hold-area)
Insertion delay             at most 5.1 ns      2.064 ns               2.003 ns (top wires    fail
(check-insertion-delay)                                                from the router)
Approved list               no cell off it      24,169 and 13,943      58,119 and 114,285     pass
(check-approved-final)                          instances              instances
Flat timing                 no negative slack   not run                worst hold +0.005 ns   fail
(check-flat-timing)                                                    (top from the router)
IR split (check-ir-split)   3% per rail         not run                not run                fail
Clock-path slew             only if set         no limit set           no limit set           pass
(check-clock-slew)
==========================  ==================  =====================  =====================  ======

Partition and top figures are given in that order. Two targets fail on the
routed databases for want of inputs, not of margin. Insertion delay and flat
timing need sign-off's extraction of the top (``make own-checks`` stops on
``cannot read build/signoff/laholm_tpg/parasitics/slow_1p08V_125C.spef`` and
``no routed database``), and the IR split needs both sign-off reports. The
routed figures in their cells come from the same scripts run with the top's
netlist and SPEF from the router instead (``make check-insertion-delay
OWN_SPEF_TOP=build/pnr/laholm_tpg/final.spef`` and ``make check-flat-timing
FLAT_TOP_NETLIST=build/pnr/laholm_tpg/final.v
FLAT_TOP_SPEF=build/pnr/laholm_tpg/final.spef``). The router extracts with
the platform's rules at one corner, so these are estimates until sign-off
has extracted the top.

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
such cell fails, because the naming would then have changed.

::

    hold area: 879 cells (806 sg13g2_buf_2, 73 sg13g2_buf_4), 8372 um2 of 385150 um2, 2.17% (limit 8%)
    hold area: 1320 cells (1286 sg13g2_buf_2, 34 sg13g2_buf_4), 12160 um2 of 251347 um2, 4.84% (limit 8%)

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
level. On the routed databases, with the top's wires from the router:

::

    insertion delay: partition, 2731 clock pins, latest 1.437 ns at g_lane[0].u_lane.u_regs.g_bank[0].coeff_q[4][6]$_DFFE_PN0P_/CLK
    insertion delay: u_part1/clk_core 0.566 ns + 1.437 ns inside = 2.003 ns
    insertion delay: top clk_core, 1901 clock pins, latest 1.582 ns at u_frame_path.u_buffer.read_crossing[11]$_DFF_PP0_/CLK
    insertion delay: top clk_dl, 283 clock pins, latest 0.958 ns at u_fifo.g_entry[5].word[19]$_DFF_P_/CLK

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

The first routed run read the constraints before the parasitics, and without
marking the tree as built. The port budgets then counted from an ideal clock
edge instead of the registers' mean arrival, and an input port's hold path
read -0.903 ns (``smp_mark`` to ``u_frame_path.u_input.locked``, captured at
1.48 ns of clock latency). Sign-off reads the SPEF first and sets
``::clock_tree_built``, so the script now does the same:

======================  ========================  ========================
Mode and corner         Before (setup / hold)     After (setup / hold)
======================  ========================  ========================
func, slow              +0.683 / -0.903 ns        +1.285 / +0.270 ns
func, fast              +2.525 / -0.394 ns        +3.237 / +0.052 ns
shift, slow             +6.507 / -1.138 ns        +6.507 / +0.154 ns
shift, fast             +7.584 / -0.559 ns        +7.584 / +0.005 ns
======================  ========================  ========================

The worst hold of 5 ps is the top's own port path from
``u_frame_path.u_sorter.energy_q[0]`` to ``scan_out[34]`` in shift mode at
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

Insertion delay and flat timing on sign-off's extraction of the top, and the
IR split, wait for sign-off runs of both routed levels. Their figures above
rest on the router's extraction of the top and are estimates. The shift
simulation has no delays, so it shows the chains' order and length but not
their hold margins, which sign-off and flat timing cover in the shift mode.
The four-state run covers the RTL only, not the netlists.
