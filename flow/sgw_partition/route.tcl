source $::env(HOOK_DIR)/sgw_partition/figures.tcl
report_stage_figures "global route"

# overflow already stops the route, which has no -allow_congestion, so only slack is judged here
set worst [worst_slack -max]
if {$worst < $::env(ROUTE_START_SLACK)} {
  error [format "global route: worst setup slack %.1f ps is under %s ps, detailed routing not started" \
    $worst $::env(ROUTE_START_SLACK)]
}
puts [format "global route: worst setup slack %.1f ps, detailed routing may start" $worst]
