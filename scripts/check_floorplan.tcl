foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# routing layers: the partition routes and supplies on M1 to M6 only
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result routing_layers [expr {$top_layer eq "M6" && $high_shapes == 0}] \
  "MAX_ROUTING_LAYER $top_layer, $high_shapes pin or supply shapes above it"

set supply_pins 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $top_layer} {
        incr supply_pins
      }
    }
  }
}
result supply_pins [expr {$supply_pins > 0}] "$supply_pins supply pin shapes on $top_layer"

# utilization: cells, taps and macros over the core, at most the target
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
set target [dict get $settings PARTITION_UTILIZATION]
result utilization [expr {$utilization <= $target + 0.005 && $utilization >= $target - 0.06}] \
  [format "%.1f%% placed, target %.1f%% routed" [expr {100 * $utilization}] [expr {100 * $target}]]

# macros: one row, payload west and response east, back-to-back pairs R0 then MY
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set send [dict get $settings SEND_INSTANCE]
set response [dict get $settings RESPONSE_INSTANCE]
set row_y {}
set misplaced {}
set sorted {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend sorted [list [$box xMin] $inst]
  if {[lsearch -exact $row_y [$box yMin]] < 0} {
    lappend row_y [$box yMin]
  }
  set west [expr {[$box xMax] <= $middle}]
  set name [$inst getName]
  if {([string match "$send.*" $name] && !$west) || ([string match "$response.*" $name] && $west)
      || (![string match "$send.*" $name] && ![string match "$response.*" $name])} {
    lappend misplaced $name
  }
}
set orientation_faults 0
set index 0
set previous ""
foreach entry [lsort -integer -index 0 $sorted] {
  set inst [lindex $entry 1]
  set expected [expr {$index % 2 == 0 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    incr orientation_faults
  }
  if {$index % 2 == 1 && [[$inst getBBox] xMin] != [[$previous getBBox] xMax]} {
    incr orientation_faults
  }
  set previous $inst
  incr index
}
result macro_row [expr {[llength $macros] == 8 && [llength $row_y] == 1}] \
  "[llength $macros] macros on [llength $row_y] rows"
result macro_sides [expr {[llength $misplaced] == 0}] "payload west, response east; misplaced: [llength $misplaced] $misplaced"
result macro_orientation [expr {$orientation_faults == 0}] "back-to-back pairs R0 and MY; $orientation_faults faults"

# keep-outs: no row and no cell within the halo of a macro
set row_faults 0
set cell_faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set keepout_x0 [expr {[$box xMin] - $halo_x}]
  set keepout_y0 [expr {[$box yMin] - $halo_y}]
  set keepout_x1 [expr {[$box xMax] + $halo_x}]
  set keepout_y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $keepout_x1 && [$row_box xMax] > $keepout_x0
        && [$row_box yMin] < $keepout_y1 && [$row_box yMax] > $keepout_y0} {
      incr row_faults
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < $keepout_x1 && [$cell xMax] > $keepout_x0
        && [$cell yMin] < $keepout_y1 && [$cell yMax] > $keepout_y0} {
      incr cell_faults
    }
  }
}
result keepouts [expr {$row_faults == 0 && $cell_faults == 0}] \
  "halo [um $halo_x] x [um $halo_y] um; $row_faults rows and $cell_faults cells inside"

# pin sides and order: EU pins north, spine pins south, each group west to east in port order
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$::block getBTerms] {
      if {[regexp "^$name\(\\\[(\\d+)\\\]\)?\$" [$bterm getName] -> bus index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] $bterm]
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set pin_groups [list \
  north west {eu_desc_valid eu_desc eu_desc_ready eu_sb_query_valid eu_sb_query_thread eu_sb_query_reg
    eu_sb_query_count eu_sb_busy eu_grf_rd_valid eu_grf_rd_addr eu_grf_rd_data} \
  north east {eu_grf_wr_valid eu_grf_wr_ready eu_grf_wr_addr eu_grf_wr_data eu_grf_wr_byte_en} \
  south west {out_req out_req_dest out_req_beats out_grant out_grant_dest out_valid out_last out_header out_data} \
  south middle {clk rst_n partition_id busy rsp_drop mbist_start mbist_done mbist_fail scan_mode scan_en scan_in scan_out} \
  south east {in_valid in_tag in_data}]
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach {edge half names} $pin_groups {
  set faults 0
  set last_x -1
  set bits [port_bits $names]
  foreach bterm $bits {
    lassign [pin_place $bterm] x y
    set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    if {abs($y - $edge_y) > $dbu} {
      incr faults
    }
    if {$half eq "west" && $x >= $middle || $half eq "east" && $x <= $middle} {
      incr faults
    }
    if {$half ne "middle" && $x <= $last_x} {
      incr faults
    }
    set last_x $x
    if {$edge eq "south" && $half eq "west"} {
      set spine_west [expr {max($spine_west, $x)}]
    }
    if {$edge eq "south" && $half eq "east"} {
      set spine_east [expr {min($spine_east, $x)}]
    }
  }
  if {$half eq "middle"} {
    foreach bterm $bits {
      lassign [pin_place $bterm] x y
      if {$x <= $spine_west || $x >= $spine_east} {
        incr faults
      }
    }
  }
  result pins_${edge}_$half [expr {[llength $bits] > 0 && $faults == 0}] \
    "[llength $bits] pins of [lindex $names 0] .. [lindex $names end], $faults out of side or order"
}

# scan chains: scan_in[k] to scan_out[k] through SI and QN, buffers passed
proc next_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          set flops [concat $flops [next_flops [$output getNet]]]
        }
      }
    }
  }
  return $flops
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

proc driven_from_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      return [expr {$input ne "NULL" && [driven_from_port $input $port]}]
    }
  }
  return 0
}

set segments [dict get $settings SCAN_SEGMENTS]
set limit [dict get $settings SCAN_SEGMENT_LIMIT]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chain_faults {}
set visited [dict create]
for {set segment 0} {$segment < $segments} {incr segment} {
  set port [$block findBTerm "scan_in\[$segment\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    if {[reaches_port $net "scan_out\[$segment\]"]} {
      set ended 1
      break
    }
    set flops [next_flops $net]
    if {[llength $flops] != 1} {
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $visited [$flop getName]]} {
      break
    }
    dict set visited [$flop getName] $segment
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_faults "segment $segment is broken after $length flops"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan_chains [expr {[llength $chain_faults] == 0 && [dict size $visited] == $scan_flops}] \
  "$segments segments hold [dict size $visited] of $scan_flops scan flops; [join $chain_faults {; }]"
result scan_balance [expr {$longest - $shortest <= 1}] "segments of $shortest to $longest flops"
result scan_length [expr {$longest <= $limit}] "longest segment $longest flops, limit $limit"

set enable_faults 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 33 || ![driven_from_port $net scan_en]} {
      incr enable_faults
    }
  }
}
result scan_enable [expr {$enable_faults == 0}] "$enable_faults scan enable pins off the buffer tree from scan_en"

puts "check_floorplan: $failures of the checks failed"
exit [expr {$failures > 0}]
