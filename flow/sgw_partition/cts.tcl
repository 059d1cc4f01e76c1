source $::env(HOOK_DIR)/sgw_partition/figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# drivers of the nets that reach registers, below the net that fed the SRAMs
proc leaf_drivers {block net_name} {
  set leaves {}
  set nets [list [$block findNet $net_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [is_tree_cell [$iterm getInst]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each SRAM gets a buffer beside the nearest leaf driver, fed from the same net, so that it is clocked
# with the registers around it
set sram_pins {}
set sram_nets {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_pins $inst_name $pin_name
  dict set sram_nets $inst_name $net_name
}

set sram_index 0
set leaves {}
foreach net_name [lsort -unique [dict values $sram_nets]] {
  lappend leaves {*}[leaf_drivers $block $net_name]
}
foreach inst_name [dict keys $sram_pins] {
  set sram [$block findInst $inst_name]
  set box [[$sram findITerm [lindex [dict get $sram_pins $inst_name] 0]] getBBox]
  lassign [box_center $box] pin_x pin_y

  set nearest ""
  set nearest_distance 0
  foreach driver $leaves {
    lassign [box_center [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no register leaf for $inst_name"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
    "sram_clock_buffer_$sram_index"]
  set net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name [dict get $sram_pins $inst_name] {
    [$sram findITerm $pin_name] connect $net
  }

  # just outside the halo on the pin edge, left for detailed placement to legalize
  set macro_box [$sram getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - round(2.0 * $dbu) - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + round(2.0 * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, beside %s at %.1f um" $inst_name [$buffer getName] \
    [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr sram_index
}

# repair would shrink them below what the SRAMs' clock pins need
set_dont_touch [get_cells sram_clock_buffer_*]

# port budgets count from the registers' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# shift paths get hold repair with the enable left free
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_figures "clock tree"
