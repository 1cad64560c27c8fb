Hand-off timing
===============

The top was timed from the hand-off folder alone, as a chip team without
the sign-off command would time it. ``make handoff-timing`` runs
``scripts/handoff_timing.tcl`` in plain OpenSTA (``sta`` 3.1.0), one mode
and corner a session. Each session reads the kit's cell and SRAM Liberty
of its corner, the partition's Liberty view of the same mode and corner
from the folder, the top's final netlist and SPEF, and the folder's
constraints of that mode and corner. The shift sessions now read the
partition's shift views (``tpg_partition_shift_CORNER.lib``), where they
used to read its functional views.

The folder was written by ``make handoff`` in the release build, from a
clean checkout of ``f02d34e`` right after its ``make signoff``
(``runs/release.rst``). Its manifest gives SIGNOFF PASS at both levels,
from reports that judged the same DEF and GDS.

Results
-------

Sign-off's figures come from the top's report of that ``make signoff``
run (signoff 1.6d), which takes the partition by its Liberty views too,
not flat. Its setup figure is the lesser of the setup and output setup
items, and its hold figure the lesser of hold and output hold.

==========================  ================  =================
Mode, corner                Setup slack (ns)  Hold slack (ns)
                            hand-off / s-o    hand-off / s-o
==========================  ================  =================
func, slow_1p08V_125C       +1.344 / +1.398   +0.305 / +0.352
func, fast_1p32V_m40C       +3.140 / +3.178   +0.100 / +0.115
shift, slow_1p08V_125C      +6.509 / +6.504   +0.277 / +0.307
shift, fast_1p32V_m40C      +7.581 / +7.604   +0.068 / +0.069
==========================  ================  =================

Every figure is met, and the worst paths are the same on both sides:

* func, slow: setup from the high frame memory's ``A_DOUT[30]`` into
  ``u_frame_path.u_buffer.read_data[94]``, hold from
  ``u_frame_path.u_sorter.energy_q[23]`` into the scan input of
  ``u_regs.g_part[0].rdata_q[10]``.
* func, fast: setup from ``u_output_sync.sync`` to the readout outputs
  (``ro_data[11]`` in the hand-off, ``ro_first`` in sign-off), hold from
  ``u_frame_path.u_sorter.energy_q[0]`` into the scan input of
  ``u_frame_path.u_queue.store[6][19]``.
* shift: setup from a FIFO word into ``u_fifo.cmd_data``, a clk_dl to
  clk_core crossing under its 8.3167 ns bound, and hold from
  ``scan_in[33]`` into the first flop of its chain.

The largest gap is functional setup at the slow corner, 54 ps worse in the
hand-off session. Elsewhere the hand-off is 1 to 47 ps worse than sign-off,
but for shift setup at the slow corner, where it is 5 ps better.

From the sessions::

    handoff timing func slow_1p08V_125C setup 1.344 hold 0.305
    handoff timing func fast_1p32V_m40C setup 3.140 hold 0.100
    handoff timing shift slow_1p08V_125C setup 6.509 hold 0.277
    handoff timing shift fast_1p32V_m40C setup 7.581 hold 0.068

Each functional session left two endpoints unconstrained, the D pins of
``u_reset_core.u_run_sync.meta`` and ``u_reset_dl.u_run_sync.meta``, the
first stages of the reset release synchronizers, which the constraints
leave untimed on purpose. Each shift session listed those two and the
four partitions' ``rst_core_n`` pins, which are under the reset's
``set_max_delay`` but have no clocked arrival (below). The command FIFO's
registers, which earlier sessions left unclocked in shift mode, are timed
now that the downlink inputs carry the shift budget (``runs/closure.rst``).

Shift views against functional views
------------------------------------

On an earlier build (commit ``9d92d86``, with the top placed before the
fixes of ``runs/closure.rst``), the shift sessions were run a second time on
a copy of the folder in which the partition's shift views were replaced by
its functional views. The figures did not move:

==========================  ======================  ======================
Shift mode, corner          Functional views        Shift views
                            setup / hold (ns)       setup / hold (ns)
==========================  ======================  ======================
slow_1p08V_125C             +6.509 / +0.313         +6.509 / +0.313
fast_1p32V_m40C             +7.581 / +0.092         +7.581 / +0.092
==========================  ======================  ======================

The two views of the partition have the same arcs on every pin, and their
tables differ by 0.3 ps at most at any corner (one transition table of
the fast shift view has one load point fewer). The partition's boundary
is registered on both sides, its scan flops check their scan input
whatever ``scan_en`` holds, and ``scan_en`` has no arcs in either view
because both modes hold it by case analysis. So the shift view changes
nothing at this layout, but the shift sessions now read the view that was
written for their mode. Sign-off's configuration gives the partition one
view for each corner and not for each mode, so sign-off still times the
top's shift mode with the functional views.

Unconstrained endpoints
-----------------------

``check_setup -unconstrained_endpoints`` listed these in each session of
the release build:

