# pins on M5, the EU edge north and the spine edge south
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set corner_keepout 2.0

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

# spread a group evenly over an edge stretch, west to east, one pin per M5 track
proc place_group {block names edge_y start end} {
  set bits [port_bits $block $names]
  set step [expr {($end - $start) / [llength $bits]}]
  if {$step < 2 * $::pin_track_pitch} {
    error [format "pins: %d pins need more than %.1f um" [llength $bits] [expr {$end - $start}]]
  }
  set index 0
  foreach bit $bits {
    set x [expr {$start + ($index + 0.5) * $step}]
    set x [expr {$::pin_track_offset + round(($x - $::pin_track_offset) / $::pin_track_pitch) * $::pin_track_pitch}]
    place_pin -pin_name $bit -layer M5 -location [list $x $edge_y] -force_to_die_boundary
    incr index
  }
  puts [format "pins: %4d from x %.1f to %.1f um at y %.1f (%s .. %s)" \
    [llength $bits] $start $end $edge_y [lindex $names 0] [lindex $names end]]
}

set middle [expr {$die_width / 2}]

# EU edge: descriptor, scoreboard and GRF read west, GRF write east
place_group $block {
  eu_desc_valid eu_desc eu_desc_ready
  eu_sb_query_valid eu_sb_query_thread eu_sb_query_reg eu_sb_query_count eu_sb_busy
  eu_grf_rd_valid eu_grf_rd_addr eu_grf_rd_data
} $die_height $corner_keepout [expr {$middle - 0.5}]
place_group $block {
  eu_grf_wr_valid eu_grf_wr_ready eu_grf_wr_addr eu_grf_wr_data eu_grf_wr_byte_en
} $die_height [expr {$middle + 0.5}] [expr {$die_width - $corner_keepout}]

# spine edge: requests and beats west, responses east, clock and control between them
set control {
  scan_mode scan_en scan_in rst_n partition_id clk busy rsp_drop
  mbist_start mbist_done mbist_fail scan_out
}
set control_width [expr {[llength [port_bits $block $control]] * 4 * $::pin_track_pitch}]
set control_start [expr {$middle - $control_width / 2}]
set control_end [expr {$middle + $control_width / 2}]
place_group $block {
  out_req out_req_dest out_req_beats out_grant out_grant_dest
  out_valid out_last out_header out_data
} 0 $corner_keepout [expr {$control_start - 0.5}]
place_group $block $control 0 $control_start $control_end
place_group $block {in_valid in_tag in_data} 0 [expr {$control_end + 0.5}] [expr {$die_width - $corner_keepout}]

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
