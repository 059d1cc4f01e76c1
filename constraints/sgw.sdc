set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 10 [get_ports -filter "direction == output" {smp_* l1_*}]
set_load 5 [get_ports -filter "direction == output" {eu* reg_* scan_*}]

# the timing views are written with timing_views set, because a driver on a clock port would go into every arc of the model
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {core_clk reg_clk scan_clk*}]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# execution unit ports, each against the clock of its own partition
foreach partition {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival [lindex $partition_clocks $partition]]
    set eu_inputs [get_ports -filter "direction == input" eu${partition}_*]
    set eu_outputs [get_ports -filter "direction == output" eu${partition}_*]
    set_input_delay {*}$outside -max 400 $eu_inputs
    set_input_delay {*}$outside -min 0 $eu_inputs
    set_output_delay {*}$outside -max 400 $eu_outputs
    set_output_delay {*}$outside -min 0 $eu_outputs
}

# sampler and L1 ports
set outside [at_mean_arrival $core_clock]
set memory_inputs [get_ports -filter "direction == input" {smp_* l1_*}]
set memory_outputs [get_ports -filter "direction == output" {smp_* l1_*}]
set_input_delay {*}$outside -max 550 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 550 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs
