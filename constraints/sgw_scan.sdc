# register port, on the top's scan_clk0 registers
set outside [at_mean_arrival scan_clk0]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 2500 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2500 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan_in[k] enters chain k at the first partition of column k / 8 and is timed against that partition's clock
foreach column {0 1 2 3} partition {0 5 6 3} {
    set chain_inputs {}
    for {set chain [expr {8 * $column}]} {$chain < 8 * $column + 8} {incr chain} {
        lappend chain_inputs scan_in\[$chain\]
    }
    set outside [at_mean_arrival [lindex $partition_clocks $partition]]
    set_input_delay {*}$outside -max 2500 [get_ports $chain_inputs]
    set_input_delay {*}$outside -min 0 [get_ports $chain_inputs]
}

# scan_out[k] leaves chain k from the top's scan_clk0 registers and is timed against scan_clk0
set outside [at_mean_arrival scan_clk0]
set_output_delay {*}$outside -max 2500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
