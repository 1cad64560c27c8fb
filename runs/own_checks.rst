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

====================================  ========================================================================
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
ir_*_report.json            1.9% and 1.2%: ``FAIL IR split over 3.0%: worst rail 3.10%``.
missing top report          ``FAIL IR split: no IR-drop figure of the top``
clock_path_limit.sdc        The ``-clock_path`` line is found, and the check fails.
==========================  ========================================================================

Not run
-------

Flat timing and the IR split wait for routed databases and a sign-off run of
each level. The layout checks have run only on the clock-tree stage, with
wires estimated from placement, and must be repeated with ``make
own-checks`` on the final layout. Flat timing has not yet been seen to fail
on negative slack of a real layout, only on its missing inputs. The shift
simulation has no delays, so it shows the chains' order and length but not
their hold margins, which sign-off times in the shift mode. The four-state
run covers the RTL only, not the netlists.