=============================================  ======  ======  =======  =======
Endpoint                                       func    func    shift    shift
                                               slow    fast    slow     fast
=============================================  ======  ======  =======  =======
``u_reset_core.u_run_sync.meta`` D             yes     yes     yes      yes
``u_reset_dl.u_run_sync.meta`` D               yes     yes     yes      yes
``u_part0`` to ``u_part3`` ``rst_core_n``      no      no      yes      yes
=============================================  ======  ======  =======  =======

The two D pins are the first stages of the reset release synchronizers,
which the constraints leave untimed on purpose. The FIFO and downlink
decoder registers that the earlier shift sessions left unclocked are
timed now, since the top's shift constraints give the downlink inputs the
shift budget instead of a constant.

The partitions' ``rst_core_n`` pins are timed although they are listed.
In shift mode ``test_mode`` routes the ``rst_core_n`` port past the
synchronizer, and the port has no input delay, only the
``set_max_delay -ignore_clock_latency`` of 20 ns. The partition's view
models the pin as a setup check against ``clk_core``, and in this
``sta`` the listing counts a setup check as constrained only where a
clocked arrival reaches it, so an arrival bounded by a max delay alone
is listed. ``report_checks`` times the four pins in the ``path delay`` group
(figures of the earlier build of ``9d92d86``):

================  =================  =================
Pin               slow_1p08V_125C    fast_1p32V_m40C
================  =================  =================
``u_part0``       +14.189            +17.561
``u_part1``       +14.049            +17.489
``u_part2``       +14.183            +17.592
``u_part3``       +14.500            +17.730
================  =================  =================

Hold is not checked there, as the constraints make it a false path from
the reset ports. The top's own registers get the same port through their
reset pins, which are recovery checks, and the listing leaves those out.
Sign-off's worst shift recovery, from ``rst_core_n`` into
``u_frame_path.u_input.part_smp[101]``, is +14.205 ns at the slow corner.

View check
----------

On the earlier build of ``9d92d86``, one boundary path of each kind was
timed through the partition's shift view and on the routed partition
itself (``tests/cases/views``). The partition's layout and views are the
same in the release build. The view
went into a one-instance netlist in plain OpenSTA, with zero input
transitions, the constraints' 0.010 pF output load and their derates.
The routed partition was timed as its view is written, with the extracted
wires and the shift constraints without ``set_driving_cell``, and with no
clock uncertainty. Both sessions put a port budget of zero against
``clk_core``. Slacks in ns:

===========================  ===============  ===============  ===============  ===============
Path                         slow, view       slow, partition  fast, view       fast, partition
===========================  ===============  ===============  ===============  ===============
``scan_in[3]`` setup         40.0878          40.0878          40.0690          40.0690
``scan_in[3]`` hold          -0.3990          -0.3990          -0.2024          -0.2024
``scan_out[3]`` max          38.2496          38.2510          39.2313          39.2315
``scan_out[3]`` min          1.4681           1.4682           0.6388           0.6388
``rst_core_n`` setup         38.1676          38.3433          39.2589          39.3371
``rst_core_n`` hold          -0.3521          -0.3521          -0.1915          -0.1915
===========================  ===============  ===============  ===============  ===============

The negative hold slacks come from the zero budget. They show the hold
that the top must give the port, 0.399 ns for ``scan_in[3]`` at the slow
corner. Without the derates the view gave ``scan_out[3]`` 1.667 ns from
the clock edge, against 1.749 ns on the partition, which is the 5% late
derate. The view's delay arcs therefore leave out the derates and its
check arcs include them. The ``rst_core_n`` setup arc is 176 ps (slow)
and 78 ps (fast) pessimistic. We did not trace which registers the view
writer combined there.

Why the figures differ
----------------------

The two sessions read different inputs, and we did not split the gap
among them.

* Cells: the hand-off reads the kit's standard-cell and SRAM Liberty.
  Sign-off times the cells by the flow platform's Liberty, a later
  revision, and two of the SRAMs by copies of its own.
* Wires: the hand-off reads the flow's one nominal extraction at every
  corner. Sign-off extracts the layout again with its own via resistances
  and scales the capacitance by 1.12 at the slow corner and 0.88 at the
  fast one.
* Port budgets: each hand-off constraint file names the reference register
  that the project's constraints picked on the flow's extraction at that
  corner, and sign-off picks its own on its extraction. Both lie near the
  mean clock arrival, and the port budgets move by the difference of
  their arrivals.

Not checked
-----------

The typical corner was not timed from the folder, and the partition was
not timed from the folder on its own. The top was not timed flat through
the partitions' netlists here. The view check covers three ports of the
partition's shift view at two corners, and the top's shift views were
checked only for which ports have arcs. Their arcs from ``rst_core_n`` to
the trigger and readout outputs and the exceptions that the view writer
leaves out (it warns of those given with ``-to``, such as the top's
``set_max_delay`` on its outputs) were not compared with the top's own
timing.
