run,level,stage,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record
place_partition,tpg_partition,place,1.120,0.000,0.000,-0.705,0,not run,369737,runs/place_partition.rst
place_top,laholm_tpg,place,0.530,0.000,0.000,-0.217,0,not run,230570,runs/place_top.rst
clock_partition,tpg_partition,cts,1.015,0.000,0.000,0.000,not run,not run,384372,runs/clock_partition.rst
clock_top,laholm_tpg,cts,0.424,0.000,0.000,0.000,not run,not run,253541,runs/clock_top.rst
