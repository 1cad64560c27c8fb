run,level,stage,worst_setup_ns,wns_ns,tns_ns,hold_wns_ns,overflow,drc,std_cell_area_um2,record
place_partition,tpg_partition,place,1.086,0.000,0.000,-0.698,0,not run,369994,runs/place_partition.rst
place_top,laholm_tpg,place,0.614,0.000,0.000,-0.547,0,not run,229514,runs/place_top.rst
clock_partition,tpg_partition,cts,1.079,0.000,0.000,0.000,not run,not run,382245,runs/clock_partition.rst
