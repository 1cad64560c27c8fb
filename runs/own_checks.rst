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
``make own-checks`` also runs ``check-mutant-proofs``, the proofs of the
mutants that sign-off's mutant check leaves as survivors, which the
sign-off records of both levels describe under Mutant survivors. They need
only the RTL.

We ran the checks first on the clock-tree databases (commit ``d895291``,
TAIL_LEN 5), then on the routed databases of commit ``633e917`` (TAIL_LEN
4), as the sections below describe. The latest run is the one that ``make
signoff`` made in the release build, from a clean checkout of ``f02d34e``,
after both whole sign-off runs. Every check passed there, with the figures
of the table's release column. For the run on ``633e917``:
Insertion delay and flat timing read sign-off's extraction. No whole sign-off
run of those routed databases had finished, so we had sign-off extract each
level alone (``signoff run signoff/NAME.toml --only parasitics --out
build/checks/signoff/NAME``, about 30 s each) and ran ``make -k own-checks
SIGNOFF_OUT=build/checks/signoff``. The run read these files, with the same
hashes before and after it, and both extractions name the DEF hashes below
as their inputs:

=================================================================  =============  ============
File                                                               Written (UTC)  sha256
=================================================================  =============  ============
``build/pnr/tpg_partition/1_floorplan.odb``                        00:02:41       569b45eb68fa
``build/pnr/tpg_partition/final.odb``                              00:02:59       5ef04ce29944
``build/pnr/tpg_partition/final.def``                              00:02:59       29117f6435ca
``build/pnr/tpg_partition/tpg_partition_slow_1p08V_125C.lib``      00:03:05       de048526e6d3
``build/pnr/laholm_tpg/final.odb``                                 00:03:31       f67135c610a6
``build/pnr/laholm_tpg/final.def``                                 00:03:31       f2faa834f1fe
``build/checks/signoff/tpg_partition/parasitics/slow_*.spef``      00:04:11       4a4364a1b3f4
``build/checks/signoff/tpg_partition/parasitics/fast_*.spef``      00:04:11       b437a92a468e
``build/checks/signoff/laholm_tpg/parasitics/slow_*.spef``         00:04:35       787c089a991b
``build/checks/signoff/laholm_tpg/parasitics/fast_*.spef``         00:04:35       7ef5a5884738
=================================================================  =============  ============

The clock-tree run read ``4_cts.odb`` of both levels (sha256 ``49e495c63e1a``
and ``e42bb46fc19c``, written at 23:04). The layout was rebuilt many times
while the checks were written, and figures of other builds differ. The routed
TAIL_LEN 5 builds that earlier versions of this record gave, at ``fa3406f``
(the first trial under Flat timing) and at ``5be9f02``, are the runs
``route_partition_tail5_first``, ``route_top_tail5_first``,
``route_partition_tail5`` and ``route_top_tail5`` in ``runs/runs.csv``.

Results
-------

==========================  ==================  =====================  =====================  ======
Check (make target)         Target              Clock tree (TAIL 5)    Release (``f02d34e``)  Result
==========================  ==================  =====================  =====================  ======
Scan shift                  every chain, delay  8 and 39 chains, all   8 and 39 chains, all   pass
(check-scan-shift)          equal to length     at their length        at their length
Unknown outputs             none after reset    0 of 900 cycles        0 of 900 cycles        pass
(check-reset-x)
Utilization                 53%                 53.0%                  52.9% (floorplan)      pass
(check-utilization)
Channels (check-channels)   at most 25 um       15.12 um (all three)   15.12 um (all three)   pass
Hold-repair area            under 8% a level    2.17% and 6.20%        2.64% and 7.24%        pass
(check-hold-area)
Insertion delay             at most 5.1 ns      2.064 ns               1.953 ns               pass
(check-insertion-delay)
Approved list               no cell off it      24,169 and 13,943      53,825 and 108,020     pass
(check-approved-final)                          instances              instances
Flat timing                 no negative slack   not run                setup +1.393 ns, hold  pass
(check-flat-timing)                                                    +0.102 ns
IR split (check-ir-split)   3% per rail         not run                VDD 0.24%, VSS 0.18%   pass
Clock-path slew             only if set         no limit set           no limit set           pass
(check-clock-slew)
Mutant proofs               survivors proved    not run                3 of 3 proved on Z3    pass
(check-mutant-proofs)       unobservable
==========================  ==================  =====================  =====================  ======

