run,level,stage,commit,tail_len,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record,note
place_partition,tpg_partition,place,6858fb3,5,1.120,0.000,0.000,-0.705,0,not run,369737,runs/place_partition.rst,RTL 1254b19 with ideal clocks.
place_top,laholm_tpg,place,6858fb3,5,0.530,0.000,0.000,-0.217,0,not run,230570,runs/place_top.rst,RTL 1254b19 with ideal clocks at the top and the partition's clock-tree views.
clock_partition,tpg_partition,cts,6858fb3,5,1.015,0.000,0.000,0.000,not run,not run,384372,runs/clock_partition.rst,RTL 1254b19 with the SRAM clock gate copies that 6858fb3 brought back.
clock_top,laholm_tpg,cts,6858fb3,5,0.424,0.000,0.000,0.000,not run,not run,253541,runs/clock_top.rst,RTL 1254b19.
route_partition,tpg_partition,grt,633e917,4,1.023,0.000,0.000,0.000,0,not run,359224,runs/route_partition.rst,RTL 26c8974. Figures from the router's own estimates.
route_partition,tpg_partition,route,633e917,4,1.690,0.000,0.000,0.000,0,0,359224,runs/route_partition.rst,RTL 26c8974. Figures from the router's extraction.
route_top,laholm_tpg,grt,633e917,4,1.421,0.000,0.000,0.000,0,not run,252117,runs/route_top.rst,RTL 26c8974. Strip s at 52.5% of its tracks.
route_top,laholm_tpg,route,633e917,4,1.245,0.000,0.000,0.000,0,61,252117,runs/route_top.rst,First routed top at TAIL_LEN 4. The 61 markers are the router's own shorts between pins on the neighbour's edges and the obstruction outside the L. Sign-off's routing check finds none.
signoff_partition,tpg_partition,signoff,6e5b2d1,4,0.971,0.000,0.000,0.000,0,0,359224,runs/signoff_partition.rst,SIGNOFF PASS (28 checks) by make signoff at 4742e32 with sign-off 1.6d.
signoff_top,laholm_tpg,signoff,6e5b2d1,4,1.467,0.000,0.000,0.000,0,0,252116,runs/signoff_top.rst,SIGNOFF PASS (30 checks) by make signoff at 4742e32 with sign-off 1.6d.
