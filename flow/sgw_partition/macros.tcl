# one row of SRAMs: payload pairs west, response pairs east, pins facing the logic
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set payload {}
set response {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match "$::env(SEND_INSTANCE).*" $name]} {
    lappend payload $name
  } elseif {[string match "$::env(RESPONSE_INSTANCE).*" $name]} {
    lappend response $name
  } else {
    error "macros: $name belongs to neither the send nor the response unit"
  }
}
set payload [lsort -dictionary $payload]
set response [lsort -dictionary $response]
if {[llength $payload] != 4 || [llength $response] != 4} {
  error "macros: expected 4 payload and 4 response SRAMs, found [llength $payload] and [llength $response]"
}

set master [[$block findInst [lindex $payload 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# a gap between pairs serves two pin edges, the gaps at the core edges one
set edge_gap [expr {($core_width - 8 * $macro_width) / 8}]
set pair_pitch [expr {2 * $macro_width + 2 * $edge_gap}]
set row_y [expr {$core_y + $::env(MACRO_ROW_CENTER) * $core_height - $macro_height / 2}]
# a multiple of 4.32 um lies on a row pair and puts the clock pins on the M4 tracks
set row_y [expr {round($row_y / 4.32) * 4.32}]
puts [format "macros: row at y %.2f um, gaps %.2f um at the edges and %.2f um between pairs" \
  $row_y $edge_gap [expr {2 * $edge_gap}]]

set pair 0
foreach {west east} [concat $payload $response] {
  set x [expr {$core_x + $edge_gap + $pair * $pair_pitch}]
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name $west -location [list $x $row_y] -orientation R0 -exact
  place_macro -macro_name $east -location [list [expr {$x + $macro_width}] $row_y] -orientation MY -exact
  foreach name [list $west $east] {
    [$block findInst $name] setPlacementStatus FIRM
  }
  puts [format "macros: %s R0 and %s MY at x %.2f um" $west $east $x]
  incr pair
}

# hard blockages over the halos, since global placement does not see the cut rows
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [concat $payload $response] {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}
