source $::env(HOOK_DIR)/sgw/figures.tcl

# setup on the failing paths alone, then hold, with the routes of the touched nets updated. Sizing every cell for
# setup here ended worse than it began and was taken back.
global_route -start_incremental
estimate_parasitics -global_routing
# only the ends under the margin get hold buffers, the kit's delay cells among them as after the clock tree.
# Unbounded, the repair also padded 1,900 ends that met it against crosstalk, which sign-off does not count, with
# 4,100 buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
source $::env(TOOL_HOOKS)/route_repair.tcl

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

report_stage_figures "global route"
report_partition_clocks "global route"
report_end_slack "global route"

# the router stops the stage on overflow that detailed routing cannot take, and lists the edges over the reserved
# share of each layer, which are counted here
set report [open $::env(REPORTS_DIR)/congestion_post_repair.rpt]
set overflow [regexp -all {violation type:} [read $report]]
close $report
set worst [worst_slack -max]
puts [format "global route: %d gcell edges over the reserved capacity, worst setup slack %.1f ps" $overflow $worst]

if {$worst < $::env(ROUTE_START_SLACK)} {
  error [format "global route: worst setup slack %.1f ps is under %s ps, detailed routing not started" \
    $worst $::env(ROUTE_START_SLACK)]
}
puts "global route: detailed routing may start"
