run,level,stage,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record
place_partition,tpg_partition,place,1.120,0.000,0.000,-0.705,0,not run,369737,runs/place_partition.rst
place_top,laholm_tpg,place,0.530,0.000,0.000,-0.217,0,not run,230570,runs/place_top.rst
clock_partition,tpg_partition,cts,1.015,0.000,0.000,0.000,not run,not run,384372,runs/clock_partition.rst
clock_top,laholm_tpg,cts,0.424,0.000,0.000,0.000,not run,not run,253541,runs/clock_top.rst
route_partition,tpg_partition,grt,1.023,0.000,0.000,0.000,0,not run,359224,runs/route_partition.rst
route_partition,tpg_partition,route,1.690,0.000,0.000,0.000,0,0,359224,runs/route_partition.rst
signoff_partition,tpg_partition,signoff,0.971,0.000,0.000,0.000,0,0,359224,runs/signoff_partition.rst
route_top,laholm_tpg,grt,1.421,0.000,0.000,0.000,0,not run,252117,runs/route_top.rst
route_top,laholm_tpg,route,1.245,0.000,0.000,0.000,0,61,252117,runs/route_top.rst
signoff_top,laholm_tpg,signoff,1.467,0.000,0.000,0.000,0,0,252116,runs/signoff_top.rst
