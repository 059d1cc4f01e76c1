create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# capture phases, all aligned
create_clock -name scan_clk0 -period 5000 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 [get_ports scan_clk3]

# scan_mode held high, while scan_en is timed as an input below
set_case_analysis 1 [get_ports scan_mode]

# clocks of u_partition0 to u_partition7, by the phase of their column
set partition_clocks {scan_clk0 scan_clk3 scan_clk1 scan_clk2 scan_clk1 scan_clk2 scan_clk0 scan_clk3}
set core_clock scan_clk0
source constraints/sgw.sdc
source constraints/sgw_scan.sdc

# scan_en and the resets
set outside [at_mean_arrival scan_clk0]
set test_inputs [get_ports {scan_en core_rst_n reg_rst_n}]
set_input_delay {*}$outside -max 2500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
