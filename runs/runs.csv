run,level,stage,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record
place_partition,tpg_partition,place,1.046,0.000,0.000,-0.700,0,not run,368412,runs/place_partition.rst
place_top,laholm_tpg,place,0.395,0.000,0.000,-0.197,0,not run,230460,runs/place_top.rst
clock_partition,tpg_partition,cts,1.219,0.000,0.000,0.000,not run,not run,387901,runs/clock_partition.rst
clock_top,laholm_tpg,cts,0.217,0.000,0.000,0.000,not run,not run,250217,runs/clock_top.rst
