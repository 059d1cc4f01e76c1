# fixed outline, and the netlist's planned utilization: flops at their scan twins' area, macros
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}${suffix}]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}

set utilization $::env(PARTITION_UTILIZATION)
set growth $::env(PARTITION_CELL_GROWTH)
lassign $::env(PARTITION_CORE_MARGIN) margin_x margin_y
lassign $::env(PARTITION_DIE_SIZE) die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

# the outline stays fixed after freeze, so a netlist that no longer fits it stops here
set planned [expr {($cell_area * $growth + $macro_area) / ($core_width * $core_height)}]
if {$planned > $utilization + 0.01} {
  error [format "outline: the netlist needs %.1f%% of the fixed core, over %.0f%%" [expr {100 * $planned}] \
    [expr {100 * $utilization}]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

puts [format "outline: cells %.1f um2 (scan flops, %.0f%% growth), macros %.1f um2" \
  $cell_area [expr {($growth - 1) * 100}] $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $planned}]]
