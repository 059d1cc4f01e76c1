create_clock -name core_clk -period 1000 [get_ports clk]

# test controls off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set clock_name core_clk
source constraints/sgw_partition.sdc

# scan pins get half the period like the spine pins, since the top's lockup latches open at the falling edge of core_clk
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
