foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(PLACE_DB)
read_sdc $::env(PLACE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set out $::env(PLACE_OUT)
set design $::env(DESIGN)
write_def $out/$design.place.def
write_verilog $out/$design.place.v

# slow corner with 5% on-chip variation, ideal clocks, wires from the placement
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set worst [worst_slack -max]
set total [total_negative_slack -max]
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" $worst $total]
report_checks -path_delay max -group_path_count 10 -format end > $out/timing_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/drv.rpt
report_design_area

# congestion of a trial global route on M2 to M6
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
