source $::env(HOOK_DIR)/sgw/geometry.tcl

foreach place $::partition_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "partitions: %s %s at %.3f %.3f um" $name $orientation $x $y]
}

# hard blockages over the halos, so that no top cell lands against a partition edge
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach place $::partition_places {
  set box [[$block findInst [lindex $place 0]] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
