set block [ord::get_db_block]

# the tree is routed on M5 and M6, whose resistance is under half the platform's clock estimate
set_wire_rc -clock -layer M5

# SRAM pins onto the M4 tracks, since the router finds no access to pins between them. The macro row
# is snapped to rows alone, so each macro moves by the few nanometres to the nearest track, and the
# grid is laid again over the moved macros.
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm rclk] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $pin_y) < abs($nearest - $pin_y)} {
      set nearest $track
    }
  }
  if {$nearest == $pin_y} {
    continue
  }
  set status [$inst getPlacementStatus]
  set macro_box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$macro_box xMin] [expr {[$macro_box yMin] + $nearest - $pin_y}]
  $inst setPlacementStatus $status
  incr moved
}
if {$moved > 0} {
  puts "clock tree: $moved SRAMs moved onto the M4 tracks, grid laid again"
  source $::env(TREE_PDN_TCL)
  pdngen -ripup
  pdngen
}

# SRAMs leave the tree while it is built, since the builder would give them a macro tree of their own
# that runs early against the registers. The POST_CTS_TCL hook hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/$name is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
