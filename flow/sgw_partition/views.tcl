foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# without a driving cell on clk, which the model would count into every arc
set ::timing_views 1
read_sdc $::env(VIEW_SDC)

# one view serves every mode, so the test pins are left free: a pin held constant would get no arc, and the top
# would not time scan_en into the partition in capture
unset_case_analysis [get_ports {scan_mode scan_en}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the derates stay set. The model writes its delay arcs without them, and the top derates those, but its setup and
# hold arcs with them, since the top derates no check. With the derates unset the top read the partition inputs
# up to 30 ps better than flat timing at SS.

# wires of the routed partition from its extraction, those of a placed one estimated
proc view_parasitics {} {
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

# trial clock tree on the placed partition. The model carries the clock's delay to every register,
# and the placed netlist has none: its root gate alone would drive 7,000 clock pins in about 30 ns.
if {[info exists ::env(VIEW_TREE)]} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_latency
  write_db $::env(VIEW_TREE)
}

if {[info exists ::env(VIEW_LIB)]} {
  set_propagated_clock [all_clocks]
  view_parasitics
  set_clock_latency -source 0 [all_clocks]
  report_clock_latency
  set cell [[ord::get_db_block] getName]
  write_timing_model -library_name ${cell}_$::env(VIEW_CORNER) $::env(VIEW_LIB)
}

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
