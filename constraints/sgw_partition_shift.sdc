create_clock -name scan_clk -period 5000 [get_ports clk]

# scan_mode and scan_en held high while shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set clock_name scan_clk
source constraints/sgw_partition.sdc
source constraints/sgw_partition_scan.sdc
