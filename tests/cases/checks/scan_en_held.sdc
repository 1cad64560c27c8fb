# Partition shift constraints with scan_en held at 1, as release 1.3 held it
source constraints/tpg_partition.shift.sdc
set_case_analysis 1 [get_ports scan_en]