Partition and top figures are given in that order. The release column is
the own checks of the release build (``runs/release.rst``), which ``make
signoff`` ran after both whole sign-off runs, so insertion delay, flat
timing and the IR split read those runs' extraction and reports. The routed
figures of the layouts signed off at ``4742e32`` were 2.64% and 3.72% of
hold area, 1.925 ns of insertion delay, flat setup +1.427 ns and hold
+0.100 ns, and an IR split of 0.18% on VDD and 0.16% on VSS. The top's hold
area rose to 8.12% once its placement and tree were built against the
partition's views with wires, and the fix is described in
``runs/closure.rst``. Without ``SIGNOFF_OUT``, ``make own-checks`` reads the
whole runs under ``build/signoff/``.

Scan shift
~~~~~~~~~~

The script writes a Verilog netlist from each level's database, traces every
chain from ``scan_in[i]`` through scan inputs, buffers, inverters and, at the
top, through the partition's own chains, and counts its flops. It then builds
the netlist in the simulator's two-state mode with cells from the slow
Liberty, its own model of ``sg13g2_slgcp_1`` (which the Liberty models leave
out) and the kit's SRAM models. Every register starts from a random value.
With ``test_mode`` and ``scan_en`` at 1, the resets released and both clock
ports on one 25 MHz clock, a random pattern goes into every chain for 160
cycles more than the longest chain. A chain passes when its output equals its
input exactly its length earlier, at no other delay. On the routed netlists:

=========================  ================================  ================
Chains                     Flops                             Clock
=========================  ================================  ================
partition 0 to 7           321 or 322 each, 2,573 in all     clk_core
top 0 to 31                the partitions' chains, in order  clk_core
top 32 to 37               316 or 317 each                   clk_core
top 38                     283                               clk_dl
=========================  ================================  ================

The top's 39 chains hold 12,474 flops, and every scan flop of both netlists
lies on a chain. At TAIL_LEN 5 the partition's chains held 341 or 342 flops.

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
on the two sides that face the lane. A result within one point of 53%
passes.

::

    utilization: 19079 cells, 326694 um2, layout reserve 16330 um2, core 766344 um2, SRAM keep-outs 118155 um2
    utilization: 52.9% with the reserve, 50.4% of the cells alone, target 53%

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

    hold area: 1006 cells (938 sg13g2_buf_2, 68 sg13g2_buf_4), 9497 um2 of 359224 um2, 2.64% (limit 8%)
    hold area: 1008 cells (964 sg13g2_buf_2, 44 sg13g2_buf_4), 9384 um2 of 252116 um2, 3.72% (limit 8%)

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

    insertion delay: partition, 2575 clock pins, latest 1.320 ns at g_lane[1].u_lane.u_regs.g_bank[1].threshold_n[3]$_DFFE_PN0P_/CLK
    insertion delay: u_part3/clk_core 0.605 ns + 1.320 ns inside = 1.925 ns
    insertion delay: top clk_core, 1901 clock pins, latest 1.722 ns at u_frame_path.u_buffer.read_data[64]$_DFF_PP0_/CLK
    insertion delay: top clk_dl, 283 clock pins, latest 0.953 ns at u_fifo.g_entry[7].word[16]$_DFF_P_/CLK

Flat timing
~~~~~~~~~~~

Flat timing reads the netlist and the slow and fast SPEF that sign-off writes
for each level (``layout/final.v`` and ``parasitics/slow_1p08V_125C.spef`` or
``fast_1p32V_m40C.spef``), links the top with the partition's netlist and
annotates each of the four copies with the partition's SPEF (``read_spef
-path``). It then reads the top's constraints and reports the worst setup and
hold slack in each mode and corner, one session each (about two seconds).
The cells are timed by the platform's Liberty, as sign-off times them.

The first trial on routed databases (written at 23:13, with the top's netlist
and SPEF from the router) read the constraints before the parasitics, and
without marking the tree as built. The port budgets then counted from an
ideal clock edge instead of the registers' mean arrival, and an input port's
hold path read -0.903 ns (``smp_mark`` to ``u_frame_path.u_input.locked``,
captured at 1.48 ns of clock latency). Sign-off reads the SPEF first and
sets ``::clock_tree_built``, so the script now does the same. The last column
is the routed run of the results table:

