run,level,stage,commit,tail_len,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record,note
place_partition,tpg_partition,place,6858fb3,5,1.120,0.000,0.000,-0.705,0,not run,369737,runs/place_partition.rst,RTL 1254b19 with ideal clocks.
place_top,laholm_tpg,place,6858fb3,5,0.530,0.000,0.000,-0.217,0,not run,230570,runs/place_top.rst,RTL 1254b19 with ideal clocks at the top and the partition's clock-tree views.
clock_partition,tpg_partition,cts,6858fb3,5,1.015,0.000,0.000,0.000,not run,not run,384372,runs/clock_partition.rst,RTL 1254b19 with the SRAM clock gate copies that 6858fb3 brought back.
clock_top,laholm_tpg,cts,6858fb3,5,0.424,0.000,0.000,0.000,not run,not run,253541,runs/clock_top.rst,RTL 1254b19.
route_partition_tail5_first,tpg_partition,route,fa3406f,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,385150,90ad513:runs/own_checks.rst,First routed partition. Area from the own checks' hold-area line (879 hold buffers). The routing scripts were first committed at d6d1520.
route_top_tail5_first,laholm_tpg,route,fa3406f,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,251347,90ad513:runs/own_checks.rst,First routed top. Area from the own checks' hold-area line (1320 hold buffers). The routing scripts were first committed at d6d1520.
signoff_partition_tail5_fanout,tpg_partition,signoff,not recorded,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,runs/signoff_partition.rst runs/route_partition.rst,SIGNOFF FAIL on structure (test_mode unread and not listed) and electrical (clkbuf_0_clk_core drives 9 loads against the limit of 8). First whole run on the first routed partition.
route_partition_tail5,tpg_partition,route,5be9f02,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,386522,84096ee:runs/own_checks.rst runs/route_partition.rst,Clock root at 8 loads after the twin-driver fix. SRAM leads 0.639 and 0.581 ns and 1013 hold buffers. The routing scripts were first committed at d6d1520.
route_top_tail5,laholm_tpg,route,5be9f02,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,250249,84096ee:runs/own_checks.rst,Area from the own checks' hold-area line (999 hold buffers). The routing scripts were first committed at d6d1520.
signoff_partition_tail5,tpg_partition,signoff,not recorded,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,runs/signoff_partition.rst 84e49a4:runs/signoff_partition.rst runs/own_checks.rst,SIGNOFF PASS at RTL 5114a26 in 10 minutes on final DEF sha256 bca62b9a3f8d.
signoff_top_tail5,laholm_tpg,signoff,not recorded,5,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,runs/own_checks.rst runs/signoff_top.rst,SIGNOFF FAIL on sdc: scan_in[38] and scan_out[38] untimed in shift mode (reference register in u_fifo.g_entry[2]). Final DEF sha256 291e8c703764.
route_partition,tpg_partition,grt,633e917,4,1.023,0.000,0.000,0.000,0,not run,359224,runs/route_partition.rst,RTL 26c8974. Figures from the router's own estimates.
route_partition,tpg_partition,route,633e917,4,1.690,0.000,0.000,0.000,0,0,359224,runs/route_partition.rst,RTL 26c8974. Figures from the router's extraction.
route_top,laholm_tpg,grt,633e917,4,1.421,0.000,0.000,0.000,0,not run,252117,runs/route_top.rst,RTL 26c8974. Strip s at 52.5% of its tracks.
route_top,laholm_tpg,route,633e917,4,1.245,0.000,0.000,0.000,0,61,252117,runs/route_top.rst,First routed top at TAIL_LEN 4. The 61 markers are the router's own shorts between pins on the neighbour's edges and the obstruction outside the L. Sign-off's routing check finds none.
signoff_top_untimed_scan,laholm_tpg,signoff,633e917,4,1.467,0.000,0.000,0.000,0,0,252116,b584472:runs/signoff_top.rst runs/route_top.rst,SIGNOFF FAIL on sdc (19 of 21): scan_in[38] and scan_out[38] untimed in shift mode. Run at bfb4b6a as runs/signoff_top.rst gives it and recorded in b584472.
signoff_partition_lost_entry,tpg_partition,signoff,6e5b2d1,4,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,runs/signoff_partition.rst,SIGNOFF FAIL on structure: the configuration had lost its entry for the unread test_mode port. make signoff from a clean checkout with sign-off 1.6d.
signoff_top_lost_entries,laholm_tpg,signoff,6e5b2d1,4,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,runs/signoff_top.rst,SIGNOFF FAIL on crossings (262 unlisted) and sdc (two pending rows no longer failed) and levels (the partition's structure fail). make signoff from a clean checkout with sign-off 1.6d.
signoff_partition,tpg_partition,signoff,6e5b2d1,4,0.971,0.000,0.000,0.000,0,0,359224,runs/signoff_partition.rst,SIGNOFF PASS (28 checks) by make signoff at 4742e32 with sign-off 1.6d.
signoff_top,laholm_tpg,signoff,6e5b2d1,4,1.467,0.000,0.000,0.000,0,0,252116,runs/signoff_top.rst,SIGNOFF PASS (30 checks) by make signoff at 4742e32 with sign-off 1.6d.
signoff_partition_outline,tpg_partition,signoff,6e5b2d1,4,0.971,0.000,0.000,0.000,0,0,359224,runs/closure.rst,SIGNOFF PASS (30 checks) by make signoff at 2a15171 with the outline goal of the limits. Same layout and figures as signoff_partition.
signoff_top_outline,laholm_tpg,signoff,6e5b2d1,4,1.467,0.000,0.000,0.000,0,0,252116,runs/closure.rst,SIGNOFF PASS (31 checks) by make signoff at 2a15171 with the outline goal; own checks all pass.
signoff_top_stale_place,laholm_tpg,signoff,4c6133c,4,1.366,0.000,0.000,0.000,0,0,250824,runs/closure.rst,SIGNOFF FAIL on record alone by make signoff at 2a2b445 (timed endpoints 12963 to 13459 on purpose). Placement stale: made against the partition's old views.
signoff_top_hold_area,laholm_tpg,signoff,f89fd67,4,1.395,0.000,0.000,0.000,0,0,262995,runs/closure.rst,SIGNOFF PASS from a clean checkout; own hold-area check FAIL at 8.12% (2258 hold buffers); release runs PASS.
route_top_release,laholm_tpg,route,f02d34e,4,1.339,0.000,0.000,0.000,0,61,261493,runs/closure.rst,Release build. Router's own check: the 61 markers at the pins on the neighbour's edges. ECO stage changed nothing.
signoff_partition_release,tpg_partition,signoff,f02d34e,4,0.971,0.000,0.000,0.000,0,0,359224,runs/release.rst,SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; release run PASS.
signoff_top_release,laholm_tpg,signoff,f02d34e,4,1.398,0.000,0.000,0.000,0,0,261493,runs/release.rst,SIGNOFF PASS (30 checks) by make signoff --record from a clean checkout; own checks all pass; release run PASS.
eco_hit_counter,laholm_tpg,eco,7cfb59a,4,1.339,0.000,0.000,0.000,0,61,264396,runs/eco_hit_counter.rst,"Release 1.1 build. Hit counter inserted into release 1.0's routed top: 173 cells added, none moved or resized; the router's 61 notch markers as in release 1.0. Slack is the stage's own timing on extracted wires."
signoff_partition_release_1_1,tpg_partition,signoff,7cfb59a,4,0.971,0.000,0.000,0.000,0,0,359224,runs/release_1_1.rst,SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; final DEF and GDS equal to release 1.0's; release run PASS.
signoff_top_release_1_0_rebuilt,laholm_tpg,signoff,7cfb59a,4,1.398,0.000,0.000,0.000,0,0,261493,runs/release_1_1.rst,SIGNOFF PASS (30 checks) on release 1.0's top rebuilt in the release 1.1 build; final DEF and GDS equal to release 1.0's.
signoff_top_eco_release_1_1,laholm_tpg,signoff,7cfb59a,4,1.264,0.000,0.000,0.000,0,0,264396,runs/release_1_1.rst,SIGNOFF PASS (31 checks) of laholm_tpg_eco by make signoff --record from a clean checkout; every own check of the ECO top passes.
power_base_partition,tpg_partition,signoff,5be3a87,4,not run,not run,not run,not run,not run,not run,359224,runs/power_1_2.rst,"Folded design (hit counter in the RTL), sign-off power and ir only; partition layout equal to release 1.0's; 34.936 mW."
power_base_top,laholm_tpg,signoff,5be3a87,4,not run,not run,not run,not run,not run,not run,not recorded,runs/power_1_2.rst,"Folded design laid out afresh, sign-off power and ir only; 156.782 mW with each partition at 34.94 mW."
power_first_partition,tpg_partition,signoff,0cf3ea9,4,not run,not run,not run,not run,not run,not run,not recorded,runs/power_1_2.rst,"Qualified tail read, sign-off power only; 23.645 mW."
power_second_partition,tpg_partition,signoff,d0223ba,4,0.969,0.000,0.000,0.000,0,0,363107,runs/power_1_2.rst,"Whole sign-off after the port buffer fix: every check passed but record (power changed); 23.641 mW. The run before it failed electrical on cfg_write and cfg_addr[7]."
power_second_top,laholm_tpg,signoff,d0223ba,4,1.361,0.000,0.000,0.000,0,0,256153,runs/power_1_2.rst,"Whole sign-off: every check passed but record and levels (the partition's report failed record only); 111.591 mW."
signoff_partition_release_1_2,tpg_partition,signoff,1a37a01,4,0.969,0.000,0.000,0.000,0,0,363107,runs/release_1_2.rst,"SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; 23.641 mW against 30.0; release run PASS."
signoff_top_release_1_2,laholm_tpg,signoff,1a37a01,4,1.361,0.000,0.000,0.000,0,0,256153,runs/release_1_2.rst,"SIGNOFF PASS (30 checks) by make signoff --record from a clean checkout; 111.59 mW against 137.0; every own check passes; release run PASS (31 checks)."
spares_first_partition,tpg_partition,signoff,feb7b51,4,0.928,0.000,0.000,0.000,0,0,370180,runs/spares_1_3.rst,"First whole sign-off with spares (13 islands; the floorplan then stripped every buffer): failed electrical, 7 output ports meeting logic unbuffered; 23.812 mW."
spares_first_top,laholm_tpg,signoff,feb7b51,4,1.389,0.000,0.000,0.000,0,0,272430,runs/spares_1_3.rst,"Failed rtl against the readout RTL then being changed in the working tree, levels and record; 22 islands; 113.48 mW."
spares_second_partition,tpg_partition,signoff,2c065d1,4,0.890,0.000,0.000,0.000,0,0,369080,runs/spares_1_3.rst,"Port buffers kept at the floorplan: SIGNOFF PASS but record (figures changed); 23.682 mW."
spares_review_partition,tpg_partition,signoff,405823d,4,0.996,0.000,0.000,0.000,0,0,371570,runs/spares_1_3.rst,"Spare mix after review SPR-1 to SPR-20: failed electrical, 7 cfg_rdata ports whose flops fed a scan input, and record; 23.983 mW. Own checks: scan shift counted the spare flops as off the chains."
spares_review_top,laholm_tpg,signoff,405823d,4,1.389,0.000,0.000,0.000,0,0,268780,runs/spares_1_3.rst,"New readout RTL: every check passed but levels and record; 30 islands; 113.53 mW."
signoff_partition_release_1_3,tpg_partition,signoff,f251def,4,1.017,0.000,0.000,0.000,0,0,374037,runs/release_1_3.rst,"SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; 23.886 mW against 30.0; 14 spare islands."
signoff_top_release_1_3,laholm_tpg,signoff,f251def,4,1.350,0.000,0.000,0.000,0,0,265028,runs/release_1_3.rst,"SIGNOFF PASS (30 checks) by make signoff --record from a clean checkout; 112.82 mW against 137.0; 26 spare islands; every own check passes."
metal_trial_partition_1_3,tpg_partition,signoff,f251def,4,1.090,0.000,0.000,0.000,0,0,374037,runs/metal_trial_1_3.rst,"Metal-only trial on the release build: spare_lane1_tail_buf_4_0 takes seven reset loads off the rst_core_n net to lane 1's datapath gate; frozen base_layers, pins, outline 0 changes, 3 nets rerouted; worst setup +1.017 to +1.090 ns; equiv, rtl, routing, timing pass."
metal_trial_top_1_3,laholm_tpg,signoff,f251def,4,1.350,0.000,0.000,0.000,0,0,265028,runs/metal_trial_1_3.rst,"Metal-only trial on the release build: spare_cover12_buf_4_0 takes seven side loads off the readout output path (+1.864 to +1.892 ns in the flow); frozen base_layers, pins, outline 0 changes, 3 nets rerouted; worst setup unchanged (SRAM read data, beyond the spares); equiv, rtl, routing, timing pass."
rebuild_release_1_3,tpg_partition,signoff,f251def,4,1.017,0.000,0.000,0.000,0,0,374037,runs/release_1_3_1.rst,"Release 1.3 rebuilt from its commit: DEF, GDS and database equal to the release build's hashes (eco/release_1_3.sha256), every figure equal to the release rows; failed only record, whose rows that commit did not yet hold."
rebuild_release_1_3_top,laholm_tpg,signoff,f251def,4,1.350,0.000,0.000,0.000,0,0,265028,runs/release_1_3_1.rst,"Release 1.3 rebuilt from its commit: DEF and GDS equal to the release build's hashes, every figure equal to the release rows; failed record and levels (the partition's record) only."
mask_eco_partition,tpg_partition,eco,c6ff336,4,1.041,0.000,0.000,0.000,0,0,374037,runs/release_1_3_1.rst,"Release 1.3.1 mask stage on release 1.3's routed partition: 33 spares used, 0 cells added, moved, removed or resized, 102 nets rerouted, 0 routing violations, 0 antenna violations; worst setup on the stage's extraction 1.042 to 1.041 ns."
signoff_partition_release_1_3_1,tpg_partition,signoff,c6ff336,4,1.016,0.000,0.000,0.000,0,0,374037,runs/release_1_3_1.rst,"SIGNOFF PASS (30 checks) by make signoff --record from a clean checkout; frozen base_layers, pins, outline 0 changes; 23.901 mW against 30.0; release run PASS (31 checks)."
signoff_top_release_1_3_1,laholm_tpg,signoff,c6ff336,4,1.350,0.000,0.000,0.000,0,0,265028,runs/release_1_3_1.rst,"SIGNOFF PASS (31 checks) by make signoff --record from a clean checkout; frozen netlist, base_layers, pins, outline 0 changes; 112.89 mW against 137.0; every own check passes."
route_partition_release_1_4,tpg_partition,route,1e862d1,4,1.118,0.000,0.000,0.000,0,0,371562,runs/release_1_4.rst,"Release 1.4 build from a clean checkout: scan_en tree of 509 buffers in 4 levels built in the clock stage; router's own check clean; filled by the kit's fill script."
route_top_release_1_4,laholm_tpg,route,1e862d1,4,0.886,0.000,0.000,0.000,0,61,268464,runs/release_1_4.rst,"Release 1.4 build: scan_en tree of 524 cells with a 12-buffer delay chain and 3 repeaters; the 61 router markers at the pins on the neighbour's edges as in every release; filled by the kit's fill script."
signoff_partition_release_1_4,tpg_partition,signoff,1e862d1,4,1.065,0.000,0.000,0.000,0,6,371562,runs/release_1_4.rst,"SIGNOFF OPEN by make signoff --record: open on the six density rules alone (Metal1 to Metal5 and TopMetal2); 23.90 mW against 30.0; scan_en timed in shift mode; release run fails on the open rules."
signoff_top_release_1_4,laholm_tpg,signoff,1e862d1,4,0.958,0.000,0.000,0.000,0,not recorded,268464,runs/release_1_4.rst,"SIGNOFF FAIL by make signoff --record: density rules open, and two pending rows that did not match the build (8192 off-grid SRAM pin markers inside the partitions unlisted, a TopMetal2 row matching nothing); 113.49 mW against 137.0."
signoff_top_release_1_4_rows,laholm_tpg,signoff,9cab77f,4,0.958,0.000,0.000,0.000,0,not recorded,268464,runs/release_1_4.rst,"The release build's top layouts with the corrected pending rows of 9cab77f and the release build's signoff.csv: SIGNOFF OPEN (28 passed; open drc, lvs, levels on the density rules and what follows from them)."
release_partition_1_4,tpg_partition,signoff,1e862d1,4,1.065,0.000,0.000,0.000,0,6,371562,runs/release_1_4.rst,"signoff run --release: SIGNOFF FAIL on the six density rules, which a release cannot leave open; 29 checks passed."
release_top_1_4,laholm_tpg,signoff,1e862d1,4,0.958,0.000,0.000,0.000,0,not recorded,268464,runs/release_1_4.rst,"signoff run --release: SIGNOFF FAIL on the density rules and the LVS and levels items that follow from them, and the two pending rows corrected in 9cab77f; 28 checks passed."
fill_partition_release_1_4_1,tpg_partition,fill,9ac5b60,4,1.065,0.000,0.000,0.000,0,0,371562,runs/fill_1_4_1.rst,"Release 1.4.1 build: release 1.4's routed DEF at its recorded hash, filled by the project's own script in 171 s; density 37.0% Activ and 39.5 to 49.8% on the metals, TopMetal2 34.0% with lanes for the top's straps."
fill_top_release_1_4_1,laholm_tpg,fill,9ac5b60,4,0.958,0.000,0.000,0.000,0,0,268464,runs/fill_1_4_1.rst,"Release 1.4.1 build: 62,659 fillers of the empty hub taken out, filled in 371 s; density 38.3% Activ and 42.8 to 52.6% on the metals; 26 windows over the notch flagged, each at its limit inside the outline."
signoff_partition_release_1_4_1,tpg_partition,signoff,9ac5b60,4,1.065,0.000,0.000,0.000,0,0,371562,runs/release_1_4_1.rst,"SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout, density rules on; 23.90 mW against 30.0; release run PASS (30 checks); the kit's extra rules found nothing."
signoff_top_release_1_4_1,laholm_tpg,signoff,9ac5b60,4,0.958,0.000,0.000,0.000,0,26,268464,runs/release_1_4_1.rst,"SIGNOFF OPEN by make signoff --record, open on the 26 notch windows of AFil.g2 and M1Fil.h to M5Fil.h alone (tool rows, make check-notch-windows passes); 113.49 mW against 137.0; release run FAIL on those rules alone; extra rules: 4 M3.d markers at partition pins, clean in the merged GDS."
fill_coupling_release_1_4_1,both,estimate,9ac5b60,4,0.646,0.000,0.000,0.000,0,not run,,runs/fill_1_4_1.rst,"Fill drawn as grounded metal on a copy of each DEF: worst setup +1.065 to +0.646 ns (partition) and +0.958 to +0.781 ns (top) at the slow corner; hold grows; an estimate, not sign-off."
reset_first_release_1_5,both,signoff,3448cee,4,1.055,0.000,0.000,0.000,0,28,373267,runs/release_1_5.rst,"First release build of 1.5: partition SIGNOFF PASS, top SIGNOFF OPEN on the notch windows; five own checks failed (scan_en root slew 0.54 ns, two reset mutant proofs without reset_stage.v, a scan capture case on a renamed flop, utilization 54.1%); mended in 4d17604."
layout_partition_release_1_5,tpg_partition,route,4d17604,4,1.009,0.000,0.000,0.000,0,0,373322,runs/reset_1_5.rst,"Release 1.5 build: 474 placement buffers on the reset nets replaced by the copy's tree (444 leaves, 56, 7, 1) and 6 repeaters, 514 cells and 5,171 um2; reset recovery +6.073 ns, +3.154 ns from the clear port."
layout_top_release_1_5,laholm_tpg,route,4d17604,4,1.414,0.000,0.000,0.000,0,0,268664,runs/reset_1_5.rst,"Release 1.5 build: 424 placement buffers on the reset nets replaced by four regions' trees and the generators' and ports' trees, 539 cells and 6,202 um2; reset recovery +5.960 ns (+5.924 ns flat), no repair cell on a reset net."
fill_partition_release_1_5,tpg_partition,fill,4d17604,4,1.009,0.000,0.000,0.000,0,0,373322,runs/release_1_5.rst,"Release 1.5 build: filled in 179 s; density 37.0% Activ and 39.5 to 49.2% on the metals, TopMetal2 34.0% with lanes for the top's straps."
fill_top_release_1_5,laholm_tpg,fill,4d17604,4,1.414,0.000,0.000,0.000,0,0,268664,runs/release_1_5.rst,"Release 1.5 build: filled in 410 s; density 38.3% Activ and 42.7 to 52.5% on the metals; 28 windows over the notch flagged, each at its limit inside the outline."
signoff_partition_release_1_5,tpg_partition,signoff,4d17604,4,1.009,0.000,0.000,0.000,0,0,373322,runs/release_1_5.rst,"SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout, density rules on; 23.90 mW against 30.0; release run PASS (30 checks) in 4 min 58 s, and again in 4 min 52 s in the second build; the kit's extra rules found nothing."
signoff_top_release_1_5,laholm_tpg,signoff,4d17604,4,1.414,0.000,0.000,0.000,0,28,268664,runs/release_1_5.rst,"SIGNOFF OPEN by make signoff --record, open on the 28 notch windows of AFil.g2 and M1Fil.h to M5Fil.h alone (tool rows, make check-notch-windows passes); 113.13 mW against 137.0; release run FAIL on those rules alone; extra rules counted nothing else, and their 13 M3.d markers lie inside the partition copies, each 0.1449 um2 or more with the via cells' Metal3."
fill_coupling_release_1_5,both,estimate,4d17604,4,0.740,0.000,0.000,0.000,0,not run,,runs/release_1_5.rst,"Fill drawn as grounded metal on a copy of each DEF: worst setup +1.009 to +0.740 ns (partition) and +1.414 to +1.437 ns (top) at the slow corner; the top's shift hold at the fast corner +0.029 to +0.006 ns; an estimate, not sign-off."
area_step1_1_6,tpg_partition,route,2af9e88,4,1.070,0.000,0.000,0.000,0,not run,,runs/area_1_6.rst,"Scratch build of 2af9e88 with release 1.5's filter (pending entries narrowed only): 325,783 um2 at synthesis (53.78%), make check-utilization 53.6% with 487 spares; the flow's own routed timing."
area_step2_1_6,tpg_partition,route,2af9e88,4,1.133,0.000,0.000,0.000,0,not run,,runs/area_1_6.rst,"Pending entries and filter products narrowed: 324,335 um2 at synthesis (53.55%), make check-utilization 53.5% with 561 spares; the flow's own routed timing."
flat_eco_margin_trial_1_6,tpg_partition,eco,8fabcea,4,1.338,0.000,0.000,0.000,0,0,,runs/release_1_6.rst,"Failed attempt at the flat setup: post-route ECO holding every partition path to +1.3 ns in the flow's timing (301 resized, 141 inserted); sign-off slack +1.243 ns, the read-back path unchanged at +1.242 ns flat. Not taken."
flat_wire_trial_1_6,tpg_partition,route,8fabcea,4,1.119,0.000,0.000,0.000,0,not run,,runs/release_1_6.rst,Failed attempt at the flat setup: placement repair splitting every wire over 150 um; the read-back path at +1.119 ns in sign-off's timing (parasitics and slack only). Not taken.
fill_partition_release_1_6,tpg_partition,fill,3e604ca,4,1.178,0.000,0.000,0.000,0,0,369599,runs/release_1_6.rst,Release 1.6 build: filled in 197 s; density 37.0% Activ and 39.5 to 49.4% on Metal1 to Metal5.
fill_top_release_1_6,laholm_tpg,fill,3e604ca,4,1.342,0.000,0.000,0.000,0,0,272191,runs/release_1_6.rst,"Release 1.6 build: filled in 442 s; density 38.3% Activ and 42.7 to 52.7% on Metal1 to Metal5; 27 windows over the notch flagged, each at its limit inside the outline."
signoff_partition_release_1_6,tpg_partition,signoff,3e604ca,4,1.178,0.000,0.000,0.000,0,0,369599,runs/release_1_6.rst,SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; 23.59 mW against 30.0; utilization 53.5%; release run PASS (30 checks) in 5 min; the kit's extra rules found nothing.
signoff_top_release_1_6,laholm_tpg,signoff,3e604ca,4,1.342,0.000,0.000,0.000,0,27,272191,runs/release_1_6.rst,"SIGNOFF OPEN by make signoff --record, open on the 27 notch windows of AFil.g2 and M1Fil.h to M5Fil.h alone (tool rows, make check-notch-windows passes); 112.04 mW against 137.0; shift hold +0.099 ns; release run FAIL on those rules alone; extra rules counted nothing else."
fill_coupling_release_1_6,both,estimate,3e604ca,4,0.864,0.000,0.000,0.000,0,not run,,runs/release_1_6.rst,"Fill drawn as grounded metal on a copy of each DEF: worst setup +1.178 to +0.864 ns (partition, read-back path) and +1.342 to +1.377 ns (top); the top's hold at the fast corner +0.099 to +0.086 ns in both modes; an estimate, not sign-off."
layout_top_1_7_first,laholm_tpg,signoff,22e7e77,4,1.439,0.000,0.000,0.000,0,28,271376,runs/release_1_7.rst,"Working build with the corrected latency bound, before the spare reach step: make check-spares failed (scan_enable_delay_2 at 308.7 um from the nearest island, reach 300 um); sign-off of the top open on the notch windows alone."
fill_partition_release_1_7,tpg_partition,fill,a4039e1,4,1.178,0.000,0.000,0.000,0,0,369599,runs/release_1_7.rst,Release 1.7 build: the partition's routed DEF equal to release 1.6's; density 37.0% Activ and 39.5 to 49.4% on Metal1 to Metal5.
fill_top_release_1_7,laholm_tpg,fill,a4039e1,4,1.436,0.000,0.000,0.000,0,0,271412,runs/release_1_7.rst,"Release 1.7 build: filled in 353 s; density 38.3% Activ and 42.7 to 52.7% on Metal1 to Metal5; 28 windows over the notch flagged, each at its limit inside the outline."
signoff_partition_release_1_7,tpg_partition,signoff,a4039e1,4,1.178,0.000,0.000,0.000,0,0,369599,runs/release_1_7.rst,SIGNOFF PASS (29 checks) by make signoff --record from a clean checkout; 23.59 mW against 30.0; release run PASS (30 checks); the kit's extra rules found nothing.
signoff_top_release_1_7,laholm_tpg,signoff,a4039e1,4,1.436,0.000,0.000,0.000,0,28,271412,runs/release_1_7.rst,"SIGNOFF OPEN by make signoff --record, open on the 28 notch windows of AFil.g2 and M1Fil.h to M5Fil.h alone (tool rows, make check-notch-windows passes); 112.02 mW against 137.0; every own check passes, the spare reach among them; release run FAIL on those rules alone."
fill_coupling_release_1_7,both,estimate,a4039e1,4,0.864,0.000,0.000,0.000,0,not run,,runs/release_1_7.rst,"Fill drawn as grounded metal on a copy of each DEF: worst setup +1.178 to +0.864 ns (partition) and +1.436 to +1.456 ns (top); the top's hold at the fast corner +0.117 to +0.109 ns (func) and +0.122 to +0.109 ns (shift); an estimate, not sign-off."
