# die, rows and spine from the partition's own outline, in um from the die origin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions $::env(PARTITION_INSTANCES)
set master [[$block findInst [lindex $partitions 0]] getMaster]
set ::partition_width [expr {double([$master getWidth]) / $dbu}]
set ::partition_height [expr {double([$master getHeight]) / $dbu}]

# x snaps to 0.432 um (sites and M5 tracks), y to two rows, so that every copy keeps its pins on the top's tracks
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set ::west_channel [snap_up $::env(TOP_WEST_CHANNEL) 0.432]
set ::channel [snap_up $::env(TOP_CHANNEL) 0.432]
set ::east_margin [snap_up $::env(TOP_EAST_MARGIN) 0.432]
set ::edge_margin [snap_up $::env(TOP_EDGE_MARGIN) 0.54]

# the spine takes the sampler and L1 pins on its west end, each layer at every second track
set spine_pins 0
foreach bterm [$block getBTerms] {
  if {[string match smp_* [$bterm getName]] || [string match l1_* [$bterm getName]]} {
    incr spine_pins
  }
}
set ::pins_per_um [expr {1 / (2 * 0.048) + 1 / (2 * 0.064)}]
set ::spine_pin_keepout 1.0
set pin_height [expr {$spine_pins / $::pins_per_um + 2 * $::spine_pin_keepout}]
set ::spine_height [snap_up [expr {max($::env(TOP_SPINE_HEIGHT), $pin_height)}] 0.54]

set ::die_width [expr {$::west_channel + 4 * $::partition_width + 3 * $::channel + $::east_margin}]
set ::die_height [expr {2 * $::edge_margin + 2 * $::partition_height + $::spine_height}]
set ::spine_bottom [expr {$::edge_margin + $::partition_height}]
set ::spine_top [expr {$::spine_bottom + $::spine_height}]

# north row R0 west to east, south row MX below it, same columns
set ::partition_places {}
foreach name $partitions {
  set index [llength $::partition_places]
  set column [expr {$index % 4}]
  set x [expr {$::west_channel + $column * ($::partition_width + $::channel)}]
  if {$index < 4} {
    lappend ::partition_places [list $name $x $::spine_top R0]
  } else {
    lappend ::partition_places [list $name $x $::edge_margin MX]
  }
}

# bumps on a square grid centred on the die, VDD where column and row add up to an even number
set ::bump_pitch $::env(BUMP_PITCH)
set ::bump_columns [expr {int(floor(($::die_width - 2 * $::env(BUMP_EDGE)) / $::bump_pitch)) + 1}]
set ::bump_rows [expr {int(floor(($::die_height - 2 * $::env(BUMP_EDGE)) / $::bump_pitch)) + 1}]
set ::bump_x0 [expr {($::die_width - ($::bump_columns - 1) * $::bump_pitch) / 2}]
set ::bump_y0 [expr {($::die_height - ($::bump_rows - 1) * $::bump_pitch) / 2}]
