source $::env(HOOK_DIR)/sgw_partition/figures.tcl

# clock arrival at the partitions' clk pins, midway between early and late
proc report_partition_clocks {stage} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach name $::env(PARTITION_INSTANCES) {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name/clk]}
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    if {[llength $arrivals] != [llength $::env(PARTITION_INSTANCES)]} {
      error "$stage: clock arrival found at [llength $arrivals] partition pins"
    }
    set arrivals [lsort -real $arrivals]
    puts [format "%s: %s corner, clock at %d partition pins, mean %.1f ps, from %.1f to %.1f ps (spread %.1f ps)" \
      $stage $corner [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# the lockup latches borrow to zero slack, so flops, partition pins and ports are also reported alone
proc report_end_slack {stage} {
  set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs] \
    [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]]
  foreach corner {slow fast} {
    set setup [lindex [find_timing_paths -to $ends -path_delay max -sort_by_slack -corner $corner] 0]
    set hold [lindex [find_timing_paths -to $ends -path_delay min -sort_by_slack -corner $corner] 0]
    puts [format "%s: %s corner, at flops, partition pins and ports setup worst %.1f ps, hold worst %.1f ps" \
      $stage $corner [get_property $setup slack] [get_property $hold slack]]
  }
}
