create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# shift phases, a quarter period apart
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]

# scan_mode and scan_en held high while shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# the reset ports only feed register data and clock gate enables, which scan_en and scan_mode override,
# so they are held inactive while shifting
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# clocks of u_partition0 to u_partition7, by the phase of their column
set partition_clocks {scan_clk0 scan_clk3 scan_clk1 scan_clk2 scan_clk1 scan_clk2 scan_clk0 scan_clk3}
set core_clock scan_clk0
source constraints/sgw.sdc
source constraints/sgw_scan.sdc
