create_clock -name scan_clk -period 5000 [get_ports clk]

# scan_mode held high, while scan_en is timed as an input below
set_case_analysis 1 [get_ports scan_mode]

set clock_name scan_clk
source constraints/sgw_partition.sdc
source constraints/sgw_partition_scan.sdc

# scan_en leaves the top's port 2500 ps after the edge and has 500 ps to cross the top's buffer tree
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
