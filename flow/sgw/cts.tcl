source $::env(HOOK_DIR)/sgw/figures.tcl

estimate_parasitics -placement
report_partition_clocks "clock tree, unrepaired"

# port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# shift paths get hold repair with the enable left free
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_figures "clock tree"
report_partition_clocks "clock tree"
report_end_slack "clock tree"
