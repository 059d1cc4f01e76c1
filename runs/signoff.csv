name,figure,value
sgw,bench_cycles,5442
sgw,bench_idle_end_ns,5338
sgw,bench_idle_start_ns,4938
sgw,bench_outbound_load_independent_pct,99
sgw,bench_outbound_load_pct,100
sgw,bench_response_latency_cycles,7
sgw,cell_area_um2,4463.26
sgw,core_area_um2,147144
sgw,die_area_um2,149024
sgw,excepted_endpoints,342
sgw,exceptions,14
sgw,hold_slack_ns,0.001045
sgw,max_delays_ns,1
sgw,period_ns,1
sgw,power_mw,427.242
sgw,setup_slack_ns,0
sgw,synth_cells,16893
sgw,timed_endpoints,60499
sgw,wire_length_um,987300
sgw_partition,bench_cycles,5442
sgw_partition,bench_idle_end_ns,5338
sgw_partition,bench_idle_start_ns,4938
sgw_partition,bench_outbound_load_independent_pct,99
sgw_partition,bench_outbound_load_pct,100
sgw_partition,bench_response_latency_cycles,7
sgw_partition,cell_area_um2,4392.12
sgw_partition,core_area_um2,11643.9
sgw_partition,die_area_um2,12160.4
sgw_partition,excepted_endpoints,18
sgw_partition,exceptions,7
sgw_partition,hold_slack_ns,0.013385
sgw_partition,max_delays_ns,1
sgw_partition,period_ns,1
sgw_partition,power_mw,49.8486
sgw_partition,setup_slack_ns,0.047198
sgw_partition,synth_cells,24493
sgw_partition,timed_endpoints,41699
sgw_partition,wire_length_um,196432
