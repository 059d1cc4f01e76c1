source $::env(HOOK_DIR)/sgw/geometry.tcl

proc port_bits {block names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend found [list 0 $bterm_name]
      } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
        lappend found [list $index $bterm_name]
      }
    }
    if {[llength $found] == 0} {
      error "pins: no port $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# west edge: every second M4 and M6 track between two heights, spread evenly, north first
proc place_west {block names bottom top} {
  set bits [port_bits $block $names]
  set slots {}
  foreach {layer offset pitch} {M4 0.012 0.096 M6 0.016 0.128} {
    for {set y [expr {$offset + ceil(($bottom - $offset) / $pitch) * $pitch}]} {$y <= $top} {set y [expr {$y + $pitch}]} {
      lappend slots [list $y $layer]
    }
  }
  set slots [lsort -real -decreasing -index 0 $slots]
  if {[llength $slots] < [llength $bits]} {
    error [format "pins: %d pins need more than %.1f um of the west edge" [llength $bits] [expr {$top - $bottom}]]
  }
  set index 0
  foreach bit $bits {
    lassign [lindex $slots [expr {$index * [llength $slots] / [llength $bits]}]] y layer
    place_pin -pin_name $bit -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d on the west edge from y %.1f to %.1f um (%s .. %s)" \
    [llength $bits] $bottom $top [lindex $names 0] [lindex $names end]]
}

# execution unit ports above or below their own partition, at the x of the partition's pin
set partition_master [[$block findInst [lindex $::partition_places 0 0]] getMaster]
set pin_x [dict create]
foreach mterm [$partition_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    dict set pin_x [$mterm getName] [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  }
}
set eu_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^eu(\d+)_(.*)$} [$bterm getName] -> partition suffix]} {
    continue
  }
  lassign [lindex $::partition_places $partition] name x y orientation
  set edge_y [expr {$orientation eq "MX" ? 0 : $::die_height}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {$x + [dict get $pin_x eu_$suffix]}] $edge_y] \
    -force_to_die_boundary
  incr eu_count
}
puts "pins: $eu_count execution unit pins over their partitions"

# core clock at the north edge, in the channel between columns 1 and 2
set clock_x [expr {[lindex $::partition_places 1 1] + $::partition_width + $::channel / 2}]
set clock_x [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $::die_height] -force_to_die_boundary
puts [format "pins: core_clk at x %.3f um on the north edge" $clock_x]

# sampler north of L1 on the spine's west end
set memory_ports {}
foreach prefix {smp l1} {
  foreach suffix {req_valid req_last req_header req_data req_credit rsp_valid rsp_ready rsp_tag rsp_data} {
    lappend memory_ports ${prefix}_$suffix
  }
}
place_west $block $memory_ports [expr {$::spine_bottom + $::spine_pin_keepout}] [expr {$::spine_top - $::spine_pin_keepout}]

# northwest corner: clocks and resets, scan, register port, at half the density of the spine
set corner_ports {
  reg_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 core_rst_n reg_rst_n
  scan_mode scan_en scan_in scan_out
  reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
}
set corner_top [expr {$::die_height - $::edge_margin}]
set corner_length [expr {2.0 * [llength [port_bits $block $corner_ports]] / $::pins_per_um}]
place_west $block $corner_ports [expr {$corner_top - $corner_length}] $corner_top

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports without a place"
}
