# the router's own settings for these sessions, where the make include names them
if {[info exists ::env(VIEW_TIMER_HOOK)] && $::env(VIEW_TIMER_HOOK) ne ""} {
  source $::env(VIEW_TIMER_HOOK)
}

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# without driving cells on the clock ports, which the model would count into every arc
set ::timing_views 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the partitions by their views at this corner, the top's wires from its extraction, the view named for its mode and
# corner
if {[info exists ::env(VIEW_LIB)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  set_clock_latency -source 0 [all_clocks]
  report_clock_latency
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
