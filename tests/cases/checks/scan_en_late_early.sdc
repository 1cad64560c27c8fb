# Partition shift constraints with scan_en arriving past the shift period's
# setup edge and ahead of the hold edge
source constraints/tpg_partition.shift.sdc
set_input_delay -clock clk_core -max 39.5 [get_ports scan_en]
set_input_delay -clock clk_core -min -3.0 [get_ports scan_en]
