source $::env(HOOK_DIR)/sgw_partition/figures.tcl
report_stage_figures "final"
