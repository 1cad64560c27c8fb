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

The folder was written by ``make handoff HANDOFF_UNSIGNED=1`` at commit
``9d92d86`` from the final layouts in this build. Its manifest gives
SIGNOFF PASS for the partition, whose report judged the same DEF and GDS.
For the top, the build's last report (``build/signoff/laholm_tpg``) is of
another layout by the DEF and GDS hashes, so the manifest says that the
layout is not signed off, and the folder was written only because of
``HANDOFF_UNSIGNED=1``.

Results
-------

Sign-off's figures come from
``signoff run signoff/laholm_tpg.toml --only slack --out build/so_views``
(signoff 1.6d), run on this build. Its recorded inputs match this build's
final DEF of the top, the partition's functional views and both constraint
files. That run passed all 45 slack items, with the verdict SIGNOFF
PARTIAL because only the slack check ran. Sign-off takes the partition by
its Liberty views too, not flat. Its setup figure is the lesser of the
setup and output setup items.

==========================  ================  =================
Mode, corner                Setup slack (ns)  Hold slack (ns)
                            hand-off / s-o    hand-off / s-o
==========================  ================  =================
func, slow_1p08V_125C       +1.335 / +1.366   +0.335 / +0.385
func, fast_1p32V_m40C       +3.165 / +3.192   +0.108 / +0.119
shift, slow_1p08V_125C      +6.509 / +6.499   +0.313 / +0.344
shift, fast_1p32V_m40C      +7.581 / +7.603   +0.092 / +0.097
==========================  ================  =================

Every figure is met. The worst paths are the same on both sides but one:

* func, slow: setup from the high frame memory's ``A_DOUT[12]`` into
  ``u_frame_path.u_buffer.read_data[76]``, hold from
  ``u_frame_path.u_sorter.group_low[51]`` into ``group_low[34]``.
* func, fast: setup from ``u_output_sync.sync`` to ``ro_data[11]``. For
  hold the hand-off names the first stage of the read pointer's
  synchronizer (``u_fifo.u_read_gray_sync.meta[2]``) into the scan input
  of ``u_fifo.g_entry[0].word[27]``, and sign-off names
  ``u_output_sync.sync`` into that of
  ``u_frame_path.u_readout.reply_addr_q[3]``.
* shift, both corners: setup from the FIFO word ``u_fifo.g_entry[6].word[20]``
  into ``u_fifo.cmd_data[20]``, a clk_dl to clk_core crossing under its
  8.3167 ns bound, and hold from ``scan_in[34]`` (slow) or ``scan_in[36]``
  (fast) into the first flop of its chain.

The largest gap is functional hold at the slow corner, 50 ps worse in
the hand-off session. Elsewhere the hand-off is 5 to 31 ps worse than
sign-off, but for shift setup at the slow corner, where it is 10 ps
better.

From the sessions::

    handoff timing func slow_1p08V_125C setup 1.335 hold 0.335
    handoff timing func fast_1p32V_m40C setup 3.165 hold 0.108
    handoff timing shift slow_1p08V_125C setup 6.509 hold 0.313
    handoff timing shift fast_1p32V_m40C setup 7.581 hold 0.092
    worst setup path: u_fifo.g_entry[6].word[20]$_DFF_P_/Q to u_fifo.cmd_data[20]$_DFFE_PN0P_/D

Shift views against functional views
------------------------------------

The shift sessions were run a second time on a copy of the folder in
which the partition's shift views were replaced by its functional views.
The figures did not move:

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

``check_setup -unconstrained_endpoints`` listed these in each session:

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
is listed. ``report_checks`` times the four pins in the ``path delay`` group:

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

One boundary path of each kind was timed through the partition's shift
view and on the routed partition itself (``tests/cases/views``). The view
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
timing. The top's whole sign-off was not run here, and the hand-off of
this layout is not signed off.
