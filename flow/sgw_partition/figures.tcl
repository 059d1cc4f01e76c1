proc report_stage_figures {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells without taps, fill and decap
  set cells 0
  set area 0.0
  set slvt 0
  set lvt 0
  set hold_count 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    } elseif {[string match *_L [$master getName]]} {
      incr lvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%, LVT %.1f%%, hold buffers %d (%.1f um2, %.2f%% of cell area)" \
    $stage $cells $area [expr {100.0 * $slvt / $cells}] [expr {100.0 * $lvt / $cells}] \
    $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]

  foreach corner {slow fast} {
    puts [format "%s: %s corner, setup worst %.1f ps, total %.1f ps, hold worst %.1f ps, total %.1f ps" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }

  # clock arrival at the registers, midway between early and late, clock gates and SRAMs aside
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "%s: %s corner, clock at %d registers, mean %.1f ps, from %.1f to %.1f ps (skew %.1f ps)" \
      $stage $corner [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}
