foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(PLACE_DB)
read_sdc $::env(PLACE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set out $::env(PLACE_OUT)
write_def $out/sgw.place.def
write_verilog $out/sgw.place.v

# slow corner with 5% on-chip variation, ideal clocks, the partitions by their slow views
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]

# the lockup latches borrow to zero slack, so flops, partition pins and ports are also reported alone
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs] \
  [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]]
set worst_end [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack] 0]
puts [format "place: worst slack at flops, partition pins and ports %.1f ps, at %s" \
  [get_property $worst_end slack] [get_full_name [get_property $worst_end endpoint]]]
report_checks -path_delay max -group_path_count 10 -format end > $out/timing_end.rpt
report_checks -path_delay max -to $ends -group_path_count 10 -format end >> $out/timing_end.rpt
report_checks -path_delay max -to $ends -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/timing_paths.rpt
report_tns > $out/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area

# congestion of a trial global route on M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
