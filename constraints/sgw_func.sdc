create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# test controls off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# the scan clocks are held low outside the test modes
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

set core_clock core_clk
set partition_clocks [lrepeat 8 core_clk]
source constraints/sgw.sdc

# register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 5000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 5000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan_in only reaches the scan inputs of the first partitions, and gets a quarter period so that the top's wires
# to the farthest column fit ahead of the partition's own 500 ps. scan_out leaves the last scan register of a chain.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 250 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# core_clk and reg_clk are asynchronous. every crossing ends at a two-flop synchronizer or at data that a synchronized
# handshake holds still, so each is bounded to one core period, with no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# the asynchronous resets are bounded like the crossings. the bound also covers the arc through the scan bypass of each
# reset synchronizer, which synthesis keeps in a hazard-free form although scan_mode blocks it in this mode.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
