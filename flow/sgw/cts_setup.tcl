source $::env(HOOK_DIR)/sgw/geometry.tcl

# the tree is routed on M4 to M7, whose resistance is under half the platform's clock estimate. Wires are then
# estimated from the extraction rules, because by the layer values alone the top's tree came out 100 ps later at
# global route than when it was built, and lost its balance with the partitions.
set_wire_rc -clock -layer M5
source $::env(TOOL_HOOKS)/extraction_estimates.tcl

# synthesis shares one multiplexer between the partitions of a phase, and the placer pulls them all to the
# scan clocks in the northwest corner. They are moved under the core clock's entry, in the middle of the spine,
# so that the tree starts where the core clock arrives and the four scan clocks take the same way.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set center_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set center_y [expr {round(($::spine_bottom + $::spine_top) / 2 * $dbu)}]

set multiplexers {}
foreach name $::env(PARTITION_INSTANCES) {
  set driver ""
  foreach iterm [[[[$block findInst $name] findITerm clk] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    error "clock tree: $name/clk is not driven by its clock multiplexer"
  }
  if {$driver ni $multiplexers} {
    lappend multiplexers $driver
  }
}

foreach multiplexer $multiplexers {
  $multiplexer setLocation $center_x $center_y
  $multiplexer setPlacementStatus PLACED
  puts [format "clock tree: %s (%s) moved to %.1f %.1f um" [$multiplexer getName] \
    [[$multiplexer getMaster] getName] [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
}

# the scan clocks and scan_mode now cross half the die unbuffered, and scan_en drives the branches of its tree
# across the spine from the port. They are held constant in this mode, which keeps them from repair, so the case
# analysis is lifted while they get their buffers and then read again.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
estimate_parasitics -placement
repair_design
read_sdc $::env(TREE_SDC_FILE)
detailed_placement
