set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 5 [all_outputs]

# the timing views are written with timing_views set, because a driver on clk would go into every arc of the model
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# the port times hold in every mode, since the top's crossings between shift phases leave at least 1250 ps
# execution unit pins, with the block's 400 ps and 50 ps for the top's port buffer
# eu_grf_wr_ready is the one input without an input register, because it is the load enable of the GRF write register
set descriptor_inputs [get_ports {eu_desc_valid eu_desc[*]}]
set grf_inputs [get_ports {eu_grf_rd_data[*] eu_grf_wr_ready}]
set scoreboard_inputs [get_ports {eu_sb_query_valid eu_sb_query_thread[*] eu_sb_query_reg[*] eu_sb_query_count[*]}]
set eu_inputs [concat $descriptor_inputs $grf_inputs $scoreboard_inputs]
set_input_delay {*}$outside -max 450 $eu_inputs
# at the top the scan clocks reach these registers about 540 ps after their ports at the fast corner, twice the
# partition's own insertion, so 5% on-chip variation there asks about 30 ps more hold. the budget keeps 40 ps
# in every mode, since capture times the same paths as func.
set_input_delay {*}$outside -min -40 $eu_inputs

set descriptor_outputs [get_ports eu_desc_ready]
set grf_read_outputs [get_ports {eu_grf_rd_valid eu_grf_rd_addr[*]}]
set grf_write_outputs [get_ports {eu_grf_wr_valid eu_grf_wr_addr[*] eu_grf_wr_data[*] eu_grf_wr_byte_en[*]}]
set scoreboard_outputs [get_ports eu_sb_busy]
set eu_outputs [concat $descriptor_outputs $grf_read_outputs $grf_write_outputs $scoreboard_outputs]
set_output_delay {*}$outside -max 450 $eu_outputs
set_output_delay {*}$outside -min 0 $eu_outputs

# spine pins are registered on both sides, so each side gets half the functional period
set spine_inputs [get_ports {rst_n out_grant out_grant_dest in_valid in_tag[*] in_data[*] mbist_start}]
set request_outputs [get_ports {out_req out_req_dest out_req_beats[*] out_valid out_last out_header[*] out_data[*]}]
set status_outputs [get_ports {busy rsp_drop mbist_done mbist_fail[*]}]
set spine_outputs [concat $request_outputs $status_outputs]
set_input_delay {*}$outside -max 500 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# partition_id is tied at the top, so it is bounded like a static strap and has no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports partition_id[*]]
set_false_path -hold -from [get_ports partition_id[*]]
