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

proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# top mode: partition rows and tracks, channels, pins, chains and scan enable of the top
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "top"} {
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set outside_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level || $level < 4} {
          incr outside_pins
        }
      }
    }
  }
  result routing_layers [expr {$top_layer eq "M7" && $outside_pins == 0}] \
    "MAX_ROUTING_LAYER $top_layer, $outside_pins signal pin shapes outside M4 to $top_layer"

  # partitions: north row R0 and south row MX in the same columns, on the top's sites and tracks
  set partitions {}
  foreach name [dict get $settings PARTITION_INSTANCES] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result partition_rows 0 "no instance $name"
      continue
    }
    lappend partitions $inst
  }
  set row_faults 0
  set track_faults 0
  foreach inst $partitions {
    set index [lsearch -exact $partitions $inst]
    set box [$inst getBBox]
    set north [lindex $partitions [expr {$index % 4}]]
    set south [lindex $partitions [expr {$index % 4 + 4}]]
    if {[$inst getOrient] ne ($index < 4 ? "R0" : "MX")
        || [[$north getBBox] xMin] != [[$south getBBox] xMin]
        || [[$north getBBox] yMin] <= [[$south getBBox] yMax]
        || [$box yMin] != [[[lindex $partitions [expr {$index < 4 ? 0 : 4}]] getBBox] yMin]
        || ($index % 4 > 0 && [$box xMin] <= [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax])} {
      incr row_faults
    }
    if {([$box xMin] - [$die xMin]) % round(0.432 * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(0.54 * $dbu) != 0} {
      incr track_faults
    }
  }
  result partition_rows [expr {[llength $partitions] == 8 && $row_faults == 0}] \
    "[llength $partitions] partitions, north row R0 and south row MX west to east in shared columns; $row_faults faults"
  result partition_tracks [expr {$track_faults == 0}] "$track_faults partitions off the 0.432 um columns or the two-row pitch"

  # channels, margins and outline
  set gaps {}
  for {set column 1} {$column < 4} {incr column} {
    lappend gaps [expr {[[[lindex $partitions $column] getBBox] xMin] - [[[lindex $partitions [expr {$column - 1}]] getBBox] xMax]}]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  set west [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]
  set north_margin [expr {[$die yMax] - [[[lindex $partitions 0] getBBox] yMax]}]
  set south_margin [expr {[[[lindex $partitions 4] getBBox] yMin] - [$die yMin]}]
  set spine [expr {[[[lindex $partitions 0] getBBox] yMin] - [[[lindex $partitions 4] getBBox] yMax]}]
  set edge_margin [expr {round([dict get $settings TOP_EDGE_MARGIN] * $dbu)}]
  result channels [expr {$widest <= 12 * $dbu && $west >= round([dict get $settings TOP_WEST_CHANNEL] * $dbu)
      && $north_margin >= $edge_margin && $south_margin >= $edge_margin}] \
    "channels up to [um $widest] um, west [um $west] um, margins [um $north_margin] and [um $south_margin] um"
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result outline [expr {$aspect >= 1.8 && $aspect <= 2.2 && $spine >= round([dict get $settings TOP_SPINE_HEIGHT] * $dbu)}] \
    [format "die %s x %s um (%.2f:1), spine %s um" [um [$die dx]] [um [$die dy]] $aspect [um $spine]]

  # keep-outs: no row and no cell over a partition or its halo
  lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set row_faults 0
  set cell_faults 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        incr row_faults
      }
    }
    foreach other [$block getInsts] {
      set cell [$other getBBox]
      if {![[$other getMaster] isBlock] && [$other isPlaced]
          && [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr cell_faults
      }
    }
  }
  result keepouts [expr {$row_faults == 0 && $cell_faults == 0}] \
    "halo [um $halo_x] x [um $halo_y] um; $row_faults rows and $cell_faults cells inside"

  # execution unit pins over their own partition's pins, memory ports on the spine's west end,
  # core_clk in the channel between columns 1 and 2, the other control ports at the northwest
  set eu_faults 0
  set eu_count 0
  set memory_faults 0
  set corner_faults 0
  set clock_faults 0
  set spine_bottom [[[lindex $partitions 4] getBBox] yMax]
  set spine_top [[[lindex $partitions 0] getBBox] yMin]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    lassign [pin_place $bterm] x y
    if {[regexp {^eu(\d+)_(.*)$} $name -> index suffix]} {
      incr eu_count
      set inst [lindex $partitions $index]
      set mterm [[$inst getMaster] findMTerm eu_$suffix]
      set edge_y [expr {$index < 4 ? [$die yMax] : [$die yMin]}]
      if {$mterm eq "NULL" || abs($y - $edge_y) > $dbu} {
        incr eu_faults
        continue
      }
      set pin_box [[lindex [$mterm getMPins] 0] getBBox]
      if {abs([[$inst getBBox] xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2 - $x) > 1} {
        incr eu_faults
      }
    } elseif {[string match smp_* $name] || [string match l1_* $name]} {
      if {abs($x - [$die xMin]) > $dbu || $y <= $spine_bottom || $y >= $spine_top} {
        incr memory_faults
      }
    } elseif {$name eq "core_clk"} {
      if {abs($y - [$die yMax]) > $dbu || $x <= [[[lindex $partitions 1] getBBox] xMax]
          || $x >= [[[lindex $partitions 2] getBBox] xMin]} {
        incr clock_faults
      }
    } elseif {abs($x - [$die xMin]) > $dbu || $y < $spine_top} {
      incr corner_faults
    }
  }
  result pins_eu [expr {$eu_count > 0 && $eu_faults == 0}] \
    "$eu_count execution unit pins, $eu_faults off their partition's edge or pin column"
  result pins_west_spine [expr {$memory_faults == 0}] "$memory_faults sampler or L1 pins outside the spine's west edge"
  result pins_core_clock [expr {$clock_faults == 0}] "core_clk $clock_faults faults"
  result pins_control [expr {$corner_faults == 0}] "$corner_faults control pins outside the west edge beside the north row"

  # scan chains: each end latch's output to scan_out[k] through the top's scan flops
  set heads {}
  set head_pattern [dict get $settings SCAN_HEADS]
  foreach inst [$block getInsts] {
    set fields [lrange [regexp -inline -- $head_pattern [$inst getName]] 1 end]
    if {[llength $fields] > 0} {
      lappend heads [list $fields $inst]
    }
  }
  foreach field {1 0} {
    set heads [lsort -integer -index [list 0 $field] $heads]
  }
  set segments [dict get $settings SCAN_SEGMENTS]
  set limit [dict get $settings SCAN_SEGMENT_LIMIT]
  set exclude [string map {$$ $} [dict get $settings SCAN_LAST_EXCLUDE]]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set chain_faults {}
  set visited [dict create]
  for {set segment 0} {$segment < [llength $heads]} {incr segment} {
    set net [[[lindex $heads $segment 1] findITerm Q] getNet]
    set length 0
    set ended 0
    set last ""
    while {$net ne "NULL"} {
      if {[reaches_port $net "scan_out\[$segment\]"]} {
        set ended 1
        break
      }
      set flops [next_flops $net]
      if {[llength $flops] != 1 || [dict exists $visited [[lindex $flops 0] getName]]} {
        break
      }
      set last [lindex $flops 0]
      dict set visited [$last getName] $segment
      incr length
      set net [[$last findITerm QN] getNet]
    }
    lappend lengths $length
    if {!$ended} {
      lappend chain_faults "chain $segment is broken after $length flops"
    } elseif {$last ne "" && [string match $exclude [$last getName]]} {
      lappend chain_faults "chain $segment ends on [$last getName]"
    }
  }
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  result scan_chains [expr {[llength $heads] == $segments && [llength $chain_faults] == 0 && [dict size $visited] == $scan_flops}] \
    "[llength $heads] chain ends for $segments chains hold [dict size $visited] of $scan_flops scan flops; [join $chain_faults {; }]"
  result scan_balance [expr {$longest - $shortest <= 1}] "chains hold $shortest to $longest top flops"
  result scan_length [expr {$longest <= $limit}] "longest top share $longest flops, limit $limit"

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
