source $::env(HOOK_DIR)/sgw/figures.tcl

estimate_parasitics -placement
report_partition_clocks "clock tree, unrepaired"

# the scan legs take the core clock's offsets between multiplexers, so that the test modes see the skews that
# functional repair has seen: a leg gets as many extra buffers beside its multiplexer as the core clock reaches
# that multiplexer later than the earliest one. The register clock's multiplexer keeps the leg as it is here. The
# ECO stage measures all legs again on the routed wires and matches them, the register clock's to the core clock's.
set block [ord::get_db_block]
set step $::env(SCAN_LEG_STEP)
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(partition|core)_clock_mux\d*\.u_mux$} [$inst getName]]} {
    dict set arrivals [$inst getName] [get_property [get_pins [$inst getName]/A1] arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]

set trunk_master [[ord::get_db] findMaster $::env(SCAN_TRUNK_BUFFER)]
set delay_cells {}
dict for {name arrival} $arrivals {
  set count [expr {int(round(($arrival - $earliest) / $step))}]
  set pin [[$block findInst $name] findITerm B1]
  set net [$pin getNet]
  set location [[$block findInst $name] getLocation]
  unset_dont_touch $name
  unset_dont_touch [$net getName]
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master "[string map {. _} $name]_scan_delay_$index"]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[string map {. _} $name]_scan_delay_net_$index"]
    [$buffer findITerm Y] connect $net
    lappend delay_cells [$buffer getName]
    lappend delay_cells [$net getName]
  }
  $pin connect $net
  lappend delay_cells $name [$net getName]
  puts [format "clock tree: %s reached %.1f ps after the earliest multiplexer, %d delay buffers on its scan leg" \
    $name [expr {$arrival - $earliest}] $count]
}
foreach name $delay_cells {
  set_dont_touch $name
}

# port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# shift paths get hold repair with the enable left free
unset_case_analysis [get_ports scan_en]

# the kit's delay cells, which the flow bars with the other weak cells, pad a hold end with about half the area
# of buffers
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# the tree builder moves the clock gates, which leaves long enable wires behind them
estimate_parasitics -placement
repair_design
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
