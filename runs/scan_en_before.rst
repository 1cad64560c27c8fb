scan_en timed on release 1.3.1's layouts
=========================================

Release 1.3.1 holds scan_en at 1 in shift mode, so no path from the scan_en
pin to a scan-enable pin has ever been timed. Before release 1.4 times it and
builds its own scan_en network, we ran the new scan_en window check on
release 1.3.1's routed layouts with only that constant taken out. These are
the "before" figures. On these layouts scan_en was buffered by the router's
generic repair, mostly with sg13g2_buf_2 and sg13g2_inv_2 (``port_buffer``
and ``rebuffer`` cells).

The check times every scan-enable pin (SCE of the scan flops and of the
clock gates) in shift mode, one corner per router session, the top flat with
its four partitions. The window of a pin is the arrival of scan_en there less
the mean clock arrival at the same flop or gate. Its earliest edge is taken
from the worst hold path and its latest from the worst setup path, so an
arrival that an exception removes from timing sets no edge. The spare flops
and gates keep SCE on their own ties and are counted apart.

Inputs and commands
-------------------

The layouts are copies of release 1.3.1's release build: the partition after
its metal-only change (``final.def`` SHA-256 ``9fb9137d...``) and the top
(``814999fc...``). The netlists are written from these databases, and the
parasitics are those that the release sign-off runs ``tpg_partition_1_3_1``
and ``laholm_tpg_1_3_1`` extracted. The
constraints are release 1.3.1's shift constraints (commit ``c6ff336``) with
the line ``set_case_analysis 1 [get_ports scan_en]`` removed from each and
nothing else changed. The limits were 0.10 ns for the earliest edge, 24.0 ns
(partition) and 14.0 ns (top) for the latest, and 0.50 ns for the slew::

    for level in tpg_partition laholm_tpg; do
        git show c6ff336:constraints/$level.shift.sdc \
            | grep -v 'set_case_analysis 1 \[get_ports scan_en\]' > SCRATCH/$level.shift.sdc
    done
    make -k check-scan-en-window OWN_PNR=COPY_OF_RELEASE_PNR SIGNOFF_OUT=RELEASE_RUNS \
        SCAN_EN_SDC_PARTITION=SCRATCH/tpg_partition.shift.sdc SCAN_EN_SDC_TOP=SCRATCH/laholm_tpg.shift.sdc

Each corner took a few seconds at either level.

Results
-------

=====================================  ===============  ===============  ===============  ===============
Figure                                 Partition, slow  Partition, fast  Top, slow        Top, fast
=====================================  ===============  ===============  ===============  ===============
Scan-enable pins (flops + gates)       2,611            2,611            12,674           12,674
                                       (2,587 + 24)     (2,587 + 24)     (12,554 + 120)   (12,554 + 120)
Spare ties left out                    20               20               120              120
Network cells (buffers, inverters)     343, 111         343, 111         1,771, 444       1,771, 444
Network depth (cell levels)            13               13               26               26
scan_en arrival, clk_core pins (ns)    1.626 to 25.096  0.664 to 21.986  1.959 to 19.705  0.846 to 13.827
Window, clk_core pins (ns)             0.401 to 23.882  0.140 to 21.470  0.284 to 18.073  0.111 to 13.094
Worst setup slack (ns)                 15.432           18.112           -8.034 (clk_dl)  -4.197 (clk_dl)
Worst hold slack (ns)                  0.562            0.172            0.401            0.124
Pins without a hold check              0                0                291 (clk_dl)     291 (clk_dl)
Worst slew at the pins (ns)            0.516            0.193            0.590            0.235
Worst slew on the network (ns)         0.516            0.193            0.694            0.269
Verdict                                FAIL: slew       PASS             FAIL: window,    FAIL: setup,
                                                                         setup, hold,     hold
                                                                         slew
=====================================  ===============  ===============  ===============  ===============

The top's network figures count the four partitions' networks as well (4 x
454 cells). Four antenna diodes on the top's scan_en nets are not loads and
are left out. At the slow corner every driver of the network is annotated
from the SPEF.

What the figures show
---------------------

The slew misses the limit at the slow corner at both levels. Generic repair
drives up to eight loads from a buf_2 or inv_2, and the worst slew is 0.516 ns at lane 1's datapath gate in the partition and
0.694 ns at ``rebuffer112/A`` in the top::

    slew on the network tpg_partition slow_1p08V_125C: 0.516 ns at g_lane[1].u_lane.u_datapath_gate.u_cell/SCE, limit 0.500
    slew on the network laholm_tpg slow_1p08V_125C: 0.694 ns at rebuffer112/A, limit 0.500

The top's window closes at 18.07 ns at the slow corner, 4.07 ns past its
limit. The latest pin is in ``u_part3``, the partition farthest from the
south-edge pin. After the 10 ns budget and the reference register's 1.72 ns
clock latency, scan_en spends 7.99 ns in 13 cells of the top's network and 13
of the partition's, against a mean clock arrival of 1.63 ns at the flop::

    10.000   11.717 ^ input external delay
     0.219   11.941 ^ port_buffer2093/X (sg13g2_buf_2)
    ...
     0.435   15.779 ^ rebuffer206/X (sg13g2_buf_2)
     0.275   16.054 ^ u_part3/port_buffer2810/X (sg13g2_buf_2)
    ...
     0.003   19.705 ^ u_part3/g_lane[1].u_lane.u_filter.history[1][3]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)

The partition alone closes at 23.88 ns against 24.0 ns, so its own network
leaves 0.12 ns.

Release 1.3.1's shift constraints time scan_en against clk_core only. For the
283 clk_dl flops and 8 clk_dl gates the one bound left is the 8.3167 ns
maximum delay from clk_core to clk_dl, which the 10 ns input budget alone
exceeds (setup -8.034 ns at the slow corner), and the hold false path between
the two clocks leaves these 291 pins without a hold check. The shift
constraints must give scan_en a budget against clk_dl too.

The earliest edge is closest to its limit at the fast corner, 0.111 ns at the
readout's ``send_data[65]`` in the top and 0.140 ns at lane 1's
``energy_d[9]`` in the partition. Hold holds there with 0.124 and 0.172 ns.

With the shift constraints unchanged, so scan_en held at 1, the same check
fails at both levels because no scan-enable pin has an arrival (2,611 and
12,674 pins).

Not checked here
----------------

These are own-check figures, not a sign-off run. The capture cycle's paths,
the resets under test_mode and the crossings in the capture cycle are not
part of this check. The limits are the ones listed above and are kept in
``scan_en.mk``.
