source $::env(HOOK_DIR)/sgw/figures.tcl

# the stock report reads the extracted wires once, for the first corner alone
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage_figures "final"
report_partition_clocks "final"
report_end_slack "final"
