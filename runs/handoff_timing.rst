Hand-off timing
===============

The top was timed from the hand-off folder alone, as a chip team without
the sign-off command would time it. ``make handoff-timing`` runs
``scripts/handoff_timing.tcl`` in plain OpenSTA (``sta`` 3.1.0), one mode
and corner a session. Each session reads the kit's cell and SRAM Liberty
of its corner, the partition's Liberty view from the folder, the top's
final netlist and SPEF, and the folder's constraints of that mode and
corner. The folder was written by ``make handoff`` from the final layouts
in this build, at commit ``a6dd978``. Its manifest gave SIGNOFF PASS at both levels, from the build's last
sign-off reports (signoff 1.6d), whose recorded inputs match the final DEF
and GDS of both levels.

Results
-------

Sign-off's figures are those of the top's report in this build
(``build/signoff/laholm_tpg/report.json``), which judged the same final DEF
and GDS. The partitions are counted by their Liberty views on both sides.

==========================  ================  =================
Mode, corner                Setup slack (ns)  Hold slack (ns)
                            hand-off / s-o    hand-off / s-o
==========================  ================  =================
func, slow_1p08V_125C       +1.399 / +1.467   +0.341 / +0.354
func, fast_1p32V_m40C       +3.093 / +3.123   +0.110 / +0.113
shift, slow_1p08V_125C      +7.485 / +7.487   +0.235 / +0.205
shift, fast_1p32V_m40C      +7.978 / +7.988   +0.062 / +0.066
==========================  ================  =================

Every figure is met. The worst paths are the same kind on both sides:
the read of the low frame memory into ``u_frame_path.u_buffer.read_data``
for functional setup at the slow corner, and the Gray write pointer into
its synchronizer for shift setup. The largest gap is functional setup at
the slow corner, 68 ps worse in the hand-off session, and the hand-off's
shift hold at the fast corner is 4 ps worse than sign-off's.

From the sessions::

    handoff timing func slow_1p08V_125C setup 1.399 hold 0.341
    worst setup path: u_frame_path.u_buffer.u_ram_low.u_macro/A_DOUT[58] to u_frame_path.u_buffer.read_data[58]$_DFF_PP0_/D
    handoff timing func fast_1p32V_m40C setup 3.093 hold 0.110
    handoff timing shift slow_1p08V_125C setup 7.485 hold 0.235
    handoff timing shift fast_1p32V_m40C setup 7.978 hold 0.062
    worst hold path: scan_in[34] to u_frame_path.u_sorter.energy_q[5]$_DFF_PP0_/SCD

In functional mode each session left two endpoints unconstrained, the D
pins of ``u_reset_core.u_run_sync.meta`` and ``u_reset_dl.u_run_sync.meta``,
the first stages of the reset release synchronizers, which the constraints
leave untimed on purpose. In shift mode the same two and 237 more were
unconstrained: the ``SCD`` pins of 233 registers of the command FIFO and
the downlink decoder (209 of them FIFO words) and ``rst_core_n`` of the four partitions. A query
in the shift session at the slow corner found the clock at
``u_fifo.g_entry[0].word[0]`` held at logic 0 from its clock buffer on, so
these registers are not clocked in shift mode. The shift constraints hold
``dl_data`` at 0, which holds the enables of these registers' clock gates
low, and the timer then takes the gated clocks as constant although
``scan_en`` is 1 at the gates' test inputs. This is the mechanism described
in the top's sign-off record for the earlier ``scan_in[38]`` miss. The shift
paths into these registers are therefore not timed in this session. The
constraints were not changed here.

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
  corner (``u_frame_path.u_queue.applied_before[2]`` at the slow corner in
  functional mode). Sign-off picked ``u_frame_path.tag[8]`` there. Both lie
  near the mean clock arrival, and the port budgets move by the difference
  of their arrivals.

Not checked
-----------

The typical corner was not timed here, as the task asked for the slow and
fast corners. The partition was not timed from the folder on its own, and
the top was not timed flat through the partitions' netlists (the own flat
timing check does that from sign-off's extraction).

The recorded sign-off of the top (``make signoff`` at ``4742e32``) gives
functional setup at the typical and fast corners as +3.077 and +3.649 ns,
while the report in this build, of the same layout by its DEF and GDS
hashes, gives +2.676 and +3.123 ns. The slow corner, the hold figures and
the shift mode agree. We compared against the build's report and did not
find the cause of the difference.
