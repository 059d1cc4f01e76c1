source $::env(HOOK_DIR)/sgw/geometry.tcl

lassign $::env(TOP_CORE_MARGIN) margin_x margin_y
lassign $::env(TOP_DIE_SIZE) fixed_width fixed_height
if {abs($::die_width - $fixed_width) > 0.001 || abs($::die_height - $fixed_height) > 0.001} {
  error [format "outline: die %.3f x %.3f um, the fixed outline is %.3f x %.3f um" $::die_width $::die_height \
    $fixed_width $fixed_height]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::die_width $::die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$::die_width - $margin_x}] [expr {$::die_height - $margin_y}]]

puts [format "outline: partition %.3f x %.3f um, channels %.3f um, west channel %.3f um, margins %.3f um" \
  $::partition_width $::partition_height $::channel $::west_channel $::edge_margin]
puts [format "outline: die %.3f x %.3f um (%.2f:1), spine %.3f um from y %.3f to %.3f" \
  $::die_width $::die_height [expr {$::die_width / $::die_height}] $::spine_height $::spine_bottom $::spine_top]

# the chain end latches drive nothing until the scan stitch, so they are kept from the sweep of dead logic
set heads {}
foreach inst [$block getInsts] {
  if {[regexp -- $::env(SCAN_HEADS) [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend heads $inst
  }
}
puts "outline: [llength $heads] chain end latches kept for the scan stitch"