================  ====================  ====================  ====================
Mode and corner   23:13, before         23:13, after          Routed run
================  ====================  ====================  ====================
func, slow        +0.683 / -0.903 ns    +1.285 / +0.270 ns    +1.427 / +0.292 ns
func, fast        +2.525 / -0.394 ns    +3.237 / +0.052 ns    +3.146 / +0.126 ns
shift, slow       +6.507 / -1.138 ns    +6.507 / +0.154 ns    +6.504 / +0.292 ns
shift, fast       +7.584 / -0.559 ns    +7.584 / +0.005 ns    +7.603 / +0.100 ns
================  ====================  ====================  ====================

Figures are setup and hold slack. The 5 ps of the 23:13 trial was the top's
own port path from ``u_frame_path.u_sorter.energy_q[0]`` to ``scan_out[34]``
in shift mode at the fast corner, which sign-off also times at the top
alone.

IR split
~~~~~~~~

The IR split reads each level's sign-off report, the figure ``ir_drop_pct``
and the drop of each supply net (its items ``drop/NET``), and fails when a
rail's drops through both levels add to more than 3%. Where one level has no
rail of that name, its worst drop stands in. The partition's 2.0% and the
top's 1.0% are each held by their own sign-off run, so the script only
prints them beside the sum.

It ran once, at 00:02, on the whole sign-off runs of the build before the
routed run above: the partition's (PASS, final DEF ``bca62b9a3f8d``) and the
top's (FAIL on two shift-mode port constraints, final DEF ``291e8c703764``).
A new run of the partition then emptied its folder, so the check could not be
repeated on the routed run's databases. The two runs are
``signoff_partition_tail5`` and ``signoff_top_tail5`` in ``runs/runs.csv``.

::

    IR split: partition worst 0.07% (share 2.0%), VDD 0.07%, VSS 0.07%
    IR split: top worst 0.11% (share 1.0%), VDD 0.07%, VSS 0.11%
    IR split: VDD 0.14% through both levels (limit 3.0%)
    IR split: VSS 0.18% through both levels (limit 3.0%)
    IR split: PASS

Both reports note that the drop was taken with ideal supplies over every
block pin on the top supply layer.

Clock-path slew
~~~~~~~~~~~~~~~

No constraint file sets ``set_max_transition -clock_path``, so there is no
clock-path slew of our own to measure. The check fails as soon as one does,
until that measurement is written.

Bad inputs
----------

``make test-own-checks`` runs each check on a bad input kept in
``tests/cases/checks/`` (or on a missing file) and passes only when every one
of them fails with the expected message. Its last run, on the routed
databases:

==========================  ========================================================================
Bad input                   How the check failed
==========================  ========================================================================
scan_chain_cut.sed          The netlist's first SCD is tied low: ``FAIL chain 1: 0 scan loads on
                            net cfg_addr_q[2] after 204 flops``, and 118 scan flops on no chain.
scan_enable_lost.sed        That flop's SCE is tied low. The chain is intact, so only the
                            simulation sees it: ``FAIL chain 1 gave delays [], not 322``.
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
                            through the partitions 5.194 ns``.
netlist_and4.v              ``check_approved: FAIL, 1 of 3 instances ... are outside the approved
                            list``
no sign-off output          ``FAIL flat timing: no routed database`` in all four sessions.
flat_top_heavy_input.spef   50 pF on ``smp_mark``, routed netlists, no other wires: ``FAIL flat
                            timing func slow_1p08V_125C: setup -63.666 ns, hold 0.135 ns``.
ir_*_report.json            VDD 1.9% and 1.2%, VSS 1.4% and 0.9%: ``FAIL IR split over 3.0%: VDD
                            3.10%``.
missing top report          ``FAIL IR split: no IR-drop figure of the top``
clock_path_limit.sdc        The ``-clock_path`` line is found, and the check fails.
==========================  ========================================================================

Not run
-------

The IR split has not run on the same databases as the other routed checks,
and insertion delay and flat timing ran on extractions of our own
``--only parasitics`` runs. All three must be repeated with a plain ``make
own-checks`` once whole sign-off runs of both levels stand on one build. The
shift simulation has no delays, so it shows the chains' order and length but
not their hold margins, which sign-off and flat timing cover in the shift
mode. The four-state run covers the RTL only, not the netlists.
